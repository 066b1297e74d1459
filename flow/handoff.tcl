# Hand-off views of one corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results [file normalize $::env(FLOW_RESULTS)]
set handoff [file normalize $::env(HANDOFF_DIR)]
set view_corner $::env(HANDOFF_CORNER)
file mkdir $handoff
set_thread_count $::env(HANDOFF_THREADS)

# Load only this corner's kit views
# With several corners loaded, the fast view took the slow corner's minimum period.
if {![dict exists [lreverse $timing_corners] $view_corner]} {
  error "handoff: corner $view_corner is none of [dict values $timing_corners]"
}
set view_corner_name [dict get [lreverse $timing_corners] $view_corner]
set timing_corners [list $view_corner_name $view_corner]
source $flow_dir/corners.tcl
puts "handoff: $view_corner corner only"

# Load the routed block and its parasitics
read_db $results/6_final.odb
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
puts "handoff: read 6_final.odb, $::env(HANDOFF_SDC) and 6_final.spef"

# Write the timing view
set library chenab_itx_$view_corner_name
write_timing_model -corner $view_corner_name -library_name $library -cell_name $design $handoff/$library.lib
puts "handoff: wrote $library.lib"

# Write the abstract once, with the typical corner
if {$view_corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  puts "handoff: wrote $design.lef"
}
