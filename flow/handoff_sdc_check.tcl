# Constraints as the timer reads them

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)

# Load the slow corner and the routed block
set timing_corners {ss SS}
source $flow_dir/corners.tcl
read_db [file normalize $::env(FLOW_RESULTS)]/6_final.odb
set clock_tree_built 1

# Read the constraints and write them back
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC_OUT)
puts "handoff: $::env(HANDOFF_SDC) read back into $::env(HANDOFF_SDC_OUT)"
