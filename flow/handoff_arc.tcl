# Flat timing of the paths that the view check compares

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results [file normalize $::env(FLOW_RESULTS)]
set arc_corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)

# Load only this corner's kit views
# Each view is written in a session of one corner, so its flat figures are taken the same way.
if {![dict exists [lreverse $timing_corners] $arc_corner]} {
  error "handoff arc: corner $arc_corner is none of [dict values $timing_corners]"
}
set arc_corner_name [dict get [lreverse $timing_corners] $arc_corner]
set timing_corners [list $arc_corner_name $arc_corner]
source $flow_dir/corners.tcl

# Load the routed block and its parasitics
read_db $results/6_final.odb
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
puts "handoff arc: read 6_final.odb, $::env(HANDOFF_SDC) and 6_final.spef at $arc_corner only"

# Report the input checks and the clock-to-output of each interface
set report [open $::env(HANDOFF_ARC_OUT) w]
puts $report "corner $arc_corner_name"
foreach {port direction} {
  coef_valid input
  coef_ready output
  resid_ready input
  resid_valid output
  ahb_hsel input
  ahb_hreadyout output
  irq output
} {
  if {$direction eq "input"} {
    set paths {setup -from max hold -from min}
  } else {
    set paths {late -to max early -to min}
  }
  foreach {kind side delay} $paths {
    with_output_to_variable text [list report_checks $side [get_ports $port] -path_delay $delay -digits 3]
    puts $report "path ${port}_$kind\n$text"
  }
}
close $report
puts "handoff arc: wrote $::env(HANDOFF_ARC_OUT)"
