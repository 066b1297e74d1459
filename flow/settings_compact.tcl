# Layout settings of the compact derivative
# Read after settings.tcl, only for the derivative.

# floorplan outline, 1.6:1 inside the area goal, with release 1.0's pins in their order
set outline_def compact_outline.def
set outline_die {153.792 96.12}

# pin rules of release 1.0, which the outline's pin script applies to the new edges
set pin_corner_avoidance 1.0
set clock_pin_offset 1.5
set clock_pin_layer M7

# clock trunk corridor to the array centre, at the same shares of the free region west and south of
# the smaller core's bank block as in the grade (72% of its west edge, 83% of its south edge)
set array_centre_x 0.34
set array_centre_y 0.44
