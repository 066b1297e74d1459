# Spare clusters

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/libraries.tcl

# Load the scan netlist
read_db $results/2_2_scan.odb
read_sdc $::env(FLOW_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set um [expr {double($dbu)}]
set spare_rows [list $spare_row_flops $spare_row_gates]

# Read the trial placement's registers
set registers {}
set trial [open $results/spare_trial.txt r]
foreach line [split [read $trial] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 5} {
    error "spares: unreadable trial line: $line"
  }
  lassign $line name x y clock module
  lappend registers [list [expr {round($x * $um)}] [expr {round($y * $um)}] $clock $module]
}
close $trial
if {[llength $registers] == 0} {
  error "spares: the trial placement lists no registers"
}

# Size the cluster from its two rows
set cluster_width 0
foreach row $spare_rows {
  set width 0
  foreach {cell kind} $row {
    set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
      error "spares: no cell ${kind}_ASAP7_75t_$spare_flavour"
    }
    incr width [$master getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $spare_rows] * $row_height}]

# Collect the places a cluster must avoid
# Macros count with their halos, soft blockages (the clock trunk corridor) and other
# clusters with a clearance, taps and end caps as they stand. A clearance at the macros
# would shut the clusters out of the bank channels.
set clearance [expr {round($spare_clearance * $um)}]
set obstacles {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign $box x0 y0 x1 y1
      set box [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
        [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
    lappend macro_boxes $box
  }
  lappend obstacles $box
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set band [expr {round($spare_edge_band * $um)}]
set inner [list [expr {[$core xMin] + $band}] [expr {[$core yMin] + $band}] \
  [expr {[$core xMax] - $band}] [expr {[$core yMax] - $band}]]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Find the free cluster place nearest a target centre, where given one whose nearest registers are all on the clock
proc legal_place {target_x target_y {clock ""} {search ""} {most 0}} {
  global core site_width row_height cluster_width cluster_height obstacles inner spare_search um
  if {$search eq ""} {
    set search $spare_search
  }
  set reach [expr {round($search * $um)}]
  set nearby {}
  foreach box $obstacles {
    if {[overlaps $box [list [expr {$target_x - $reach - $cluster_width}] [expr {$target_y - $reach - $cluster_height}] \
      [expr {$target_x + $reach + $cluster_width}] [expr {$target_y + $reach + $cluster_height}]]]} {
      lappend nearby $box
    }
  }
  set x_start [expr {[$core xMin] + round(double($target_x - $cluster_width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set y_start [expr {[$core yMin] + round(double($target_y - $cluster_height / 2 - [$core yMin]) / $row_height) * $row_height}]
  set candidates {}
  set x_steps [expr {$reach / $site_width}]
  set y_steps [expr {$reach / $row_height}]
  for {set dy [expr {-$y_steps}]} {$dy <= $y_steps} {incr dy} {
    for {set dx [expr {-$x_steps}]} {$dx <= $x_steps} {incr dx 2} {
      set x [expr {$x_start + $dx * $site_width}]
      set y [expr {$y_start + $dy * $row_height}]
      set distance [expr {hypot($x + $cluster_width / 2.0 - $target_x, $y + $cluster_height / 2.0 - $target_y)}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $x $y]
      }
    }
  }
  lassign $inner ix0 iy0 ix1 iy1
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
    if {$x < $ix0 || $y < $iy0 || $x + $cluster_width > $ix1 || $y + $cluster_height > $iy1} {
      continue
    }
    set free 1
    foreach obstacle $nearby {
      if {[overlaps $box $obstacle]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    if {$clock eq ""} {
      return [list $x $y]
    }
    set votes [clock_votes [expr {$x + $cluster_width / 2}] [expr {$y + $cluster_height / 2}]]
    if {!$most} {
      if {[dict keys $votes] eq $clock} {
        return [list $x $y]
      }
      continue
    }
    set share [expr {[dict exists $votes $clock] ? [dict get $votes $clock] : 0}]
    if {![info exists best] || $share > [lindex $best 0]} {
      set best [list $share $x $y]
    }
  }
  if {[info exists best] && [lindex $best 0] > 0} {
    return [lrange $best 1 2]
  }
  return ""
}

# Count the clocks of the trial registers nearest a place
proc clock_votes {x y} {
  global registers spare_neighbours
  set ranked {}
  foreach register $registers {
    lassign $register rx ry clock
    lappend ranked [list [expr {hypot($rx - $x, $ry - $y)}] $clock]
  }
  set votes [dict create]
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_neighbours - 1}]] {
    dict incr votes [lindex $item 1]
  }
  return $votes
}

# Give a place the clock of its nearest trial registers
proc nearest_clock {x y} {
  set votes [clock_votes $x $y]
  set best clk_core
  set best_votes -1
  foreach clock [lsort [dict keys $votes]] {
    if {[dict get $votes $clock] > $best_votes} {
      set best $clock
      set best_votes [dict get $votes $clock]
    }
  }
  return $best
}

# Lay the regular grid over the core
set targets {}
set core_width [$core dx]
set core_height [$core dy]
set columns $spare_grid_columns
set grid_rows $spare_grid_rows
set pitch_x [expr {double($core_width) / $columns}]
set pitch_y [expr {double($core_height) / $grid_rows}]
set bank_box [lindex $macro_boxes 0]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  lassign $bank_box bx0 by0 bx1 by1
  set bank_box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $core_width / $columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $core_height / $grid_rows)}]
    # Move a point just inside the SRAM block out past its west or south edge, and drop the rest
    if {[inside [list $x $y] $bank_box]} {
      lassign $bank_box bx0 by0 bx1 by1
      if {$x - $bx0 < $pitch_x / 2} {
        set x [expr {$bx0 - $cluster_width / 2 - $site_width}]
      } elseif {$y - $by0 < $pitch_y / 2} {
        set y [expr {$by0 - $cluster_height / 2 - $row_height}]
      } else {
        continue
      }
    }
    lappend targets [list grid $x $y]
  }
}
puts [format "spares: grid of %d by %d at %.2f by %.2f um, %d points outside the SRAM block" $columns $grid_rows \
  [expr {$pitch_x / $um}] [expr {$pitch_y / $um}] [llength $targets]]

