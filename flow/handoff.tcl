# Hand-off views of one corner and mode

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results [file normalize $::env(FLOW_RESULTS)]
set handoff [file normalize $::env(HANDOFF_DIR)]
set view_corner $::env(HANDOFF_CORNER)
set view_mode $::env(HANDOFF_MODE)
set view_design $::env(HANDOFF_DESIGN)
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
puts "handoff: $view_corner corner only, $view_mode mode"

# Load the routed block and its parasitics
read_db $results/6_final.odb
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
puts "handoff: read 6_final.odb, $::env(HANDOFF_SDC) and 6_final.spef"

# Write the timing view
switch $view_mode {
  func {set library ${view_design}_$view_corner_name}
  shift {set library ${view_design}_shift_$view_corner_name}
  default {error "handoff: mode $view_mode is neither func nor shift"}
}
write_timing_model -corner $view_corner_name -library_name $library -cell_name $view_design \
  $handoff/$library.lib.part

# Give the view the die's area
# The writer gives the area of the cells and SRAMs, but the top must reserve the whole outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / ($microns * $microns)}]
set input [open $handoff/$library.lib.part r]
set text [read $input]
close $input
set found [regsub -all -line {^(\s*)area : [0-9.]+;$} $text [format {\1area : %.4f;} $die_area] text]
if {$found != 1} {
  error "handoff: $library.lib.part has $found area lines, where exactly one was expected"
}
set output [open $handoff/$library.lib w]
puts -nonewline $output $text
close $output
file delete $handoff/$library.lib.part
puts "handoff: wrote $library.lib with the die area [format %.4f $die_area] um2"

# Write the abstract once, with the typical corner
# The writer names the macro after the block, which cannot be renamed in the database,
# so the view's name is put into the MACRO, FOREIGN and END lines of its text.
if {$view_corner eq "TT" && $view_mode eq "func"} {
  set block_name [$block getName]
  write_abstract_lef -bloat_occupied_layers $handoff/$view_design.lef.part
  set input [open $handoff/$view_design.lef.part r]
  set text [read $input]
  close $input
  set pattern [format {^(MACRO|  FOREIGN|END) %s\M} $block_name]
  set found [regsub -all -line $pattern $text "\\1 $view_design" text]
  if {$found != 3} {
    error "handoff: $view_design.lef.part names $block_name in $found MACRO, FOREIGN or END lines, not 3"
  }
  set output [open $handoff/$view_design.lef w]
  puts -nonewline $output $text
  close $output
  file delete $handoff/$view_design.lef.part
  puts "handoff: wrote $view_design.lef, macro $view_design from block $block_name"
}
