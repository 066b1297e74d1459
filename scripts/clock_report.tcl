# Clock insertion and skew report

# Read the inputs
foreach name {CLOCK_CORNER CLOCK_DEF CLOCK_SDC CLOCK_MAX_INSERTION CLOCK_MAX_SKEW CLOCK_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}
set report_corner $::env(CLOCK_CORNER)
set def_file $::env(CLOCK_DEF)
set sdc_file $::env(CLOCK_SDC)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set reports $::env(CLOCK_REPORTS)
foreach input [concat [list $def_file $sdc_file] $spef_file] {
  if {![file exists $input]} {
    error "clock report: no $input"
  }
}
file mkdir $reports

# Read the kit views of this corner
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl
if {![dict exists [lreverse $timing_corners] $report_corner]} {
  error "clock report: corner $report_corner is none of [dict values $timing_corners]"
}
set timing_corners [list [dict get [lreverse $timing_corners] $report_corner] $report_corner]
set_thread_count $threads
source $flow_dir/corners.tcl

# Load the layout and time it with a built tree
read_def $def_file
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted, $spef_file"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "clock report: $report_corner corner, $def_file, parasitics $parasitics"

# Find the gate or port above a clock pin
proc branch_of {pin} {
  set net [get_nets -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return "port [get_name [get_ports -quiet -of_objects $net]]"
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      return "gate [get_full_name $cell]"
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return "cell [get_full_name $cell]"
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return "none"
}

# Measure every register and SRAM clock pin
# A pin's latency is the middle of its early and late arrival, which takes the derates
# out again. A pin that no clock reaches is a failure.
set unclocked {}
set latencies [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set clock [get_name $clocks]
  set latency [expr {($early + $late) / 2.0}]
  dict lappend latencies $clock [list $latency $late [get_full_name $pin] [branch_of $pin]]
}

# Write the report
set report_file $reports/clock_report_$report_corner.txt
set report [open $report_file w]
set failures {}
puts $report "clock report: $report_corner corner, $def_file, parasitics $parasitics"
puts $report "limits: insertion $max_insertion ps, skew $max_skew ps"
foreach pin $unclocked {
  puts $report "unclocked $pin"
  lappend failures "$pin has no single clock"
}
dict for {clock entries} $latencies {
  set sorted [lsort -real -index 0 $entries]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set sum 0.0
  set latest 0.0
  set sram_pins 0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
    set latest [expr {max($latest, [lindex $entry 1])}]
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects [get_pins [lindex $entry 2]]]] name] eq $macro_master} {
      incr sram_pins
    }
  }
  set insertion [lindex $last 0]
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  set line [format "%s %s: %d pins (%d SRAM), latency min %.1f mean %.1f max %.1f ps, late max %.1f ps, skew %.1f ps" \
    $report_corner $clock [llength $sorted] $sram_pins [lindex $first 0] [expr {$sum / [llength $sorted]}] \
    $insertion $latest $skew]
  puts $report $line
  puts "clock report: $line"
  puts $report [format "  earliest %.1f %s (%s)" [lindex $first 0] [lindex $first 2] [lindex $first 3]]
  puts $report [format "  latest %.1f %s (%s)" [lindex $last 0] [lindex $last 2] [lindex $last 3]]
  if {$insertion > $max_insertion} {
    lappend failures [format "%s insertion %.1f ps over %s ps" $clock $insertion $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.1f ps over %s ps" $clock $skew $max_skew]
  }

  # Summarize each branch
  set branches [dict create]
  foreach entry $sorted {
    dict lappend branches [lindex $entry 3] [lindex $entry 0]
  }
  dict for {branch values} $branches {
    puts $report [format "  branch %-60s %5d pins, %.1f to %.1f ps" $branch [llength $values] \
      [lindex $values 0] [lindex $values end]]
  }
}
if {[dict size $latencies] == 0} {
  lappend failures "no clocked register found"
}
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "clock report: FAIL $report_corner $failure"
}
if {[llength $failures] == 0} {
  puts $report "PASS"
  puts "clock report: PASS $report_corner"
}
close $report
exit [expr {[llength $failures] > 0}]
