# Scan flop swap

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/libraries.tcl

# Load the floorplan
read_db $results/2_1_floorplan.odb
read_sdc $::env(FLOW_SDC)
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "scan: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Swap every functional flop for its scan twin
# SI joins the flop's own D net until the chains are stitched, so that no shared tie net
# pulls the flops together during global placement.
set swapped 0
set already 0
set orphans {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $register]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr already
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    lappend orphans "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $data_net
  incr swapped
}
puts "scan: $swapped flops swapped, $already were scan flops already"
if {[llength $orphans] > 0} {
  puts "scan: [llength $orphans] flops have no scan twin:"
  foreach orphan [lrange $orphans 0 49] {
    puts "  $orphan"
  }
  error "scan: flops without a scan twin"
}

# Check that scan_en opens every clock gate
set gates 0
set open_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  if {[[$inst findITerm SE] getNet] ne $enable_net} {
    lappend open_gates [$inst getName]
  }
}
puts "scan: $gates clock gates, [llength $open_gates] with SE off $scan_enable_port"
foreach gate [lrange $open_gates 0 19] {
  puts "  $gate"
}

# Connect the supplies of the new cells
global_connect

# Write the checkpoint
write_db $results/2_2_scan.odb
write_def $results/2_2_scan.def
puts "scan: done"
