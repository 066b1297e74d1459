# Metal-only ECO on the routed database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results [file normalize $::env(ECO_RESULTS)]
set reports $results/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
set step $::env(ECO_STEP)
set patched_def $results/7_eco_patched.def
set routed_def $results/7_eco_routed.def
set pruned_def $results/7_eco_pruned.def
set spliced_def $results/7_eco_spliced.def
set plan_file $results/eco_route_plan.txt
set nets_file $results/eco_nets.txt

# Find a database object by its plain name or by the DEF form with escaped brackets
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# Read the list of the ECO's nets
proc read_eco_nets {file_name} {
  set file [open $file_name r]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# Start: write the routed database as the DEF that the ECO is compared with
if {$step eq "start"} {
  read_db $::env(ECO_START)
  write_def $results/start.def
  puts "eco: wrote start.def from $::env(ECO_START)"
}

# Patch: apply the change list to the routed database
if {$step eq "patch"} {
  read_db $::env(ECO_START)
  set block [ord::get_db_block]
  puts "eco: start $::env(ECO_START), [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

  # Record every cell's master and place
  proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
  }
  set start_places [cell_places $block]

  # Read the change list
  set list_file [open $::env(ECO_LIST) r]
  set operations {}
  set line_number 0
  set declared_nets ""
  foreach line [split [read $list_file] \n] {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $words] == 0} {
      continue
    }
    set verb [lindex $words 0]
    switch -- $verb {
      nets {
        if {[llength $words] != 2 || ![string is digit -strict [lindex $words 1]]} {
          error "eco: line $line_number: nets takes one count"
        }
        set declared_nets [lindex $words 1]
      }
      new - release {
        if {[llength $words] != 2} {
          error "eco: line $line_number: $verb takes one name"
        }
        lappend operations [list $line_number {*}$words]
      }
      connect - tie {
        if {[llength $words] != 3} {
          error "eco: line $line_number: $verb takes a pin and a net or tie"
        }
        lappend operations [list $line_number {*}$words]
      }
      add - remove - delete - move - place - resize - size - swap - replace {
        error "eco: line $line_number: '$verb' changes a cell, which a metal-only ECO must not do"
      }
      default {
        error "eco: line $line_number: unknown operation '$verb'"
      }
    }
  }
  close $list_file
  if {$declared_nets eq ""} {
    error "eco: $::env(ECO_LIST) gives no net count (nets N)"
  }
  puts "eco: $::env(ECO_LIST), [llength $operations] operations"

  # Find an instance pin named INSTANCE/PIN
  proc find_pin {line_number pin_name} {
    if {![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name mterm_name]} {
      error "eco: line $line_number: $pin_name is not INSTANCE/PIN"
    }
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: line $line_number: no instance $inst_name"
    }
    set iterm [$inst findITerm $mterm_name]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      error "eco: line $line_number: [$inst getName] has no signal pin $mterm_name"
    }
    return $iterm
  }

  # Name the spare cluster of a spare instance
  proc spare_cluster {line_number inst} {
    if {![regexp {^(spare_\d+_\d+)_[a-z]+\d+$} [$inst getName] -> cluster]} {
      error "eco: line $line_number: [$inst getName] is not a spare cell"
    }
    return $cluster
  }

  # Lift dont_touch from the cells and nets that an operation changes
  # The spares carry it so that repair leaves them alone. It is put back after the
  # edits, and the list of marked objects goes to the write step, which reads a DEF.
  set lifted [dict create]
  proc lift_dont_touch {args} {
    upvar lifted lifted
    foreach object $args {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        dict set lifted $object 1
      }
    }
  }
  set marked [open $results/eco_dont_touch.txt w]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $marked "inst [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $marked "net [$net getName]"
    }
  }
  close $marked

  # Apply the operations in order
  set touched_nets [dict create]
  set touched_insts [dict create]
  foreach operation $operations {
    lassign $operation line_number verb first second
    switch -- $verb {
      new {
        if {[find_object Net $first] ne "NULL"} {
          error "eco: line $line_number: net $first already exists"
        }
        set net [odb::dbNet_create $block $first]
        $net setSigType SIGNAL
        dict set touched_nets [$net getName] $net
        puts "eco: new net [$net getName]"
      }
      release {
        set iterm [find_pin $line_number $first]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          error "eco: line $line_number: $first is not connected"
        }
        lift_dont_touch [$iterm getInst] $net
        $iterm disconnect
        dict set touched_nets [$net getName] $net
        dict set touched_insts [[$iterm getInst] getName] [$iterm getInst]
        puts "eco: released $first from [$net getName]"
      }
      connect {
        set iterm [find_pin $line_number $first]
        set net [find_object Net $second]
        if {$net eq "NULL"} {
          error "eco: line $line_number: no net $second (declare a new one with 'new')"
        }
        if {[$iterm getNet] ne "NULL"} {
          error "eco: line $line_number: $first is on [[$iterm getNet] getName], release it first"
        }
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
          error "eco: line $line_number: [$net getName] is not a signal net"
        }
        lift_dont_touch [$iterm getInst] $net
        $iterm connect $net
        dict set touched_nets [$net getName] $net
        dict set touched_insts [[$iterm getInst] getName] [$iterm getInst]
        puts "eco: connected $first to [$net getName]"
      }
      tie {
        set iterm [find_pin $line_number $first]
        set inst [$iterm getInst]
        set cluster [spare_cluster $line_number $inst]
        if {![$iterm isInputSignal]} {
          error "eco: line $line_number: $first is not an input"
        }
        switch -- $second {
          low { set tie_net [find_object Net ${cluster}_lo] }
          high { set tie_net [find_object Net ${cluster}_hi] }
          default { error "eco: line $line_number: tie to low or high, not $second" }
        }
        if {$tie_net eq "NULL"} {
          error "eco: line $line_number: cluster $cluster has no $second tie net"
        }
        set old_net [$iterm getNet]
        if {$old_net ne "NULL"} {
          if {[$old_net getName] ni [list ${cluster}_lo ${cluster}_hi]} {
            error "eco: line $line_number: $first is on [$old_net getName], which is no tie of $cluster"
          }
          if {$old_net eq $tie_net} {
            error "eco: line $line_number: $first is already on [$tie_net getName]"
          }
          lift_dont_touch $inst $old_net
          $iterm disconnect
          dict set touched_nets [$old_net getName] $old_net
        }
        lift_dont_touch $inst $tie_net
        $iterm connect $tie_net
        dict set touched_nets [$tie_net getName] $tie_net
        dict set touched_insts [$inst getName] $inst
        puts "eco: tied $first to [$tie_net getName]"
      }
    }
  }

  # Put dont_touch back
  dict for {object flag} $lifted {
    $object setDoNotTouch 1
  }

  # Check that no cell was added, removed, moved or resized
  set end_places [cell_places $block]
  if {[dict size $end_places] != [dict size $start_places]} {
    error "eco: the cell count went from [dict size $start_places] to [dict size $end_places]"
  }
  dict for {name place} $start_places {
    if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
      error "eco: cell $name changed from $place"
    }
  }

  # Check that every touched net has one driver and a load
  proc net_pins {net} {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        lappend drivers $pin
      } else {
        lappend loads $pin
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers "port [$bterm getName]"
      } else {
        lappend loads "port [$bterm getName]"
      }
    }
    return [list $drivers $loads]
  }
  set report [open $reports/eco_nets.rpt w]
  dict for {name net} $touched_nets {
    lassign [net_pins $net] drivers loads
    puts $report "$name: driven by [join $drivers {, }]; loads [join [lsort $loads] {, }]"
    if {[llength $drivers] != 1} {
      error "eco: net $name has [llength $drivers] drivers ([join $drivers {, }])"
    }
    if {[llength $loads] == 0} {
      error "eco: net $name drives nothing"
    }
  }
  close $report

  # Check that no touched cell is left with an open input
  dict for {name inst} $touched_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        error "eco: input [$inst getName]/[[$iterm getMTerm] getName] is left open"
      }
    }
  }

  # Check the net count that the change list declares
  set touched_count [dict size $touched_nets]
  puts "eco: [join [dict keys $touched_nets] {, }]"
  if {$touched_count != $declared_nets} {
    error "eco: the changes touch $touched_count nets, and the list declares $declared_nets"
  }
  puts "eco: $touched_count nets change their connections, no cell changed"

  # Write the patched design, the touched nets with their old wires
  # scripts/eco_wires.py prune then trims the wire of each released pin, and
  # plans which nets are routed whole and which only get a branch.
  set names [open $nets_file w]
  dict for {name net} $touched_nets {
    puts $names $name
  }
  close $names
  write_def $patched_def
  puts "eco: wrote [file tail $patched_def] and [file tail $nets_file]"
}