# Add one cluster in each bank channel beside each SRAM row
set channel_points [dict create]
foreach a $macro_boxes {
  foreach b $macro_boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$ay0 == $by0 && $bx0 > $ax1 && $bx0 - $ax1 >= $cluster_width && $bx0 - $ax1 < 2 * $cluster_width + 2 * $clearance} {
      dict set channel_points "[expr {($ax1 + $bx0) / 2}] [expr {($ay0 + $ay1) / 2}]" 1
    }
  }
}
foreach point [lsort [dict keys $channel_points]] {
  lappend targets [list channel {*}$point]
}

# Add clusters where metal fixes are likeliest
foreach purpose {regs parser sequencer resid} {
  foreach {module anchors count} [set spare_$purpose] {
    set members {}
    foreach register $registers {
      if {[lindex $register 3] eq $module} {
        lappend members $register
      }
    }
    if {[llength $anchors] > 0} {
      set xs {}
      set ys {}
      foreach port $anchors {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
          error "spares: no port $port"
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set anchor_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set anchor_y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      set radius [expr {$spare_anchor_radius * $um}]
      set members [lmap register $members {
        expr {hypot([lindex $register 0] - $anchor_x, [lindex $register 1] - $anchor_y) <= $radius ? $register : [continue]}
      }]
    }
    if {[llength $members] < $count} {
      error "spares: $module has [llength $members] registers for $count $purpose clusters"
    }
    # Keep the cluster among registers of the module's own clock
    # Where two domains meet (the AHB-Lite slave beside the bridge's core half), the nearest
    # free place can fall to the other clock, or tip over to it once the block is placed with
    # the clusters. The cluster goes where all its nearest trial registers are on the module's clock.
    set by_clock [dict create]
    foreach register $members {
      dict incr by_clock [lindex $register 2]
    }
    set module_clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $by_clock] 0]
    set members [lsort -integer -index 0 $members]
    for {set part 0} {$part < $count} {incr part} {
      set group [lrange $members [expr {$part * [llength $members] / $count}] [expr {($part + 1) * [llength $members] / $count - 1}]]
      set x [expr {round(double([tcl::mathop::+ {*}[lmap register $group {lindex $register 0}]]) / [llength $group])}]
      set y [expr {round(double([tcl::mathop::+ {*}[lmap register $group {lindex $register 1}]]) / [llength $group])}]
      lappend targets [list $purpose $x $y $module_clock]
    }
  }
}

