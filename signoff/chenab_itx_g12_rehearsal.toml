# Chenab-ITX rehearsal of a branch on a long net of the routed release 2.1 layout
include = ["signoff/chenab_itx_g12.limits.toml", "signoff/chenab_itx_common.toml"]
name = "chenab_itx_g12-rehearsal"
design = "design.json"

[files]
synth = "build/synth/chenab_itx.synth.v"
def = "build/eco/rehearsal/7_eco.def"
gds = "build/eco/rehearsal/7_eco.gds"

# The rehearsal changes connections and wires below M8 only, so M1 to M7 and
# V1 to V6 are left out of the layers that must stay as they are in the start.
[frozen]
start = "build/eco/rehearsal/start.def"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the rehearsal is a metal-only change that leaves the function alone: one unused spare NAND2 input of cluster spare_52_7 leaves its low tie and joins the long net net3118, which carries the residual port's block-done flag into the register unit, while the net keeps its routed wire and only gains a branch; the start DEF is the routed release 2.1 layout as make eco-rehearsal-start wrote it"

# Metal-only change of the two nets in eco/rehearsal.eco
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 2
max = 2

# The parent grid keeps 0.52% of the 3% drop budget, as for the grade
[[goal]]
figure = "ir_drop_pct"
max = 2.48
