# Chenab-ITX 1.2 GHz speed grade sign-off configuration
include = ["signoff/chenab_itx_g12.limits.toml", "signoff/chenab_itx_common.toml"]
design = "design.json"

[files]
synth = "build/synth/chenab_itx.synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# The grade drops into the place of the 1.06 GHz block
[frozen]
start = "flow/release_1.0_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade replaces the 1.06 GHz block in its parent, so its ports, pin shapes, pin order, die and core are those of the routed release 1.0 layout, from which scripts/outline_def.py wrote the start file"

# The parent grid keeps 0.52% of the 3% drop budget, as for the 1.06 GHz block
[[goal]]
figure = "ir_drop_pct"
max = 2.48

# Design-review faults, each planted as the design was before its fix
[[fault]]
patch = "tests/faults/r1_pass1_always_preferred.patch"
fails = "bench:run/test=drain"

[[fault]]
patch = "tests/faults/r2_early_pass2_release.patch"
fails = "bench:run/test=drain"

[[fault]]
patch = "tests/faults/r5_request_data_reset.patch"
fails = "bench:run/test=resets,seed=6"

[[fault]]
patch = "tests/faults/r5_response_reset.patch"
fails = "bench:run/test=resets,seed=6"

[[fault]]
patch = "tests/faults/r6_response_tracker_reset.patch"
fails = "bench:run/test=resets,seed=6"

[[fault]]
patch = "tests/faults/l1_no_narrow_groups.patch"
fails = "bench:run/test=lfnst,seed=4"

[[fault]]
patch = "tests/faults/l2_request_unarmed.patch"
fails = "bench:run/test=resets,seed=6"

[[fault]]
patch = "tests/faults/l3_pass1_beat_by_beat.patch"
fails = "bench:run/test=drain"

[[fault]]
patch = "tests/faults/l4_header_before_end.patch"
fails = "bench:run/test=errors,seed=5"

# Faults of release 2.2's DONE_ON_IDLE logic, planted in the register unit
# Sign-off's mutants are drawn over the whole design and seldom land in the few
# expressions of the mode, so each fault of its review is planted here.
# tests/faults/eco2_faults.py writes the patches.
[[fault]]
patch = "tests/faults/eco2_select_stuck.patch"
fails = "bench:run/test=regs,seed=7"

[[fault]]
patch = "tests/faults/eco2_idle_early.patch"
fails = "bench:run/test=regs,seed=7"

[[fault]]
patch = "tests/faults/eco2_blocks_out_selected.patch"
fails = "bench:run/test=regs,seed=7"

[[fault]]
patch = "tests/faults/eco2_no_ctrl_readback.patch"
fails = "bench:run/test=regs,seed=7"

[[fault]]
patch = "tests/faults/eco2_version_2.patch"
fails = "bench:run/test=regs,seed=7"

[[fault]]
patch = "tests/faults/eco2_undelayed_select.patch"
fails = "bench:run/test=regs,seed=7"

# Hazards of release 3.0's register clock gates, planted in the input buffer
# The second leaves function unchanged with scan_en low, so only a shift
# through the placed chains can see it: its build places the patched RTL.
[[fault]]
patch = "tests/faults/gate_entry_late.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "gate_scan_closed"
patch = "tests/faults/gate_scan_closed.patch"
build = "make place THREADS=1"
command = "make scan-shift"
says = "FAIL scan shift"
# The clean copy shifts through the placed netlist, which a copy of a project over
# 3 GB leaves out unless named
needs = ["build/flow/3_place.v"]

# A gated register of the register unit whose gate misses the registered copy
# of the core reset keeps its value through a core reset.
[[fault]]
patch = "tests/faults/p2_gate_reset_missing.patch"
fails = "bench:run/test=resets,seed=6"
