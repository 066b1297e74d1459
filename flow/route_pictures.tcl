# Route pictures

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(FLOW_RESULTS)
set picture $::env(ROUTE_PICTURE)

# Read the kit
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

if {$picture eq "layout"} {
  # Draw the routed layout without the fill
  read_def $results/6_final.def
  save_image -resolution 0.05 -display_option {{Instances/Physical/Fill cell} false} $results/6_final_layout.png
  puts "pictures: wrote $results/6_final_layout.png"

  # Draw a small copy for the records
  save_image -resolution 0.25 -display_option {{Instances/Physical/Fill cell} false} $results/6_final_small.png
  puts "pictures: wrote $results/6_final_small.png"
} elseif {$picture eq "congestion"} {
  # Route the placement of the global route stage again and draw its congestion
  # The router's own database can't be read here, so this session routes the same DEF
  # with the same layers to show where the demand lies.
  read_def $results/5_1_grt.def
  set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
  global_route -allow_congestion
  save_image -resolution 0.1 -display_option {{Layers/*} false} \
    -display_option {{Heat Maps/Routing Congestion} true} $results/5_1_grt_congestion.png
  puts "pictures: wrote $results/5_1_grt_congestion.png"
} else {
  error "pictures: unknown picture $picture"
}