# Route: route the ECO's new nets whole and the branches of kept nets, every other wire held
# The router can move wires that are already there, fixed ones too, to make way. A
# special net with special wires is an obstruction to it, so each held net
# becomes one here. The scratch session reads the pruned DEF, because the wires
# are taken back from it by name afterwards (scripts/eco_wires.py splice).
#
# The route plan of scripts/eco_wires.py prune gives each listed net one line:
#   whole NET                 a new net, or one without kept wire: routed whole
#   trim NET                  an existing net that only lost pins: held, pruned
#   branch NET LAYER BOX NEAREST GAINED
#                             an existing net that gained pins: its pruned wire
#                             is held as special wire of the net itself, and only
#                             the gained pins and a target stay on it, so that the
#                             router draws the new branch alone
# The target is a temporary block pin on the kept segment nearest to the gained
# pins (ECO_BRANCH_TARGET=segment, the default), or the nearest remaining pin of
# the net (ECO_BRANCH_TARGET=pin), whose kept wire then joins the branch there.
if {$step eq "route"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  read_def $pruned_def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set eco_nets [read_eco_nets $nets_file]
  set target_kind [expr {[info exists ::env(ECO_BRANCH_TARGET)] ? $::env(ECO_BRANCH_TARGET) : "segment"}]
  if {$target_kind ni {segment pin}} {
    error "eco: ECO_BRANCH_TARGET is segment or pin, not $target_kind"
  }
  set plan [dict create]
  set plan_in [open $plan_file r]
  foreach line [split [string trim [read $plan_in]] \n] {
    set fields [split $line \t]
    dict set plan [lindex $fields 1] $fields
  }
  close $plan_in
  foreach name $eco_nets {
    if {[$block findNet $name] eq "NULL"} {
      error "eco: net $name of $nets_file is not in the pruned design"
    }
    if {![dict exists $plan $name]} {
      error "eco: net $name of $nets_file has no line in [file tail $plan_file]"
    }
  }
  set routed_nets {}
  dict for {name fields} $plan {
    if {[lindex $fields 0] in {whole branch}} {
      lappend routed_nets $name
    }
  }

  # Copy a net's wire into special wire of the same net, and take the wire off
  set shape [odb::dbShape]
  set shape_iterator [odb::dbWireShapeItr]
  proc hold_wire {net} {
    upvar shape shape shape_iterator shape_iterator
    set count 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
    odb::dbWire_destroy $wire
    return $count
  }

  # Turn every other net's wires into special wires, trimmed nets too
  set held 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed_nets [$net getName]] >= 0} {
      continue
    }
    incr shapes [hold_wire $net]
    $net setSpecial
    incr held
  }
  puts "eco: held $held nets with $shapes shapes, routing [llength $routed_nets]"

  # Leave the gained pins and a target on each branch net, its kept wire held
  # The held wire still lands on the pins taken off the net here, which the router
  # then reads as shorts and notches of this session alone (scratch_sources).
  set targets 0
  set scratch_sources {}
  dict for {name fields} $plan {
    lassign $fields kind - layer_name box nearest gained
    set net [$block findNet $name]
    if {$kind eq "whole"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: $name is routed whole"
      continue
    }
    if {$kind ne "branch"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      error "eco: net $name has a port, which a branch route does not take off"
    }
    set kept_shapes [hold_wire $net]
    lappend scratch_sources "net:$name"
    set keep_pins $gained
    if {$target_kind eq "pin"} {
      lappend keep_pins $nearest
    }
    set keep_plain {}
    foreach pin $keep_pins {
      lappend keep_plain [string map {\\ {}} $pin]
    }
    set gained_plain {}
    foreach pin $gained {
      lappend gained_plain [string map {\\ {}} $pin]
    }
    set inputs 1
    foreach iterm [$net getITerms] {
      set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[lsearch -exact $keep_plain $pin] < 0} {
        lappend scratch_sources "iterm:$pin"
        $iterm disconnect
      } elseif {[lsearch -exact $gained_plain $pin] >= 0 && [$iterm isOutputSignal]} {
        set inputs 0
      }
    }
    set left [llength [$net getITerms]]
    if {$left != [llength $keep_pins]} {
      error "eco: branch net $name keeps $left pins for the route, not [llength $keep_pins] ([join $keep_pins {, }])"
    }
    if {$target_kind eq "segment"} {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "eco: no layer $layer_name for the target of $name"
      }
      set bterm [odb::dbBTerm_create $net eco_branch_target_$targets]
      $bterm setSigType SIGNAL
      $bterm setIoType [expr {$inputs ? "INPUT" : "OUTPUT"}]
      set bpin [odb::dbBPin_create $bterm]
      lassign $box x1 y1 x2 y2
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      $bpin setPlacementStatus PLACED
      incr targets
      puts "eco: $name keeps $kept_shapes shapes held, branch from [join $gained {, }] to a target on $layer_name ($box)"
    } else {
      puts "eco: $name keeps $kept_shapes shapes held, branch from [join $gained {, }] to its pin $nearest"
    }
  }

  # Route the ECO's nets and branches alone
  set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
  global_route -congestion_report_file $reports/eco_global_route_congestion.rpt
  file delete -force $reports/eco_route_drc.rpt
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  # A violation whose sources are all branch nets and the pins taken off them
  # exists only in this session: there the held wire meets pins of no net. The
  # write step checks the whole block again with the real connections.
  set drc_report [open $reports/eco_route_drc.rpt r]
  set violations 0
  set scratch_violations 0
  foreach entry [lrange [split [regsub -all -line {^violation type:} [read $drc_report] "\x01&"] \x01] 1 end] {
    set sources {}
    if {[regexp -line {^\s*srcs:\s*(.*)$} $entry -> source_text]} {
      set sources [regexp -all -inline {\S+} $source_text]
    }
    set scratch [expr {[llength $sources] > 0}]
    foreach source $sources {
      if {[lsearch -exact $scratch_sources [string map {\\ {}} $source]] < 0} {
        set scratch 0
      }
    }
    if {$scratch} {
      incr scratch_violations
    } else {
      incr violations
    }
  }
  close $drc_report
  puts "eco: detail route, $violations violations, and $scratch_violations of this session alone\
    (held branch wire on pins taken off its net)"
  if {$violations > 0} {
    error "eco: the route leaves $violations violations, see $reports/eco_route_drc.rpt"
  }
  foreach name $routed_nets {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      error "eco: net $name has no wire after the route"
    }
    puts "eco: $name routed, [format %.2f [expr {[[$net getWire] getLength] / 1000.0}]] um of new wire"
  }
  write_def $routed_def
  puts "eco: wrote [file tail $routed_def]"
}