# Make and fix one cluster at the free place nearest a target
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set clusters {}
set spare_area 0.0

proc make_cluster {purpose target_x target_y {module_clock ""}} {
  global block db um site_width row_height cluster_width cluster_height spare_rows spare_flavour spare_search \
    clearance enable_net obstacles clusters spare_area
  set place [legal_place $target_x $target_y $module_clock]

  # Search twice as far for the free place with most trial registers of the module's clock
  # A cluster by a clock boundary can find the registers of both clocks mixed all round the
  # target. The fabric registers can fill the band along the south edge, where no cluster
  # stands, with core registers just inside it. The vote of global placement later moves
  # such a cluster towards a place where all its neighbours agree.
  if {$place eq ""} {
    puts [format "spares: no free place within %.1f um of %.2f %.2f (%s%s) among registers of its clock alone, searching %.1f um for the most" \
      $spare_search [expr {$target_x / $um}] [expr {$target_y / $um}] $purpose \
      [expr {$module_clock eq "" ? "" : " on $module_clock"}] [expr {2 * $spare_search}]]
    set place [legal_place $target_x $target_y $module_clock [expr {2 * $spare_search}] 1]
  }
  if {$place eq ""} {
    error [format "spares: no free place within %.1f um of %.2f %.2f (%s%s)" [expr {2 * $spare_search}] \
      [expr {$target_x / $um}] [expr {$target_y / $um}] $purpose [expr {$module_clock eq "" ? "" : " on $module_clock"}]]
  }
  lassign $place x y
  set name [format "spare_%d_%d" [expr {int($x / $um)}] [expr {int($y / $um)}]]
  if {[$block findNet ${name}_lo] ne "NULL"} {
    error "spares: two clusters named $name"
  }
  set clock [nearest_clock [expr {$x + $cluster_width / 2}] [expr {$y + $cluster_height / 2}]]
  set clock_net [[$block findBTerm $clock] getNet]

  # Tie nets
  set low_net [odb::dbNet_create $block ${name}_lo]
  set high_net [odb::dbNet_create $block ${name}_hi]

  # Cells, row by row
  set cell_y $y
  foreach row $spare_rows {
    set cell_x $x
    set orientation ""
    foreach dbrow [$block getRows] {
      set box [$dbrow getBBox]
      if {[$box yMin] == $cell_y && [$box xMin] <= $x && [$box xMax] >= $x + $cluster_width} {
        set orientation [$dbrow getOrient]
      }
    }
    if {$orientation eq ""} {
      error "spares: no row under $name at [expr {$cell_y / $um}] um"
    }
    foreach {cell kind} $row {
      set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavour]
      set inst [odb::dbInst_create $block $master ${name}_$cell]
      $inst setOrient $orientation
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $um / $um}]
      switch -glob $kind {
        TIELO* {
          [$inst findITerm L] connect $low_net
        }
        TIEHI* {
          [$inst findITerm H] connect $high_net
        }
        SDFH* {
          [$inst findITerm D] connect $low_net
          [$inst findITerm SE] connect $enable_net
          [$inst findITerm CLK] connect $clock_net
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low_net
            }
          }
        }
      }
      # Flops stay touchable, since the tree builder stops on a dont-touch sink. Their scan
      # inputs stay open for the stitcher, which can't take a pin off a dont-touch net.
      if {![string match SDFH* $kind]} {
        $inst setDoNotTouch 1
      }
      incr cell_x [$master getWidth]
    }
    incr cell_y $row_height
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  lappend obstacles [list [expr {$x - $clearance}] [expr {$y - $clearance}] \
    [expr {$x + $cluster_width + $clearance}] [expr {$y + $cluster_height + $clearance}]]
  lappend clusters [list $name $x $y $clock $purpose]
  puts [format "spares: %s at %.3f %.3f on %s (%s)" $name [expr {$x / $um}] [expr {$y / $um}] $clock $purpose]
}

