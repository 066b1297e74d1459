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

# Fence each channel's bank logic into it
# A plain or partial blockage kept the channels empty, and none let 1,500 unrelated cells crowd
# the pin mouths, so only the cells that share a net with the channel's macros, and with no
# other macro, may stand there. A half's two columns face one channel, and in a row of
# mirrored pairs each pair faces its own.
set half_macros [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] &&
      [regexp $bank_macro_pattern [string map {\\ {}} [$inst getName]] -> half index]} {
    dict lappend half_macros $half $inst
  }
}
set channel_groups {}
foreach half {0 1} {
  set macros [dict get $half_macros $half]
  if {$bank_arrangement eq "columns"} {
    if {[llength [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]] == 2} {
      lappend channel_groups [list bank_channel_$half $half $macros]
    }
  } elseif {$bank_arrangement in {north_row north_row_centre}} {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    foreach pair {0 1} {
      lappend channel_groups [list bank_channel_${half}_$pair $half [lrange $ordered [expr {2 * $pair}] [expr {2 * $pair + 1}]]]
    }
  }
}
set all_macros [concat {*}[dict values $half_macros]]
set halo [expr {round($macro_halo * $dbu)}]
foreach channel_group $channel_groups {
  lassign $channel_group name half macros
  set other [lmap inst $all_macros {expr {[lsearch -exact $macros $inst] >= 0 ? [continue] : $inst}}]
  set lefts [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]

  # Find the channel between the west and east macros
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

  # Collect the cells on this channel's macro nets and on no net of another macro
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
  dict for {cell_name cell} $members {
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
  set fill [fence $block $name [list [expr {$west_edge + $halo}] $low [expr {$east_edge - $halo}] $high] $cells]
  puts [format "global placement: %s fence holds %d cells, %.1f%% of its rows" $name [llength $cells] $fill]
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

# Give each spare cluster the clock of its nearest placed registers
# The spares stage voted on a trial placement without the clusters. Where two
# domains meet, the placement with them can put other registers around a cluster
# (the AHB-Lite slave's cluster in the first layout of release 3.0 had 7 of 8 on
# clk_core), and legalization alone can turn five against three into a tie, so the
# vote is taken again here, before the stitch puts the flops in their clock's chains
# and before the clock tree. A cluster with fewer than spare_vote_least of its
# nearest registers on one clock moves to the nearest free place, within
# spare_shift, where all of them are on one clock, and takes its new corner's name.
# A tie goes to the clock name that sorts first (clk_core), as in the spares stage.
set placed_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend placed_registers [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
    [clock_root [[$inst findITerm CLK] getNet]]]
}
if {[llength $placed_registers] < $spare_neighbours} {
  error "spares: [llength $placed_registers] placed registers, fewer than $spare_neighbours"
}

# Count the clocks of the placed registers nearest a point, and name the winner
proc placed_votes {x y} {
  global placed_registers spare_neighbours
  set ranked [lmap register $placed_registers {
    lassign $register rx ry root
    list [expr {hypot($rx - $x, $ry - $y)}] $root
  }]
  set votes [dict create]
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_neighbours - 1}]] {
    dict incr votes [lindex $item 1]
  }
  set winner ""
  set best -1
  foreach root [lsort [dict keys $votes]] {
    if {[dict get $votes $root] > $best} {
      set winner $root
      set best [dict get $votes $root]
    }
  }
  return [list $winner $best [join [lmap root [lsort [dict keys $votes]] {set _ "$root [dict get $votes $root]"}] ", "]]
}

# Read the spares stage's list
set sites [open $results/spare_sites.txt r]
set site_lines [split [read $sites] "\n"]
close $sites
set spare_list {}
foreach line $site_lines {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 8 || [lindex $line 0] ne "cluster"} {
    error "spares: unreadable cluster line: $line"
  }
  lassign $line - name x y width height clock purpose
  lappend spare_list [list $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($height * $dbu)}] $clock $purpose]
}
if {[llength $spare_list] == 0} {
  error "spares: the spares stage listed no clusters"
}

# Collect what a moved cluster must avoid: macros with their halos, taps, and
# blockages and the other clusters with a clearance, as the spares stage does
set clearance [expr {round($spare_clearance * $dbu)}]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED NONE UNPLACED} || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isBlock]} {
    set inst_halo [$inst getHalo]
    if {$inst_halo ne "NULL"} {
      lassign $box x0 y0 x1 y1
      set box [list [expr {$x0 - [$inst_halo xMin]}] [expr {$y0 - [$inst_halo yMin]}] \
        [expr {$x1 + [$inst_halo xMax]}] [expr {$y1 + [$inst_halo yMax]}]]
    }
  }
  lappend fixed_boxes $box
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set band [expr {round($spare_edge_band * $dbu)}]

