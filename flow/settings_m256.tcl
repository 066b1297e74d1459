# Layout settings of the memory derivative
# Read after settings.tcl and settings_compact.tcl, only for the memory derivative.

# transpose SRAMs of 256 words
set macro_master fakeram7_256x32

# bank block, one row of mirrored pairs along the north edge
set bank_arrangement north_row

# The M7 straps of one net stand 9.6 um apart, wider than a macro of 8.36 um. With
# 6.0 um channels and 0.48 um gaps, offsets of 1.79 to 2.68 um put a VDD and a VSS
# strap inside every macro of the row, and 2.08 um leaves each 0.29 um inside.
set strap_m7_offset 2.08

# clock trunk corridor to the array centre, at the compact's shares of the free region west
# and south of the wider, lower bank block (72% of its west edge, 83% of its south edge)
set array_centre_x 0.28
set array_centre_y 0.45
