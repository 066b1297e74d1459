# Detailed route and fill

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results [file normalize $::env(FLOW_RESULTS)]
set reports $results/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/corners.tcl

# Load the global routes
read_db $results/5_1_grt.odb
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Route in detail
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
file delete -force $reports/detail_route_drc.rpt
detailed_route -output_drc $reports/detail_route_drc.rpt -verbose 1
set drc_report [open $reports/detail_route_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report
puts "detail route: $violations violations"

# Fill every row, keeping the taps
filler_placement $fill_cells
global_connect
check_placement -verbose
set fillers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    incr fillers
  }
}
puts "detail route: $fillers fill cells"

# Check that no site is left empty outside the macro halos
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set rows_y0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set covered [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  for {set y [expr {max($y0, $rows_y0)}]} {$y < $y1} {incr y $row_height} {
    dict lappend covered [expr {($y - $rows_y0) / $row_height}] [list $x0 $x1]
  }
}
set empty_sites 0
foreach row $rows {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $rows_y0) / $row_height}]
  set x [$box xMin]
  set spans [expr {[dict exists $covered $index] ? [dict get $covered $index] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span span_x0 span_x1
    if {$span_x0 > $x && $span_x0 < [$box xMax]} {
      incr empty_sites [expr {($span_x0 - $x) / $site_width}]
    }
    set x [expr {max($x, $span_x1)}]
  }
  if {[$box xMax] > $x} {
    incr empty_sites [expr {([$box xMax] - $x) / $site_width}]
  }
}
puts "detail route: $empty_sites empty sites outside the macro halos in [llength $rows] rows"
if {$empty_sites > 0} {
  error "detail route: the fill leaves $empty_sites sites empty"
}

# Write the checkpoint
write_db $results/5_route.odb
write_def $results/5_route.def
puts "detail route: done"
