# Chenab-ITX compact derivative sign-off configuration
include = ["signoff/chenab_itx_g12_compact.limits.toml", "signoff/chenab_itx_common.toml"]
design = "design.json"

[files]
synth = "build/synth/chenab_itx.synth.v"
def = "build/compact/flow/6_final.def"
gds = "build/compact/flow/6_final.gds"

# The derivative is placed anew in its parent, with the ports of the 1.06 GHz
# block on the same edges and in the same order along each edge
[frozen]
start = "flow/release_1.0_outline.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative keeps the interface of the 1.06 GHz block, so its ports, and each pin's edge and order along that edge, are those of the routed release 1.0 layout; its die, core and pin places are its own, from flow/compact_outline.def"

# The parent grid keeps 0.52% of the 3% drop budget, as for the grade
[[goal]]
figure = "ir_drop_pct"
max = 2.48

# The RTL faults of the grade patch the same RTL that the same bench judges,
# so they are judged once, in the drop-in's configuration. This one leaves
# function unchanged with scan_en low, and only a shift through the
# derivative's own placed chains can see it.
[[fault]]
name = "gate_scan_closed"
patch = "tests/faults/gate_scan_closed.patch"
build = "make place PRODUCT=chenab_itx_g12_compact THREADS=1"
command = "make scan-shift PRODUCT=chenab_itx_g12_compact"
says = "FAIL scan shift"
# The clean copy shifts through the placed netlist, which a copy of a project over
# 3 GB leaves out unless named
needs = ["build/compact/flow/3_place.v"]
