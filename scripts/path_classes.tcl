# Worst setup path of each class

set def_file $::env(CLASS_DEF)
set sdc_file $::env(CLASS_SDC)
set out_file $::env(CLASS_OUT)
set spef_file [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]
set_thread_count [expr {[info exists ::env(CLASS_THREADS)] ? $::env(CLASS_THREADS) : 4}]
foreach input [list $def_file $sdc_file] {
  if {![file exists $input]} {
    error "path classes: no $input"
  }
}
puts "path classes: SS corner, $def_file"

# Read the kit views at SS
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

# Load the layout, constraints and parasitics
source [file join [file dirname [file normalize [info script]]] timed_layout.tcl]
set tree_built [load_timed_layout $def_file $sdc_file $spef_file $platform_dir]
puts "path classes: clock tree [expr {$tree_built ? {built, clocks propagated} : {not built, clocks ideal}}]"

# Classes by their endpoints, and ports by name
# Each entry is a class name, the -from pins or ports (empty for any) and the -to pins or ports.
proc register_pins {pattern pin} {
  set pins {}
  foreach inst [get_cells -hierarchical $pattern] {
    if {[get_property $inst is_sequential]} {
      lappend pins [get_pins -of_objects $inst -filter "name == $pin"]
    }
  }
  return $pins
}
set sram_outputs [get_pins *u_macro/rd_out*]
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set enable_pins [get_pins -of_objects $gate_cells -filter "name == ENA"]
if {[llength $enable_pins] == 0} {
  error "path classes: no clock gate with an ENA pin"
}
puts "path classes: [llength $enable_pins] clock-gate enables"
set classes [list \
  [list "S1 SRAM read" $sram_outputs [all_registers -data_pins]] \
  [list "S2 ROM and recoding" {} [register_pins *coefficient_reg* D]] \
  [list "S3 Booth products" {} [register_pins *u_lane.product* D]] \
  [list "S4 four-product sum" {} [register_pins *u_lane.sum_* D]] \
  [list "S5 accumulator loop" {} [register_pins *u_lane.accumulator* D]] \
  [list "clock-gate enables" {} $enable_pins] \
  [list "register-path gate enables" {} \
    [get_pins {u_regs.u_*_gate.u_cell/ENA u_reg_bridge.u_*_gate.u_cell/ENA u_ahb_slave.u_*_gate.u_cell/ENA}]] \
]
foreach port [lsort [lmap object [all_inputs -no_clocks] {get_full_name $object}]] {
  regsub {\[[0-9]+\]$} $port {[*]} group
  if {![info exists seen($group)]} {
    set seen($group) 1
    lappend classes [list "input $group" [get_ports $group] {}]
  }
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  regsub {\[[0-9]+\]$} $port {[*]} group
  if {![info exists seen($group)]} {
    set seen($group) 1
    lappend classes [list "output $group" {} [get_ports $group]]
  }
}

# Report each class, a table first and the paths after it
set table [open $out_file w]
puts $table [format "%-28s %10s  %s" class slack_ps endpoint]
set details {}
foreach class $classes {
  lassign $class name from to
  set arguments [list -path_delay max -group_path_count 1]
  if {[llength $from] > 0} {
    lappend arguments -from $from
  }
  if {[llength $to] > 0} {
    lappend arguments -to $to
  }
  if {[llength $from] == 0 && [llength $to] == 0} {
    error "path classes: $name matches no pin"
  }
  set paths [find_timing_paths {*}$arguments]
  if {[llength $paths] == 0} {
    puts $table [format "%-28s %10s  %s" $name "-" "no constrained path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $table [format "%-28s %10.1f  %s" $name $slack $endpoint]
  lappend details $name $arguments
}

# Find every port in the fan-in of a clock-gate enable
# A gate's setup and its early gated clock take 80 to 110 ps from a port's path,
# so an enable must come from flops alone, and a port term stays in the load select.
foreach port [all_inputs] {
  set input_port([get_full_name $port]) 1
}
set port_enables {}
foreach pin $enable_pins {
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[info exists input_port([get_full_name $start])]} {
      lappend port_enables "[get_full_name $start] to [get_full_name $pin]"
    }
  }
}
if {[llength $port_enables] > 0} {
  puts $table [format "%-28s %10s  %s" "clock-gate enables" FAIL \
    "[llength $port_enables] from ports, first [lindex $port_enables 0]"]
} else {
  puts $table [format "%-28s %10s  %s" "clock-gate enables" "-" \
    "none of [llength $enable_pins] from a port"]
}
close $table
foreach {name arguments} $details {
  puts "path classes: worst path of $name"
  report_checks {*}$arguments -fields {fanout cap slew} -digits 1 >> $out_file
}
puts "path classes: wrote $out_file"
if {[llength $port_enables] > 0} {
  foreach item $port_enables {
    puts "FAIL clock-gate enable from a port: $item"
  }
  error "path classes: [llength $port_enables] clock-gate enables start at a port"
}