foreach target $targets {
  make_cluster {*}$target
}

# Find the free row point farthest from every cluster, along x plus y
# Points are taken at each row's middle, every half micron, outside the SRAMs and their halos.
proc farthest_point {} {
  global block core macro_boxes clusters cluster_width cluster_height row_height um
  set step [expr {round(0.5 * $um)}]
  set boxes [lmap cluster $clusters {
    lassign $cluster name x y
    list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]
  }]
  set worst -1
  set worst_x 0
  set worst_y 0
  for {set y [expr {[$core yMin] + $row_height / 2}]} {$y < [$core yMax]} {incr y $row_height} {
    # Rank the clusters by their distance across the rows, so the search stops early
    set ranked [lsort -integer -index 0 [lmap box $boxes {
      lassign $box x0 y0 x1 y1
      list [expr {max($y0 - $y, 0, $y - $y1)}] $x0 $x1
    }]]
    set blocked [lmap box $macro_boxes {
      lassign $box x0 y0 x1 y1
      expr {$y > $y0 && $y < $y1 ? [list $x0 $x1] : [continue]}
    }]
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      set free 1
      foreach span $blocked {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set nearest inf
      foreach item $ranked {
        lassign $item dy x0 x1
        if {$dy >= $nearest} {
          break
        }
        set distance [expr {$dy + max($x0 - $x, 0, $x - $x1)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_x $x
        set worst_y $y
      }
    }
  }
  return [list [expr {double($worst) / $um}] $worst_x $worst_y]
}

# Add clusters where a free row point is still beyond reach
# The sampling step can hide up to a quarter micron, so the stage aims that much inside the bound.
set reach_limit [expr {$spare_reach - 0.25}]
lassign [farthest_point] distance worst_x worst_y
puts [format "spares: farthest free point %.2f %.2f um is %.2f um from a cluster" \
  [expr {$worst_x / $um}] [expr {$worst_y / $um}] $distance]
set added 0
while {$distance > $reach_limit} {
  if {[incr added] > 20} {
    error "spares: twenty clusters added and a free point still lies $distance um from a cluster"
  }
  make_cluster reach $worst_x $worst_y
  lassign [farthest_point] distance worst_x worst_y
  puts [format "spares: farthest free point %.2f %.2f um is %.2f um from a cluster" \
    [expr {$worst_x / $um}] [expr {$worst_y / $um}] $distance]
}
global_connect

# Write the cluster list
# Global placement votes each cluster's clock again and writes the final list, spare_clusters.txt.
set listing [open $results/spare_sites.txt w]
puts $listing "# Spare clusters with the clocks of the trial placement, written by flow/spares.tcl"
puts $listing "# cluster name x_um y_um width_um height_um clock purpose"
foreach cluster $clusters {
  lassign $cluster name x y clock purpose
  puts $listing [format "cluster %s %.3f %.3f %.3f %.3f %s %s" $name [expr {$x / $um}] [expr {$y / $um}] \
    [expr {$cluster_width / $um}] [expr {$cluster_height / $um}] $clock $purpose]
}
close $listing

# Report the count and area
set by_clock [dict create]
foreach cluster $clusters {
  dict incr by_clock [lindex $cluster 3]
}
puts [format "spares: %d clusters (%s), %.1f um2 of cells" [llength $clusters] \
  [join [lmap {clock count} $by_clock {set _ "$count on $clock"}] ", "] $spare_area]

# Write the checkpoint
write_db $results/2_3_spares.odb
write_def $results/2_3_spares.def
puts "spares: done"