# Write: read the spliced design (scripts/eco_wires.py splice) and write the views
if {$step eq "write"} {
  set eco_nets [read_eco_nets $nets_file]

  # Load the spliced design with its constraints
  source $flow_dir/corners.tcl
  read_def $spliced_def
  set clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]

  # Put the supply pins after the signal pins, as in the routed database
  # The DEF lists VDD and VSS first, so reading it back puts them first among the
  # block's pins, and the hand-off abstract would list its pins in another order
  # than that of the released LEF. Each supply pin is made again with its shapes.
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    lappend supply_pins [list [$bterm getName] [$bterm getNet] [$bterm getSigType] [$bterm getIoType] \
      [$bterm isSpecial] $pins]
    odb::dbBTerm_destroy $bterm
  }
  foreach supply $supply_pins {
    lassign $supply name net sig_type io_type special pins
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $sig_type
    $bterm setIoType $io_type
    if {$special} {
      $bterm setSpecial
    }
    foreach pin $pins {
      lassign $pin status boxes
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }
  puts "eco: supply pins [join [lmap supply $supply_pins {lindex $supply 0}] {, }] put after the signal pins"

  # Mark the objects that were dont_touch in the routed database again
  set marked [open $results/eco_dont_touch.txt r]
  foreach line [split [string trim [read $marked]] \n] {
    regexp {^(\S+) (.+)$} $line -> kind name
    if {$kind eq "inst"} {
      set object [$block findInst $name]
    } else {
      set object [$block findNet $name]
    }
    if {$object eq "NULL"} {
      error "eco: $kind $name of eco_dont_touch.txt is not in the spliced design"
    }
    $object setDoNotTouch 1
  }
  close $marked

  # Check the whole block with the router's checker
  set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
  file delete -force $reports/eco_check_drc.rpt
  detailed_route -check_only -output_drc $reports/eco_check_drc.rpt -verbose 0
  set drc_report [open $reports/eco_check_drc.rpt r]
  set violations [regexp -all -line {^violation type:} [read $drc_report]]
  close $drc_report
  puts "eco: router check of the block, $violations violations"
  if {$violations > 0} {
    error "eco: the block has $violations violations, see $reports/eco_check_drc.rpt"
  }

  # Write the database, the DEF and the netlist
  write_db $results/7_eco.odb
  write_def $results/7_eco.def
  write_verilog -remove_cells $fill_cells $results/7_eco.v
  puts "eco: wrote 7_eco.odb, 7_eco.def and 7_eco.v"

  # Extract the wiring as the final stage does
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/7_eco.spef
  read_spef $results/7_eco.spef
  puts "eco: wrote 7_eco.spef"

  # Report timing at each corner
  # The wires are read from a DEF here and from the database in the final stage, and
  # the extraction splits them into other resistor chains, so these figures were up
  # to 1.4 ps off that stage's on an unchanged layout. Sign-off reads the DEF.
  set summary [open $reports/eco_timing.txt w]
  foreach corner [dict keys $timing_corners] {
    set line [format "%s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $summary $line
    puts "eco: $line"
  }
  close $summary
  file delete -force $reports/eco_nets_timing.rpt
  foreach name $eco_nets {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    if {[llength $pins] > 0} {
      report_checks -path_delay min_max -through $pins -fields {slew cap fanout} -digits 1 \
        >> $reports/eco_nets_timing.rpt
    }
  }
  puts "eco: done"
}