# Find the nearest free place within spare_shift whose nearest registers are all on one clock
proc decided_place {index} {
  global spare_list fixed_boxes clearance band core site_width row_height spare_shift spare_neighbours dbu
  lassign [lindex $spare_list $index] name x0 y0 width height
  set obstacles $fixed_boxes
  set other 0
  foreach cluster $spare_list {
    if {$other != $index} {
      lassign $cluster - cx cy cw ch
      lappend obstacles [list [expr {$cx - $clearance}] [expr {$cy - $clearance}] \
        [expr {$cx + $cw + $clearance}] [expr {$cy + $ch + $clearance}]]
    }
    incr other
  }
  set reach [expr {round($spare_shift * $dbu)}]
  set candidates {}
  for {set dy [expr {-($reach / $row_height)}]} {$dy <= $reach / $row_height} {incr dy} {
    for {set dx [expr {-($reach / $site_width / 2) * 2}]} {$dx <= $reach / $site_width} {incr dx 2} {
      set x [expr {$x0 + $dx * $site_width}]
      set y [expr {$y0 + $dy * $row_height}]
      set distance [expr {hypot($x - $x0, $y - $y0)}]
      if {$distance <= $reach && ($dx != 0 || $dy != 0)} {
        lappend candidates [list $distance $x $y]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    if {$x < [$core xMin] + $band || $y < [$core yMin] + $band ||
        $x + $width > [$core xMax] - $band || $y + $height > [$core yMax] - $band} {
      continue
    }
    set free 1
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $bx0 < $x + $width && $y < $by1 && $by0 < $y + $height} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    lassign [placed_votes [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]] winner count
    if {$count == $spare_neighbours} {
      return [list $x $y]
    }
  }
  return ""
}

# Move a cluster's cells by a whole number of sites and rows, and rename it after its new corner
proc move_cluster {index x y} {
  global block spare_list dbu
  lassign [lindex $spare_list $index] name x0 y0 width height clock purpose
  set new_name [format "spare_%d_%d" [expr {int($x / $dbu)}] [expr {int($y / $dbu)}]]
  if {[$block findNet ${new_name}_lo] ne "NULL"} {
    error "spares: moving $name would make two clusters named $new_name"
  }
  set cells 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![string match ${name}_* $inst_name]} {
      continue
    }
    lassign [$inst getLocation] cx cy
    set cy [expr {$cy + $y - $y0}]
    set orientation ""
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $cy} {
        set orientation [$row getOrient]
      }
    }
    if {$orientation eq ""} {
      error "spares: no row under $inst_name at [expr {$cy / double($dbu)}] um"
    }
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    $inst setLocation [expr {$cx + $x - $x0}] $cy
    $inst setPlacementStatus FIRM
    $inst rename ${new_name}[string range $inst_name [string length $name] end]
    incr cells
  }
  if {$cells == 0} {
    error "spares: cluster $name has no cells"
  }
  foreach tie {lo hi} {
    set net [$block findNet ${name}_$tie]
    if {$net eq "NULL"} {
      error "spares: cluster $name has no net ${name}_$tie"
    }
    $net rename ${new_name}_$tie
  }
  lset spare_list $index [list $new_name $x $y $width $height $clock $purpose]
  return $new_name
}

# Vote, move where the vote is close, and give the flops the winning clock
set moved 0
set revoted 0
for {set index 0} {$index < [llength $spare_list]} {incr index} {
  lassign [lindex $spare_list $index] name x y width height clock purpose
  lassign [placed_votes [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]] winner count vote_text
  if {$count < $spare_vote_least} {
    set place [decided_place $index]
    if {$place eq ""} {
      error "spares: $name has $vote_text among its nearest placed registers, and no free place within\
        $spare_shift um has all of them on one clock"
    }
    set old_name $name
    set old_text $vote_text
    set shift [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) / double($dbu)}]
    set name [move_cluster $index {*}$place]
    lassign $place x y
    lassign [placed_votes [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]] winner count vote_text
    puts [format "spares: %s (nearest placed registers on %s) moves %.2f um to %.3f %.3f um as %s (%s)" \
      $old_name $old_text $shift [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      $name $vote_text]
    incr moved
  }
  if {$winner ne $clock} {
    set clock_net [[$block findBTerm $winner] getNet]
    if {$clock_net eq "NULL"} {
      error "spares: no net on clock port $winner"
    }
    set flops 0
    foreach inst [$block getInsts] {
      if {[string match ${name}_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $clock_net
        incr flops
      }
    }
    if {$flops == 0} {
      error "spares: cluster $name has no flops"
    }
    puts "spares: $name moves from $clock to $winner, its nearest placed registers on $vote_text"
    lset spare_list $index 5 $winner
    incr revoted
  } elseif {[string match "*,*" $vote_text]} {
    puts "spares: $name stays on $clock, its nearest placed registers on $vote_text"
  }
}

# Write the final list
set listing [open $results/spare_clusters.txt w]
puts $listing "# Spare clusters, written by flow/global_place.tcl from the list of flow/spares.tcl,"
puts $listing "# each clock voted by the nearest registers of the global placement"
puts $listing "# cluster name x_um y_um width_um height_um clock purpose"
foreach cluster $spare_list {
  lassign $cluster name x y width height clock purpose
  puts $listing [format "cluster %s %.3f %.3f %.3f %.3f %s %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $clock $purpose]
}
close $listing
puts "spares: [llength $spare_list] clusters voted on the global placement, $moved moved, $revoted on the other clock"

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
