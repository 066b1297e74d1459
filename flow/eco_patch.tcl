# Functional ECO on the routed release database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco_settings.tcl
set results [file normalize $::env(FLOW_RESULTS)]
set reports $results/reports
file mkdir $reports
set_thread_count $threads
source $flow_dir/corners.tcl

# Load the routed release database
read_db $::env(ECO_START)
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: start $::env(ECO_START), [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Read the patch that the netlist comparison wrote
source $::env(ECO_PATCH)
puts "eco: patch of [llength $eco_registers] registers, [llength $eco_gates] gates, [llength $eco_endpoints] changed endpoints"
if {[llength $eco_removed] > 0} {
  error "eco: the patch removes endpoints ([llength $eco_removed]), which this stage does not take"
}

# Escape a netlist name as the database holds it
proc stored_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

# Find the cell that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Keep every net's connections, to find the nets whose wires must go
set connections [dict create]
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  dict set connections [$net getName] $pins
}
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Find each reused net of the routed netlist, checked by its driver
set nets [dict create]
foreach entry $eco_reused {
  lassign $entry name driver pin
  set net [$block findNet [stored_name $name]]
  if {$net eq "NULL"} {
    error "eco: the reused net $name is not in the database"
  }
  set source [driver_of $net]
  if {$source eq "" || [string map {\\ {}} [$source getName]] ne $driver} {
    error "eco: the reused net $name is not driven by $driver in the database"
  }
  dict set nets "old $name" $net
}
puts "eco: [dict size $nets] nets of the routed design reused"

# Take the fill out, so that new cells find room
remove_fillers
global_route -start_incremental

# Create the new nets
proc patch_net {token} {
  global nets block
  if {[dict exists $nets $token]} {
    return [dict get $nets $token]
  }
  lassign $token kind name
  if {$kind ne "new"} {
    error "eco: the patch names net '$token', which is neither reused nor new"
  }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  dict set nets $token $net
  return $net
}

# Create the new registers as scan flops
set new_insts {}
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master_name pins
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    error "eco: register $name is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [stored_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create register $name"
  }
  foreach {pin token} $pins {
    if {$token ne "none"} {
      [$inst findITerm $pin] connect [patch_net $token]
    }
  }
  lappend new_insts $inst
  lappend new_flops $inst
}

# Create the new gates
foreach entry $eco_gates {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [stored_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create gate $name"
  }
  foreach {pin token} $pins {
    if {$token ne "none"} {
      [$inst findITerm $pin] connect [patch_net $token]
    }
  }
  lappend new_insts $inst
}
puts "eco: created [llength $new_flops] registers and [expr {[llength $new_insts] - [llength $new_flops]}] gates"

# Give each changed endpoint its new cone
set old_cones {}
foreach entry $eco_endpoints {
  lassign $entry name pin token
  set inst [$block findInst [stored_name $name]]
  if {$inst eq "NULL"} {
    error "eco: changed endpoint $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $token]
  if {$old_net ne "NULL"} {
    lappend old_cones $old_net
  }
}

# Remove the cells that no longer drive anything
# Registers, macros and tap cells stay, whatever they drive.
set removed {}
set work $old_cones
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isFixed] ||
      [regexp {^(SDF|DFF|ICG|TAP)} [[$driver getMaster] getName]]} {
    odb::dbNet_destroy $net
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {[lsearch -exact $work $input] < 0 && [lsearch -exact $old_cones $input] < 0} {
      lappend work $input
    }
  }
}
puts "eco: removed [llength $removed] cells that drove only the old cones"

# Place each new cell at the middle of the pins it joins
# Cells that touch only new nets take the place of their placed neighbours on the next round.
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  set left 0
  foreach inst $new_insts {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach peer [$net getITerms] {
        set other [$peer getInst]
        if {$other eq $inst} {
          continue
        }
        if {[dict exists $start_insts [$other getName]] || [dict exists $placed [$other getName]]} {
          lassign [$other getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      incr left
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {$left == 0} {
    break
  }
}
if {[dict size $placed] != [llength $new_insts]} {
  error "eco: [expr {[llength $new_insts] - [dict size $placed]}] new cells join no placed cell"
}

# Lock the release cells and legalize the new ones among them
proc lock_start_cells {} {
  global block start_insts
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start_cells {} {
  global block start_insts
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $start_insts [$inst getName]] 1]
    }
  }
}
lock_start_cells
detailed_placement
unlock_start_cells

# Hang each new flop on the nearest leaf of its own unit's clock
# A leaf takes a few new sinks at most, so that its slew and the skew stay as built.
set leaves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set unit [lindex [split $name .] 0]
  dict set leaves $unit [$net getName] $driver
}
set added_sinks [dict create]
foreach flop $new_flops {
  set unit [lindex [split [$flop getName] .] 0]
  if {![dict exists $leaves $unit]} {
    error "eco: no clock leaf reaches unit $unit"
  }
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  dict for {net_name driver} [dict get $leaves $unit] {
    if {[dict exists $added_sinks $net_name] && [dict get $added_sinks $net_name] >= $eco_leaf_sinks} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net_name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: every clock leaf of unit $unit is full"
  }
  [$flop findITerm CLK] connect [$block findNet $best]
  dict incr added_sinks $best
}
puts "eco: new flops hang on [dict size $added_sinks] clock leaves, at most $eco_leaf_sinks each"

