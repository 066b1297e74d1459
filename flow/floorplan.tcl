# Floorplan and power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(BANK_ARRANGEMENT)] && $::env(BANK_ARRANGEMENT) ne ""} {
  set bank_arrangement $::env(BANK_ARRANGEMENT)
}
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/libraries.tcl

# Read the netlist and the functional constraints
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "floorplan: %d cells of %.1f um2, %d macros of %.1f um2" \
  $cell_count $cell_area [llength $macros] $macro_area]

# Sort the macros into halves by their names
set bank_slots {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] ne $macro_master} {
    error "floorplan: macro $name is not a $macro_master"
  }
  if {![regexp $bank_macro_pattern $name -> half index]} {
    error "floorplan: macro $name does not match the bank pattern $bank_macro_pattern"
  }
  dict set bank_slots "$half $index" $inst
}
if {[dict size $bank_slots] != 8 || [llength $macros] != 8} {
  error "floorplan: expected eight banks in two halves of four, found [dict keys $bank_slots]"
}

# Take the outline, rows and signal pins of the 1.06 GHz block
# The grade drops into that block's place, so its die, core and pin shapes come
# from the routed release 1.0 layout and are not sized from this netlist.
set site_width 0.054
set row_height 0.27
set m4_pitch 0.048
read_def -floorplan_initialize [file join $flow_dir $outline_def]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set total_area [expr {$cell_area + $macro_area}]
puts [format "floorplan: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * $total_area / ($core_width * $core_height)}]]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: $outline_def places no pin for [join $unplaced { }]"
}
puts "floorplan: [llength [$block getBTerms]] pins placed from $outline_def"

# Free the macros again, since the bank block below places them
foreach inst $macros {
  $inst setPlacementStatus NONE
}

# Make the routing tracks
# M2 has seven tracks in each cell row, on the row's own grid rather than a plain pitch.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch $row_height
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_routing_layers -signal $signal_layers

