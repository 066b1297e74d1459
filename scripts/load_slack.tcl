# Slack at each load of some nets

set def_file $::env(LOAD_DEF)
set sdc_file $::env(LOAD_SDC)
set spef_file $::env(LOAD_SPEF)
set corner $::env(LOAD_CORNER)
set out_file $::env(LOAD_OUT)
set nets $::env(LOAD_NETS)
set_thread_count [expr {[info exists ::env(LOAD_THREADS)] ? $::env(LOAD_THREADS) : 4}]
foreach input [list $def_file $sdc_file $spef_file] {
  if {![file exists $input]} {
    error "load slack: no $input"
  }
}
if {$corner ni {SS FF}} {
  error "load slack: corner $corner is neither SS (setup) nor FF (hold)"
}
puts "load slack: $corner corner, $def_file, [llength $nets] nets"

# Read the kit views of this corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_128x64.lef
set liberty_dir $platform_dir/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
read_liberty $liberty_dir/fakeram7_128x64.lib

# Load the routed layout with its parasitics
source [file join [file dirname [file normalize [info script]]] timed_layout.tcl]
if {![load_timed_layout $def_file $sdc_file $spef_file $platform_dir]} {
  error "load slack: $def_file has no clock tree"
}

# Derate by 5% on both sides, as sign-off does
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Report the worst path through each load pin
# Setup is taken at SS and hold at FF. A load with no timed path through it is
# listed as untimed.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set table [open $out_file w]
puts $table [format "%-6s %-32s %-40s %10s  %s" corner net load slack_ps endpoint]
foreach name $nets {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    error "load slack: no net $name"
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set paths [find_timing_paths -path_delay $delay -through $pin -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $table [format "%-6s %-32s %-40s %10s  %s" $corner $name [get_full_name $pin] untimed -]
      continue
    }
    set path [lindex $paths 0]
    puts $table [format "%-6s %-32s %-40s %10.1f  %s" $corner $name [get_full_name $pin] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $table
puts "load slack: wrote $out_file"
