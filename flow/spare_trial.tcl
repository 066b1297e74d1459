# Trial placement for the spare clusters

# Place globally as the flow does, without the clusters
# Only the registers' places are kept, to give each spare cluster the clock of the
# registers around it. This database is not written.
set spare_trial 1
source [file join [file dirname [file normalize [info script]]] global_place.tcl]

# Write each register's place, clock and module
set trial [open $results/spare_trial.txt w]
puts $trial "# Registers of a trial placement, written by flow/spare_trial.tcl"
puts $trial "# name x_um y_um clock module"
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "spare trial: [$inst getName] reaches no clock port"
  }
  set name [string map {\\ {}} [$inst getName]]
  set module [lindex [split $name .] 0]
  set box [$inst getBBox]
  puts $trial [format "%s %.3f %.3f %s %s" $name \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $root $module]
  dict incr counts $root
}
close $trial
dict for {root count} $counts {
  puts "spare trial: $count registers on $root"
}
puts "spare trial: done"
