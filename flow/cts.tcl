# Clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/corners.tcl

# Load the placement
read_db $results/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Release the placement fences
# Clock and repair buffers belong to no fence, so the legalizer would push them out of the bank
# channels and away from the output registers. The fenced cells are placed by now and stay.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Take the SRAM clock pins off their gates
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers, so they are hung on the finished register tree instead.
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $macro_clock_pin]
  set net [$pin getNet]
  dict lappend sram_clock_pins [$net getName] [$inst getName]
  $pin disconnect
}
puts "cts: [dict size $sram_clock_pins] gated nets lose [llength [concat {*}[dict values $sram_clock_pins]]] SRAM clock pins"

# Find the array centre and the sink centroid
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set centre_x [expr {$core_x0 + $array_centre_x * $core_width}]
set centre_y [expr {$core_y0 + $array_centre_y * $core_height}]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
puts [format "cts: trunk ends at the array centre %.1f %.1f, the %d sinks centre on %.1f %.1f" \
  $centre_x $centre_y $sinks [expr {$sum_x / $sinks / $dbu}] [expr {$sum_y / $sinks / $dbu}]]

# Buffer the trunk at both ends
# Each insertion leaves the loads on their old net, so the tap goes in first and the trunk
# between the two buffers is found by its pins afterwards.
set port_net [get_name [get_nets -of_objects [get_ports clk_core]]]
set tap [insert_buffer -buffer_cell $trunk_buffer -net $port_net -location [list $centre_x $centre_y] \
  -buffer_name clock_trunk_tap -net_name clock_trunk]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set root_y [expr {$core_y0 + $trunk_root_inset}]
set root [insert_buffer -buffer_cell $trunk_buffer -net $port_net -location [list $root_x $root_y] \
  -buffer_name clock_trunk_root -net_name clock_trunk]
set trunk_net [get_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]
set tap_net [get_name [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]]
if {[get_name [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == input"]]] ne $trunk_net} {
  error "cts: the trunk does not join [get_name $root] to [get_name $tap]"
}
[$block findNet $trunk_net] setSigType CLOCK
set_dont_touch [list $root $tap]
puts "cts: trunk $trunk_net from [get_name $root] to [get_name $tap], tap net $tap_net"

# Give the trunk its wide rule
create_ndr -name clock_trunk -width [list [join $trunk_layers :] $trunk_width] -spacing [list [join $trunk_layers :] $trunk_spacing]
assign_ndr -ndr clock_trunk -net $trunk_net

# Size and move the gates that drive SRAMs
# A bank gate drives four SRAM clock buffers across its channel, which the smallest gate
# cell can't do with a register's edge. It moves to the middle of the SRAM clock pins, so
# that its wires to them are short and alike.
dict for {net_name macros} $sram_clock_pins {
  set gate [[[$block findNet $net_name] getFirstOutput] getInst]
  set sum_x 0.0
  set sum_y 0.0
  foreach name $macros {
    set box [[[$block findInst $name] findITerm $macro_clock_pin] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  $gate swapMaster [[ord::get_db] findMaster $bank_gate_cell]
  $gate setLocation [expr {round($sum_x / [llength $macros])}] [expr {round($sum_y / [llength $macros])}]
  puts [format "cts: bank gate %s is now a %s at %.1f %.1f" [$gate getName] $bank_gate_cell \
    [expr {$sum_x / [llength $macros] / $dbu}] [expr {$sum_y / [llength $macros] / $dbu}]]
}
detailed_placement

# List the gated nets below the tap and below the fabric clock port
set fabric_net [get_name [get_nets -of_objects [get_ports clk_fabric]]]
set gated_nets {}
foreach root [list $tap_net $fabric_net] {
  foreach pin [get_pins -of_objects [get_nets $root] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend gated_nets [get_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
}
puts "cts: [llength $gated_nets] gated nets below the tap and the fabric clock, fabric clock on $fabric_net"

# Build the gated branches
# A gated fabric net left to the port's tree got no buffer, so its 32 flops saw 174 ps of
# clock slew. Every gated net is built first, and each root is balanced against its branches.
set clock_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew]
clock_tree_synthesis -clk_nets $gated_nets {*}$clock_options
report_cts -out_file $reports/cts_gated.rpt

# Hang the SRAM clock pins on their gated branches
# Each SRAM gets its own buffer at its clock pin, one level below its gate like the
# registers of the branch.
dict for {net_name macros} $sram_clock_pins {
  set net [$block findNet $net_name]
  foreach name $macros {
    set pin [[$block findInst $name] findITerm $macro_clock_pin]
    $pin connect $net
    set box [$pin getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins "$name/$macro_clock_pin"] \
      -location $location -buffer_name sram_clock -net_name sram_clock]
    set_dont_touch $buffer
    puts [format "cts: SRAM %s clocked from %s through %s at %.1f %.1f" $name $net_name [get_name $buffer] {*}$location]
  }
}

# Build the trees from the tap and the fabric port down to the gates and the free registers
# The gated branches stand by now, so the tree above their gates is balanced against them.
clock_tree_synthesis -clk_nets [list $tap_net $fabric_net] {*}$clock_options
report_cts -out_file $reports/cts.rpt
detailed_placement

# Repair slew, load and fanout, the scan enable included
# The scan enable is held constant in both modes, which hides its slew from the timer, so its
# case is lifted for this repair and the constraints are read again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
detailed_placement

# Time the ports from the built tree
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
foreach corner [dict keys $timing_corners] {
  puts [format "cts: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
set hold_buffers [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts "cts: $hold_buffers hold buffers in the design"

# Write the checkpoint
write_db $results/4_cts.odb
write_def $results/4_cts.def
puts "cts: done"
