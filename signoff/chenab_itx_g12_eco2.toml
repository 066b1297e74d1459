# Chenab-ITX release 2.2: DONE_ON_IDLE made in metal only on the routed release 2.1 layout
include = ["signoff/chenab_itx_g12.limits.toml", "signoff/chenab_itx_common.toml"]
name = "chenab_itx_g12-eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/chenab_itx.synth.v"
def = "build/eco/eco2/7_eco.def"
gds = "build/eco/eco2/7_eco.gds"

# Cells, their places, the fill and the wells stay those of release 2.1, and
# so do the layers listed, which must not change. Logic is not kept, because
# the function changes: equiv and rtl prove the metal netlist against the
# patched synthesis and the patched RTL.
[frozen]
start = "build/eco/eco2/start.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.2 adds DONE_ON_IDLE to the routed release 2.1 layout by rewiring spare cells below M8 only, and the start DEF is written from that layout by the ECO stage"

# Metal-only change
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

# The parent grid keeps 0.52% of the 3% drop budget, as for the grade
[[goal]]
figure = "ir_drop_pct"
max = 2.48