# Place the bank block
set macro_master_object [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master_object getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_object getHeight]) / $dbu}]
set bank_places {}
if {$bank_arrangement eq "columns"} {
  # Face each half's two columns across its channel, pins on M4 towards the channel.
  # Back-to-back columns and stacked macros keep a gap, because their M4 obstructions
  # touching edge to edge break the spacing rules and hem in the corner pins.
  set x3 [expr {floor(($core_x1 - $macro_width) / $site_width) * $site_width}]
  set x2 [expr {floor(($x3 - $bank_channel - $macro_width) / $site_width) * $site_width}]
  set x1 [expr {floor(($x2 - $bank_gap - $macro_width) / $site_width) * $site_width}]
  set x0 [expr {floor(($x1 - $bank_channel - $macro_width) / $site_width) * $site_width}]
  set upper_y [expr {floor(($core_y1 - $macro_height) / $m4_pitch) * $m4_pitch}]
  set lower_y [expr {floor(($upper_y - $bank_gap - $macro_height) / $m4_pitch) * $m4_pitch}]
  set columns [list [list $x0 MY] [list $x1 R0] [list $x2 MY] [list $x3 R0]]
  foreach half {0 1} {
    foreach index {0 1 2 3} {
      set column [lindex $columns [expr {2 * $half + $index % 2}]]
      set y [expr {$index < 2 ? $lower_y : $upper_y}]
      dict set bank_places "$half $index" [list [lindex $column 0] $y [lindex $column 1]]
    }
  }
  set bank_llx $x0
  set bank_lly $lower_y
  set bank_urx [expr {$x3 + $macro_width}]
  set bank_ury [expr {$upper_y + $macro_height}]
} elseif {$bank_arrangement eq "rows"} {
  # Turn half A along the north edge and half B along the south edge, pins facing each other.
  set grid_x 0.432
  set north_y [expr {floor(($core_y1 - $macro_width) / $m4_pitch) * $m4_pitch}]
  set south_y [expr {ceil($core_y0 / $m4_pitch) * $m4_pitch}]
  set right [expr {floor(($core_x1 - 4 * $macro_height) / $grid_x) * $grid_x}]
  foreach index {0 1 2 3} {
    set x [expr {$right + $index * $macro_height}]
    dict set bank_places "0 $index" [list $x $north_y R90]
    dict set bank_places "1 $index" [list $x $south_y R270]
  }
  set bank_llx $right
  set bank_lly $south_y
  set bank_urx [expr {$right + 4 * $macro_height}]
  set bank_ury [expr {$north_y + $macro_width}]
} elseif {$bank_arrangement in {north_row north_row_centre}} {
  # Stand the eight tall macros in one row along the north edge, half A to the west.
  # Each pair is mirrored so that both pin edges face the channel between them, and
  # neighbouring pairs keep the gap that back-to-back obstructions need.
  set row_y [expr {floor(($core_y1 - $macro_height) / $m4_pitch) * $m4_pitch}]
  set x [expr {floor(($core_x1 - $macro_width) / $site_width) * $site_width}]
  set slots {}
  for {set slot 7} {$slot >= 0} {incr slot -1} {
    set slots [linsert $slots 0 [list $x [expr {$slot % 2 ? "R0" : "MY"}]]]
    set step [expr {$slot % 2 ? $bank_channel : $bank_gap}]
    set x [expr {floor(($x - $step - $macro_width) / $site_width) * $site_width}]
  }
  # Centre the row on the north edge instead, moved by whole M7 pitches to keep the straps' phase
  if {$bank_arrangement eq "north_row_centre"} {
    set shift [expr {round(([lindex $slots 0 0] - $core_x0) / 2.0 / $strap_m7_pitch) * $strap_m7_pitch}]
    set slots [lmap slot $slots {list [expr {floor(([lindex $slot 0] - $shift) / $site_width) * $site_width}] [lindex $slot 1]}]
  }
  foreach half {0 1} {
    foreach index {0 1 2 3} {
      lassign [lindex $slots [expr {4 * $half + $index}]] slot_x orientation
      dict set bank_places "$half $index" [list $slot_x $row_y $orientation]
    }
  }
  set bank_llx [lindex $slots 0 0]
  set bank_lly $row_y
  set bank_urx [expr {[lindex $slots 7 0] + $macro_width}]
  set bank_ury [expr {$row_y + $macro_height}]
} else {
  error "floorplan: unknown bank arrangement $bank_arrangement"
}
dict for {slot inst} $bank_slots {
  lassign [dict get $bank_places $slot] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "floorplan: bank half %s macro %s at %.3f %.3f %s" [lindex $slot 0] [lindex $slot 1] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# Insert the taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the clock trunk corridor free
set centre_x [expr {$core_x0 + $array_centre_x * $core_width}]
set centre_y [expr {$core_y0 + $array_centre_y * $core_height}]
set trunk_length [expr {hypot($centre_x - $core_x0, $centre_y - $core_y0)}]
set steps [expr {int(ceil($trunk_length / $trunk_corridor_width)) - 1}]
set half_width [expr {$trunk_corridor_width / 2.0}]
for {set step 0} {$step < $steps} {incr step} {
  set xa [expr {$core_x0 + ($centre_x - $core_x0) * $step / ($steps + 1.0)}]
  set ya [expr {$core_y0 + ($centre_y - $core_y0) * $step / ($steps + 1.0)}]
  set xb [expr {$core_x0 + ($centre_x - $core_x0) * ($step + 1) / ($steps + 1.0)}]
  set yb [expr {$core_y0 + ($centre_y - $core_y0) * ($step + 1) / ($steps + 1.0)}]
  create_blockage -soft -region [list [expr {max($core_x0, $xa - $half_width)}] \
    [expr {max($core_y0, $ya - $half_width)}] [expr {$xb + $half_width}] [expr {$yb + $half_width}]]
}
puts [format "floorplan: trunk corridor of %d steps to %.1f %.1f" $steps $centre_x $centre_y]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -spacing [expr {$strap_m5_pitch / 2.0 - $strap_m5_width}] -offset 1.2 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch \
  -spacing [expr {$strap_m6_pitch / 2.0 - $strap_m6_width}] -offset 1.44 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch \
  -spacing [expr {$strap_m7_pitch / 2.0 - $strap_m7_width}] -offset $strap_m7_offset -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch \
  -spacing [expr {$strap_m8_pitch / 2.0 - $strap_m8_width}] -offset 4.8 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch \
  -spacing [expr {$strap_m9_pitch / 2.0 - $strap_m9_width}] -offset 4.8 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Strap the SRAMs across their M4 supply pins
define_pdn_grid -name sram -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_m5_width -pitch $macro_strap_m5_pitch \
  -spacing [expr {$macro_strap_m5_pitch / 2.0 - $macro_strap_m5_width}] -offset 0.6 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# Check that each supply is one connected grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Write the checkpoint
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
puts "floorplan: done"
