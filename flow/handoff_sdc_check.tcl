# Constraints as the timer reads them

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)

# Load every corner, the routed block and its parasitics, as flow/handoff_sdc.tcl does
source $flow_dir/corners.tcl
read_db [file normalize $::env(FLOW_RESULTS)]/6_final.odb
set clock_tree_built 1
read_spef [file normalize $::env(FLOW_RESULTS)]/6_final.spef

# Read the constraints and write them back
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC_OUT)
puts "handoff: $::env(HANDOFF_SDC) read back into $::env(HANDOFF_SDC_OUT)"