# Follow a clock net back to its port
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [driver_of $net]
    if {$inst eq ""} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Read the release chains
set chains {}
set chain_file [open $::env(ECO_CHAINS) r]
foreach line [split [read $chain_file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[lindex $line 0] eq "chain"} {
    lappend chains [list [lrange $line 0 5] {}]
    continue
  }
  set last [lindex $chains end]
  lset chains end 1 [concat [lindex $last 1] [list [string trim $line]]]
}
close $chain_file
puts "eco: [llength $chains] release chains read from $::env(ECO_CHAINS)"

# Join each new flop to the nearest chain on its own clock
# It goes in right after the nearest flop, taking that flop's scan enable and
# its successor's scan input net.
foreach flop $new_flops {
  set domain [clock_root [[$flop findITerm CLK] getNet]]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  set index 0
  foreach chain $chains {
    lassign $chain header members
    if {[lindex $header 2] eq $domain} {
      for {set position 0} {$position < [llength $members]} {incr position} {
        set member [$block findInst [lindex $members $position]]
        if {$member eq "NULL"} {
          error "eco: chain flop [lindex $members $position] is not in the database"
        }
        lassign [$member getLocation] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $index $position]
          set best_distance $distance
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "eco: no chain on [$flop getName]'s clock $domain"
  }
  lassign $best index position
  lassign [lindex $chains $index] header members
  set previous [$block findInst [lindex $members $position]]
  if {$position + 1 < [llength $members]} {
    set next_input [[$block findInst [lindex $members [expr {$position + 1}]]] findITerm SI]
  } else {
    set gate [$block findInst "scan_out_gate_$index"]
    if {$gate eq "NULL"} {
      error "eco: chain $index has no scan_out_gate_$index"
    }
    set next_input [$gate findITerm A]
  }
  set link_net [$next_input getNet]
  set output_net [[$flop findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${eco_prefix}scan_link_${index}_$position"]
    [$flop findITerm QN] connect $output_net
  }
  $next_input disconnect
  [$flop findITerm SI] connect $link_net
  $next_input connect $output_net
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  set members [linsert $members [expr {$position + 1}] [$flop getName]]
  lset header 5 [llength $members]
  lset chains $index [list $header $members]
}

# Write the chain list anew
set chain_file [open $results/scan_chains.txt w]
puts $chain_file "# Scan chains, written by flow/eco_patch.tcl from $::env(ECO_CHAINS)"
puts $chain_file "# Each flop takes SI and drives QN, so every stage inverts the shifted bit."
foreach chain $chains {
  lassign $chain header members
  puts $chain_file [join $header " "]
  foreach member $members {
    puts $chain_file $member
  }
  puts "eco: [join [lrange $header 0 2] { }], [llength $members] flops"
}
close $chain_file
global_connect


# Repair the new paths
# The release cells keep their sizes, so that none grows into its locked neighbours.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend kept [$inst getName]
  }
}
set_dont_touch [get_cells $kept]
lock_start_cells
estimate_parasitics -placement
foreach corner [dict keys $timing_corners] {
  puts [format "eco: before repair %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_before_repair.rpt
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [get_cells $kept]
detailed_placement
unlock_start_cells
check_placement -verbose

# Name every new cell after the ECO
# The repair's buffers join the patch's gates under one prefix.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] || [string match ${eco_prefix}* $name] ||
      [string match SDFH* [[$inst getMaster] getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  $inst rename "${eco_prefix}$name"
  incr renamed
}
puts "eco: $renamed repair cells renamed with the prefix $eco_prefix"

# Find the nets whose pins changed or moved, and take their wires off
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
    lappend touched $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lindex [dict get $start_insts [$inst getName]] 0] ne [$inst getLocation]} {
      lappend touched $net
      break
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $touched] nets to route again"

# Count what changed
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start_insts $name]} {
    incr added
    continue
  }
  lassign [dict get $start_insts $name] location status master
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set figures [open $reports/eco_figures.txt w]
puts $figures "cells_added $added"
puts $figures "cells_removed [llength $removed]"
puts $figures "cells_moved $moved"
puts $figures "cells_resized $resized"
puts $figures "nets_touched [llength $touched]"
close $figures
set listing [open $reports/eco_removed.txt w]
foreach name [lsort $removed] {
  puts $listing [string map {\\ {}} $name]
}
close $listing
puts "eco: $added cells added, [llength $removed] removed, $moved moved, $resized resized, [llength $touched] nets touched"

# Report timing on estimated wires
estimate_parasitics -global_routing
foreach corner [dict keys $timing_corners] {
  puts [format "eco: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_hold.rpt

# Write the checkpoint that the detailed route takes
write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
puts "eco: done"
