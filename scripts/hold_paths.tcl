# Hold at the fast corner on watched paths

set def_file $::env(HOLD_DEF)
set sdc_file $::env(HOLD_SDC)
set spef_file $::env(HOLD_SPEF)
set mode $::env(HOLD_MODE)
set out_file $::env(HOLD_OUT)
set starts $::env(HOLD_FROM)
set corner FF
set_thread_count [expr {[info exists ::env(HOLD_THREADS)] ? $::env(HOLD_THREADS) : 4}]
foreach input [list $def_file $sdc_file $spef_file] {
  if {![file exists $input]} {
    error "hold paths: no $input"
  }
}
puts "hold paths: $corner corner, mode $mode, $def_file"

# Read the kit views of this corner, with the product's SRAM
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
set liberty_dir $platform_dir/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
read_liberty $liberty_dir/$macro_master.lib

# Load the routed layout with its parasitics
source [file join [file dirname [file normalize [info script]]] timed_layout.tcl]
if {![load_timed_layout $def_file $sdc_file $spef_file $platform_dir]} {
  error "hold paths: $def_file has no clock tree"
}

# Derate by 5% on both sides, as sign-off does
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Report the worst hold path of the design and from each watched start
set table [open $out_file w]
puts $table [format "%-8s %-6s %-16s %10s  %s" corner mode from slack_ps endpoint]
set failed 0
set rows [list [list any {}]]
foreach start $starts {
  lappend rows [list $start [get_ports $start]]
}
foreach row $rows {
  lassign $row label from
  if {$label ne "any" && [llength $from] == 0} {
    error "hold paths: no port $label"
  }
  set paths [find_timing_paths -path_delay min -group_path_count 1 {*}[expr {$label eq "any" ? {} : [list -from $from]}]]
  if {[llength $paths] == 0} {
    error "hold paths: no timed path from $label"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $table [format "%-8s %-6s %-16s %10.1f  %s" $corner $mode $label $slack $endpoint]
  puts [format "hold paths: %s %s from %s %.1f ps to %s" $corner $mode $label $slack $endpoint]
  if {$slack < 0} {
    set failed 1
  }
}
close $table
if {$failed} {
  puts "FAIL hold paths: a watched path misses hold at $corner in $mode"
  exit 1
}
puts "PASS hold paths: $out_file"
