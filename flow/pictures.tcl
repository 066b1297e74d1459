# Placement pictures

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(FLOW_RESULTS)

# Read the kit and the placed layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $results/3_place.def

# Draw cells and macros without the grid
save_image -resolution 0.1 -display_option {{Layers/*} false} $results/3_place_layout.png
puts "pictures: wrote $results/3_place_layout.png"

# Draw the wiring estimate and the cell density
save_image -resolution 0.1 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $results/3_place_rudy.png
puts "pictures: wrote $results/3_place_rudy.png"
save_image -resolution 0.1 -display_option {{Heat Maps/Placement Density} true} $results/3_place_density.png
puts "pictures: wrote $results/3_place_density.png"

# Draw small copies for the records
save_image -resolution 0.25 -display_option {{Layers/*} false} $results/3_place_small.png
save_image -resolution 0.25 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $results/3_place_rudy_small.png
puts "pictures: wrote $results/3_place_small.png and 3_place_rudy_small.png"
