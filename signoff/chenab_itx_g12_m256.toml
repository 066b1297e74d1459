# Chenab-ITX memory derivative sign-off configuration
include = ["signoff/chenab_itx_g12_m256.limits.toml", "signoff/chenab_itx_common.toml"]
design = "design_m256.json"

[files]
synth = "build/m256/synth/chenab_itx.synth.v"
def = "build/m256/flow/6_final.def"
gds = "build/m256/flow/6_final.gds"

# The memory derivative takes the compact derivative's place in its parent
[frozen]
start = "build/m256/frozen/compact_outline_srams.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the memory derivative replaces the compact derivative of release 4.0 in its parent, so its ports, pin shapes, pin order, die and core are those of the compact's outline flow/compact_outline.def, which scripts/compact_outline.py wrote; make frozen-start copies that file line for line and adds the eight SRAMs of the floorplan, since the check stops on a start that holds no cell"

# The parent grid keeps 0.52% of the 3% drop budget, as for the grade
[[goal]]
figure = "ir_drop_pct"
max = 2.48

# The RTL faults of the grade patch the shared RTL that the same bench judges, so
# they are judged once, in the drop-in's configuration. This one leaves function
# unchanged with scan_en low, and only a shift through the derivative's own placed
# chains can see it.
[[fault]]
name = "gate_scan_closed"
patch = "tests/faults/gate_scan_closed.patch"
build = "make place PRODUCT=chenab_itx_g12_m256 THREADS=1"
command = "make scan-shift PRODUCT=chenab_itx_g12_m256"
says = "FAIL scan shift"
# The clean copy shifts through the placed netlist, which a copy of a project over
# 3 GB leaves out unless named
needs = ["build/m256/flow/3_place.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

# Faults of the new bank half, planted in rtl/m256/itx_bank.sv
# The faults of the shared RTL patch files that this bench judges in the
# drop-in's configuration, so they are not repeated here.
[[fault]]
patch = "tests/faults/m1_unrotated_read.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/m2_pairs_swapped.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/m3_map_without_skew.patch"
fails = "bench:run/test=workload"
