# Detailed placement and repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/libraries.tcl

# Load the stitched placement
read_db $results/3_1_global_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, load and fanout
# The scan enable is held by case analysis in this mode, so its net is buffered explicitly.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Keep setup repair off the spare flops' scan links
# A metal-only ECO takes a spare flop's output from its one scan load, a flop or a
# hold buffer. A channel cluster's next chain flop can lie over 35 um away, and setup
# repair put two inverters on such a link in the compact derivative.
set spare_links {}
foreach inst [$block getInsts] {
  if {[string match spare_*_dff* [$inst getName]]} {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend spare_links $net
    }
  }
}
puts "place: [llength $spare_links] spare flop scan links kept from setup repair"

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
foreach net $spare_links {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Check that the constraints reach every endpoint
tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  error "place: the constraints leave gaps, listed above"
}

# Report timing
estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_worst_paths.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_design_area
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]

# Count cells by kind
set cells 0
set slvt 0
set scan_flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
}

# Measure the wiring of the bank macros
# Clock pins are left out because the tree has not been built.
set bank_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ne "clk"} {
      dict set bank_nets [$net getName] $net
    }
  }
}
set bank_hpwl 0.0
dict for {name net} $bank_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set bank_hpwl [expr {$bank_hpwl + double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# Write the checkpoint
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# Estimate congestion by a global route
tee -variable route_log {global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose}
if {![regexp {Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> \
  route_capacity route_demand route_usage overflow_h overflow_v overflow]} {
  error "place: no congestion total in the global route report"
}

# Write the figures
set core [$block getCoreArea]
set die [$block getDieArea]
set metrics [open $reports/place_metrics.txt w]
puts $metrics [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $metrics [format "cells %d" $cells]
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
puts $metrics [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $metrics [format "scan_flops %d" $scan_flops]
puts $metrics [format "setup_wns_ps %.1f" $setup_wns]
puts $metrics [format "setup_tns_ps %.1f" $setup_tns]
puts $metrics [format "route_usage_pct %.2f" $route_usage]
puts $metrics [format "overflow_h %d" $overflow_h]
puts $metrics [format "overflow_v %d" $overflow_v]
puts $metrics [format "overflow %d" $overflow]
puts $metrics [format "bank_nets %d" [dict size $bank_nets]]
puts $metrics [format "bank_hpwl_um %.1f" $bank_hpwl]
close $metrics
set metrics [open $reports/place_metrics.txt r]
foreach line [split [string trim [read $metrics]] "\n"] {
  puts "place: $line"
}
close $metrics
puts "place: done"
