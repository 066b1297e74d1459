# Global placement and scan stitching

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/libraries.tcl

# Load the scan netlist with its spare clusters
# The spare trial runs this placement once without them and stops after it.
if {[info exists spare_trial]} {
  read_db $results/2_2_scan.odb
} else {
  read_db $results/2_3_spares.odb
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

source $flow_dir/netlist_trace.tcl

# Fence cells into a box snapped to the rows, outside which they may not stand and inside which no other cell may
proc fence {block name box cells} {
  global site_width row_height core
  lassign $box x0 y0 x1 y1
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  set x1 [expr {[$core xMin] + (($x1 - [$core xMin]) / $site_width) * $site_width}]
  set y0 [expr {[$core yMin] + (($y0 - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  set y1 [expr {[$core yMin] + (($y1 - [$core yMin]) / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach cell $cells {
    $group addInst $cell
    set area [expr {$area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight]}]
  }
  return [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
}

# Step along a Hilbert curve of 2^order cells a side
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Remove a cell whose outputs drive nothing, and the cells that fed only it
proc remove_dead_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      continue
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver ne ""} {
      remove_dead_cell $driver
    }
  }
}

# Fence each half's bank logic into its channel
# A plain or partial blockage kept the channels empty, and none let 1,500 unrelated cells crowd
# the pin mouths, so only the cells that share a net with one half's macros may stand there.
set half_macros [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] &&
      [regexp $bank_macro_pattern [string map {\\ {}} [$inst getName]] -> half index]} {
    dict lappend half_macros $half $inst
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach half {0 1} {
  set macros [dict get $half_macros $half]
  set other [dict get $half_macros [expr {1 - $half}]]
  set lefts [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
  if {$bank_arrangement ne "columns" || [llength $lefts] != 2} {
    continue
  }

  # Find the channel between the two columns
  set low [$die yMax]
  set high 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] == [lindex $lefts 0]} {
      set west_edge [$box xMax]
    } else {
      set east_edge [$box xMin]
    }
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }

  # Collect the cells on this half's macro nets and on no net of the other half
  set members [dict create]
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach peer [$net getITerms] {
        set cell [$peer getInst]
        if {![[$cell getMaster] isBlock] && ![$cell isFixed]} {
          dict set members [$cell getName] $cell
        }
      }
    }
  }
  set cells {}
  dict for {name cell} $members {
    set shared 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach peer [$net getITerms] {
        if {[lsearch -exact $other [$peer getInst]] >= 0} {
          set shared 1
        }
      }
    }
    if {!$shared} {
      lappend cells $cell
    }
  }
  set fill [fence $block bank_channel_$half [list [expr {$west_edge + $halo}] $low [expr {$east_edge - $halo}] $high] $cells]
  puts [format "global placement: half %d channel fence holds %d cells, %.1f%% of its rows" $half [llength $cells] $fill]
}

# Fence the output registers along their edges
# Each output is driven straight from its own register, which belongs at its pin rather than
# where the register's sources would pull it.
set edge_registers [dict create]
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match $scan_out_port* [$bterm getName]]} {
    continue
  }
  set register [source_register [$bterm getNet]]
  if {$register eq ""} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  dict set edge_registers $edge [$register getName] $register
  dict lappend edge_pins $edge [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set depth [expr {round($port_register_depth * $dbu)}]
set reach [expr {round(2.0 * $dbu)}]
dict for {edge registers} $edge_registers {
  set xs [lsort -integer [lmap pin [dict get $edge_pins $edge] {lindex $pin 0}]]
  set ys [lsort -integer [lmap pin [dict get $edge_pins $edge] {lindex $pin 1}]]
  set x0 [expr {max([$core xMin], [lindex $xs 0] - $reach)}]
  set x1 [expr {min([$core xMax], [lindex $xs end] + $reach)}]
  set y0 [expr {max([$core yMin], [lindex $ys 0] - $reach)}]
  set y1 [expr {min([$core yMax], [lindex $ys end] + $reach)}]
  switch $edge {
    west {set x1 [expr {[$core xMin] + $depth}]}
    east {set x0 [expr {[$core xMax] - $depth}]}
    south {set y1 [expr {[$core yMin] + $depth}]}
    north {set y0 [expr {[$core yMax] - $depth}]}
  }
  set fill [fence $block output_registers_$edge [list $x0 $y0 $x1 $y1] [dict values $registers]]
  puts [format "global placement: %d output registers fenced along the %s edge, %.1f%% of the fence" \
    [dict size $registers] $edge $fill]
}

# Place globally
global_placement -timing_driven -density $place_density
if {[info exists spare_trial]} {
  return
}

# Sort the scan flops by clock
set domain_flops [dict create clk_core {} clk_fabric {}]
set flop_domain [dict create]
set strays {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $root]} {
    lappend strays "[$inst getName] ($root)"
    continue
  }
  dict lappend domain_flops $root $inst
  dict set flop_domain [$inst getName] $root
}
if {[llength $strays] > 0} {
  puts "stitch: [llength $strays] scan flops reach neither clock port:"
  foreach stray [lrange $strays 0 19] {
    puts "  $stray"
  }
  error "stitch: scan flops outside both clock domains"
}
puts "stitch: [llength [dict get $domain_flops clk_core]] flops on clk_core,\
  [llength [dict get $domain_flops clk_fabric]] on clk_fabric"

