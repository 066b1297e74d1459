# Chenab-ITX synthesis

set out [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out/reports
set_thread_count $threads

# Libraries
puts "synth: reading [llength $env(LIBERTY_SS)] slow-corner libraries and the SRAM view"
foreach library $env(LIBERTY_SS) {
    read_liberty $library
}
read_liberty $env(LIBERTY_MACRO)
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
flow_source $env(PLATFORM_DIR)/setRC.tcl

# Layout estimate
# Take the clock tree as zero deep, because the port budgets count from the
# mean clock arrival at the registers and the tree must not lend its depth to
# input paths. Aim 5% beyond the constraints' derate to leave the router room.
set_layout_estimate -figures {latency 0 derate 0.05}

# Cells the layout and scan can take
# Every flop must have a scan twin of the same drive, so DFFHQx4 and the
# falling-edge, set-reset and latch cells are barred along with the kit's
# small cells that congest routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
puts "synth: reading [llength $sources] source files"
read_rtl -top chenab_itx $sources
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Keep every instantiated clock gate, the always-enabled ones too
# The query warns that registers have no cell yet, which does not touch the
# clock gates it looks for.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: keeping [llength $gates] clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
puts "synth: building with $threads threads"
synthesize -effort high -stages $out/stages
write_netlist $out/chenab_itx.synth.v.new

# Reports
puts "synth: writing reports"
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_estimate > $out/reports/estimate.txt
report_wns -digits 1 > $out/reports/timing.txt
report_tns -digits 1 >> $out/reports/timing.txt
report_checks -path_count 200 -format end -digits 1 >> $out/reports/timing.txt
report_checks -slack_max 0 -path_count 100000 -format end -digits 1 > $out/reports/failing.txt
report_checks -path_count 5 -digits 1 >> $out/reports/timing.txt
report_check_types > $out/reports/electrical.txt

# Count cells by kind and threshold voltage
set count {}
foreach kind {register clock_gate logic buffer tie macro all} {
    foreach vt {LVT RVT SLVT none all} {
        dict set count $kind,$vt 0
    }
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        fakeram* { set kind macro }
        DFF* - SDF* { set kind register }
        ICG* { set kind clock_gate }
        BUF* - INV* - HB* { set kind buffer }
        TIE* { set kind tie }
        default { set kind logic }
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { set vt SLVT }
        *_ASAP7_75t_L { set vt LVT }
        *_ASAP7_75t_R { set vt RVT }
        default { set vt none }
    }
    dict incr count $kind,$vt
    dict incr count $kind,all
    dict incr count all,$vt
    dict incr count all,all
}
set report [open $out/reports/kinds.txt w]
puts $report [format "%-12s %8s %8s %8s %8s" kind LVT RVT SLVT all]
foreach kind {register clock_gate logic buffer tie macro all} {
    set row [list $kind]
    foreach vt {LVT RVT SLVT all} {
        lappend row [dict get $count $kind,$vt]
    }
    puts $report [format "%-12s %8s %8s %8s %8s" {*}$row]
}
set cells [expr {[dict get $count all,LVT] + [dict get $count all,RVT] + [dict get $count all,SLVT]}]
set slvt_share [expr {100.0 * [dict get $count all,SLVT] / $cells}]
puts $report [format "standard cells %d, SLVT %.1f%%" $cells $slvt_share]
close $report

# Count failing endpoints
set failing 0
set report [open $out/reports/failing.txt]
foreach line [split [read $report] \n] {
    if {[string match Endpoint* $line]} {
        incr failing
    }
}
close $report
puts "synth: [format {%d standard cells, SLVT %.1f%%} $cells $slvt_share]"
puts "synth: [format {worst slack %.1f ps, total %.1f ps, %d failing endpoints} [worst_slack] [total_negative_slack] $failing] at SS with ideal clocks, before repair"

# Hold the SLVT share to its limit
if {$slvt_share > $env(SLVT_LIMIT_PCT)} {
    puts "synth: SLVT share [format %.1f $slvt_share]% is over the limit of $env(SLVT_LIMIT_PCT)%"
    exit 1
}
file rename -force $out/chenab_itx.synth.v.new $out/chenab_itx.synth.v
puts "synth: wrote $out/chenab_itx.synth.v"
