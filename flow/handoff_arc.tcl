# Flat timing of the paths that the view check compares

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results [file normalize $::env(FLOW_RESULTS)]
set_thread_count $::env(HANDOFF_THREADS)

# Load the slow corner, the routed block and its parasitics
set timing_corners {ss SS}
source $flow_dir/corners.tcl
read_db $results/6_final.odb
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
puts "handoff arc: read 6_final.odb, $::env(HANDOFF_SDC) and 6_final.spef at SS"

# Report the clock-to-output and the input checks
set report [open $::env(HANDOFF_ARC_OUT) w]
foreach {name arguments} {
  resid_valid_late {-to [get_ports resid_valid] -path_delay max}
  resid_valid_early {-to [get_ports resid_valid] -path_delay min}
  coef_valid_setup {-from [get_ports coef_valid] -path_delay max}
  coef_valid_hold {-from [get_ports coef_valid] -path_delay min}
} {
  with_output_to_variable text [list report_checks {*}[subst $arguments] -digits 3]
  puts $report "path $name\n$text"
}
close $report
puts "handoff arc: wrote $::env(HANDOFF_ARC_OUT)"
