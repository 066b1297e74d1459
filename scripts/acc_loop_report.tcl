# Accumulator loop report

set corner $::env(LOOP_CORNER)
set def_file $::env(LOOP_DEF)
set sdc_file $::env(LOOP_SDC)
set reports $::env(LOOP_REPORTS)
set spef_file [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : ""}]
set lanes [expr {[info exists ::env(LOOP_LANES)] ? $::env(LOOP_LANES) : 8}]
set width 30
set register accumulator
set_thread_count [expr {[info exists ::env(LOOP_THREADS)] ? $::env(LOOP_THREADS) : 4}]
file mkdir $reports
switch $corner {
  SS {set check setup; set delay max}
  FF {set check hold; set delay min}
  default {error "acc loop: corner $corner is neither SS nor FF"}
}
foreach input [list $def_file $sdc_file] {
  if {![file exists $input]} {
    error "acc loop: no $input"
  }
}
puts "acc loop: $corner corner, $check check, $def_file"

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

# Load the layout, constraints and parasitics
source [file join [file dirname [file normalize [info script]]] timed_layout.tcl]
set tree_built [load_timed_layout $def_file $sdc_file $spef_file $platform_dir]
set block [ord::get_db_block]
if {$tree_built} {
  puts "acc loop: clock tree found, clocks propagated"
} else {
  puts "acc loop: no clock tree yet, clocks ideal"
}
if {$spef_file ne ""} {
  puts "acc loop: parasitics from $spef_file"
} else {
  puts "acc loop: parasitics estimated from placement"
}

# Find each lane's accumulator flops
set lane_flops [dict create]
foreach flop [all_registers -edge_triggered -cells] {
  set name [string map {\\ {}} [get_full_name $flop]]
  if {[regexp "^g_lane\\\[(\\d+)\\\]\\.u_lane\\.$register\\\[\\d+\\\]" $name -> lane]} {
    dict lappend lane_flops $lane $name
  }
}
set missing {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set found [expr {[dict exists $lane_flops $lane] ? [llength [dict get $lane_flops $lane]] : 0}]
  if {$found != $width} {
    lappend missing "lane $lane has $found"
  }
}
if {[llength $missing] > 0 || [dict size $lane_flops] != $lanes} {
  error "acc loop: expected $width $register flops in each of $lanes lanes, found [dict size $lane_flops] lanes:\
    [join $missing {, }]"
}
puts "acc loop: $width $register flops in each of $lanes lanes"

# Take the worst loop slack and the clock arrival range of every lane
set table [open $reports/acc_loop_$corner.txt w]
set arrivals [open $reports/acc_loop_${corner}_arrivals.txt w]
puts $table [format "%4s %6s %6s %10s %9s %12s %12s %10s %9s %s" lane corner check slack_ps endpoints \
  clock_early_ps clock_late_ps spread_ps skew_ps result]
puts $arrivals [format "%-48s %10s %10s" flop early_ps late_ps]
set path_report [open $reports/acc_loop_${corner}_paths.rpt w]
set failures 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [dict get $lane_flops $lane]
  set clock_pins [get_pins [lmap name $names {string cat $name /CLK}]]
  set data_pins [get_pins [lmap name $names {string cat $name /D}]]
  set paths [find_timing_paths -from $clock_pins -to $data_pins -path_delay $delay \
    -group_path_count $width -endpoint_path_count 1]
  set endpoints [llength $paths]
  if {$endpoints != $width} {
    error "acc loop: lane $lane has $check paths from its $register to $endpoints of its $width flops"
  }
  set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  with_output_to_variable path_text [list report_checks -from $clock_pins -to $data_pins -path_delay $delay \
    -fields {slew cap fanout} -digits 1]
  puts $path_report "lane $lane\n$path_text"

  # Read the clock arrival at each flop once the tree is built
  # report_arrival gives early:late times for each clock edge, and the rising core clock edge clocks the flops.
  set clock_columns [format "%12s %12s %10s %9s" ideal ideal ideal ideal]
  if {$tree_built} {
    set early {}
    set late {}
    set middle {}
    foreach pin $clock_pins {
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> pin_early pin_late]} {
        error "acc loop: no rising clk_core arrival at [get_full_name $pin]: $text"
      }
      lappend early $pin_early
      lappend late $pin_late
      lappend middle [expr {($pin_early + $pin_late) / 2.0}]
      puts $arrivals [format "%-48s %10.1f %10.1f" [get_full_name $pin] $pin_early $pin_late]
    }
    set earliest [tcl::mathfunc::min {*}$early]
    set latest [tcl::mathfunc::max {*}$late]
    set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
    set clock_columns [format "%12.1f %12.1f %10.1f %9.1f" $earliest $latest [expr {$latest - $earliest}] $skew]
  }

  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} {
    incr failures
  }
  set row [format "%4d %6s %6s %10.1f %9d %s %s" $lane $corner $check $worst $endpoints $clock_columns $verdict]
  puts $table $row
  puts "acc loop: $row"
}
close $arrivals
close $path_report
close $table

if {$failures > 0} {
  error "acc loop: $failures lanes have negative $check slack at $corner"
}
puts "acc loop: $corner done, every lane's $check slack is positive"
