# Global route

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/corners.tcl

# Load the clock tree
read_db $results/4_cts.odb
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Route on the signal layers, the trunk on its own pair
# The route fails on any overflow, so a congested placement stops here.
proc route_globally {label} {
  global reports
  tee -variable route_log {global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose}
  if {![regexp {Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> \
    capacity demand usage overflow_h overflow_v overflow]} {
    error "global route: no congestion total in the report"
  }
  puts "global route: $label usage $usage%, overflow $overflow"
  if {$overflow > 0} {
    error "global route: $overflow tracks of overflow, see $reports/global_route_congestion.rpt"
  }
}
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
route_globally first

# Repair the global routes
# The scan enable's case is lifted for the design repair, as in the tree stage.
estimate_parasitics -global_routing
foreach corner [dict keys $timing_corners] {
  puts [format "global route: before repair %s setup WNS %.1f TNS %.1f, hold WNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
puts "global route: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Route again after the repair
route_globally final

# Check and repair antennas
set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]
puts "global route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]
  puts "global route: $antennas antenna violations after repair"
}

# Report timing
estimate_parasitics -global_routing
foreach corner [dict keys $timing_corners] {
  puts [format "global route: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/global_route_hold.rpt
set hold_buffers [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts "global route: $hold_buffers hold buffers in the design"

# Write the checkpoint
write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
puts "global route: done"