# Mark the first stage of every synchronizer
# The synchronizer's reset gate hides the crossing from a plain trace, so its flop name counts too.
set first_stages [dict create]
dict for {name domain} $flop_domain {
  set source [source_register [[[$block findInst $name] findITerm D] getNet]]
  if {[string match $sync_first_stage_pattern $name] ||
      ($source ne "" && [dict get $flop_domain [$source getName]] ne $domain)} {
    dict set first_stages $name 1
  }
}
puts "stitch: [dict size $first_stages] synchronizer first stages"

# Order the flops of each clock along the curve and cut the order into chains
set span [expr {max([$core dx], [$core dy])}]
set order 10
set side [expr {1 << $order}]
set chains {}
proc curve_index {x y} {
  global side span core order
  set grid_x [expr {min($side - 1, max(0, int($side * double($x - [$core xMin]) / $span)))}]
  set grid_y [expr {min($side - 1, max(0, int($side * double($y - [$core yMin]) / $span)))}]
  return [hilbert_index $order $grid_x $grid_y]
}
foreach domain {clk_core clk_fabric} {
  # Keep the flops of one gated clock together
  # A link between two gated clocks meets the skew of their gates at hold, so the
  # flops of each clock net follow each other, and the nets follow the curve by
  # their centroids.
  set net_flops [dict create]
  set net_sums [dict create]
  foreach inst [dict get $domain_flops $domain] {
    lassign [$inst getLocation] x y
    set net [[$inst findITerm CLK] getNet]
    set key [$net getName]
    dict lappend net_flops $key [list [curve_index $x $y] $inst]
    if {[dict exists $net_sums $key]} {
      lassign [dict get $net_sums $key] sum_x sum_y
      dict set net_sums $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
      dict set net_sums $key [list $x $y]
    }
  }
  set net_keys {}
  dict for {key flops} $net_flops {
    lassign [dict get $net_sums $key] sum_x sum_y
    set size [llength $flops]
    lappend net_keys [list [curve_index [expr {$sum_x / $size}] [expr {$sum_y / $size}]] $key]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $net_keys] {
    foreach flop [lsort -integer -index 0 [dict get $net_flops [lindex $item 1]]] {
      lappend ordered [lindex $flop 1]
    }
  }
  puts "stitch: $domain flops on [dict size $net_flops] clock nets"
  set count [expr {$domain eq "clk_core" ? $scan_chains_core : $scan_chains_fabric}]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend chains [list $domain [lrange $ordered $first $last]]
  }
}

# Stitch each chain from its scan input to its scan output
set gate_master [$db findMaster $scan_output_gate]
set buffer_master [$db findMaster $scan_buffer]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set chain_file [open $results/scan_chains.txt w]
puts $chain_file "# Scan chains, written by flow/global_place.tcl"
puts $chain_file "# Each flop takes SI and drives QN, so every stage inverts the shifted bit."
set chain_index 0
foreach chain $chains {
  lassign $chain domain flops
  set in_port [$block findBTerm "$scan_in_port\[$chain_index\]"]
  set out_port [$block findBTerm "$scan_out_port\[$chain_index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "stitch: no scan ports for chain $chain_index"
  }

  # Start at the end nearer the input pin
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  lassign [[lindex $flops 0] getLocation] head_x head_y
  lassign [[lindex $flops end] getLocation] tail_x tail_y
  if {hypot($tail_x - [$pin_box xMin], $tail_y - [$pin_box yMin]) <
      hypot($head_x - [$pin_box xMin], $head_y - [$pin_box yMin])} {
    set flops [lreverse $flops]
  }

  # Move a synchronizer first stage off the end
  set tail [expr {[llength $flops] - 1}]
  while {$tail >= 0 && [dict exists $first_stages [[lindex $flops $tail] getName]]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "stitch: chain $chain_index holds only synchronizer first stages"
  }
  set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

  # Join the scan input, the flops and the scan output
  set link_net [$in_port getNet]
  if {$link_net eq "NULL"} {
    set link_net [odb::dbNet_create $block "$scan_in_port\[$chain_index\]"]
    $in_port connect $link_net
  }
  set position 0
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $link_net
    set link_net [[$inst findITerm QN] getNet]
    if {$link_net eq "NULL"} {
      set link_net [odb::dbNet_create $block "scan_link_${chain_index}_$position"]
      [$inst findITerm QN] connect $link_net
    }
    incr position
  }
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "$scan_out_port\[$chain_index\]"]
    $out_port connect $out_net
  }
  set old_driver [driver_of $out_net]
  if {$old_driver ne ""} {
    foreach iterm [$old_driver getITerms] {
      if {[$iterm getNet] eq $out_net} {
        $iterm disconnect
      }
    }
    remove_dead_cell $old_driver
  }
  # Gate the chain's end with scan_en. The last flop of most chains has no
  # reset, and scan_out must read 0 outside scan shift, as the RTL drives it.
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain_index"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain_index"]
  [$gate findITerm A] connect $link_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $flops end] getLocation] x y
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # Record the chain
  puts $chain_file "chain $chain_index $domain $scan_in_port\[$chain_index\] $scan_out_port\[$chain_index\] [llength $flops]"
  foreach inst $flops {
    puts $chain_file [$inst getName]
  }
  puts "stitch: chain $chain_index on $domain, [llength $flops] flops"
  incr chain_index
}
close $chain_file
global_connect

# Write the checkpoint
write_db $results/3_1_global_place.odb
write_def $results/3_1_global_place.def
puts "global placement: done"
