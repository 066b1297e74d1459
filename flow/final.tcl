# Final database, netlist and parasitics

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results [file normalize $::env(FLOW_RESULTS)]
set reports $results/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/corners.tcl

# Load the filled route
read_db $results/5_route.odb
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Write the database, the DEF and the netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v
puts "final: wrote 6_final.odb, 6_final.def and 6_final.v"

# Extract the wiring
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
puts "final: wrote 6_final.spef"

# Report timing at each corner
set summary [open $reports/final_timing.txt w]
foreach corner [dict keys $timing_corners] {
  set line [format "%s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts $summary $line
  puts "final: $line"
}
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
puts "final: done"
