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

# Nets of the change list eco/done_on_idle.eco
[[goal]]
figure = "nets_rerouted"
min = 25
max = 25

# Faults of the new function, each planted in the release's RTL patch
# Sign-off's mutants are drawn over the whole design and seldom land in the
# few new expressions, so each fault of the plan's review is planted here.
# tests/faults/eco2_faults.py writes the patches.
[[fault]]
patch = "tests/faults/eco2_select_stuck.patch"
build = "make eco2-src"
fails = "bench:run/test=regs,seed=7"

[[fault]]
patch = "tests/faults/eco2_idle_early.patch"
build = "make eco2-src"
fails = "bench:run/test=regs,seed=7"

[[fault]]
patch = "tests/faults/eco2_blocks_out_selected.patch"
build = "make eco2-src"
fails = "bench:run/test=regs,seed=7"

[[fault]]
patch = "tests/faults/eco2_no_ctrl_readback.patch"
build = "make eco2-src"
fails = "bench:run/test=regs,seed=7"

[[fault]]
patch = "tests/faults/eco2_version_2.patch"
build = "make eco2-src"
fails = "bench:run/test=regs,seed=7"

[[fault]]
patch = "tests/faults/eco2_undelayed_select.patch"
build = "make eco2-src"
fails = "bench:run/test=regs,seed=7"
