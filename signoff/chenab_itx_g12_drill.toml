# Chenab-ITX drill of the metal-only ECO stage on the routed release 2.1 layout
include = ["signoff/chenab_itx_g12.limits.toml", "signoff/chenab_itx_common.toml"]
name = "chenab_itx_g12-drill"
design = "design.json"

[files]
synth = "build/synth/chenab_itx.synth.v"
def = "build/eco/drill/7_eco.def"
gds = "build/eco/drill/7_eco.gds"

# The drill changes connections and wires below M8 only. The layers listed here
# are those that must stay exactly as they are in the start, so M1 to M7 and
# their vias V1 to V6, which the stage reroutes, are not among them.
[frozen]
start = "build/eco/drill/start.def"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the drill is a metal-only change that leaves the function alone: it puts a spare inverter pair of cluster spare_52_7 into the interrupt enable net of the register unit and moves one spare NAND2 input to the high tie, on the routed release 2.1 layout, from which make eco-drill-start wrote the start DEF"

# Metal-only change of the five nets in eco/drill.eco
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
min = 5
max = 5

# The parent grid keeps 0.52% of the 3% drop budget, as for the grade
[[goal]]
figure = "ir_drop_pct"
max = 2.48
