# Chenab-ITX ECO 1 sign-off configuration: ERR_BLOCK on the routed release 1.0 layout
include = ["signoff/chenab_itx.limits.toml", "signoff/chenab_itx_common.toml"]
name = "chenab_itx-eco1"
design = "eco/chenab_itx_eco1.json"

[files]
synth = "build/eco1/synth/chenab_itx.synth.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

# The release layout is the start, and only the register unit's logic may change
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "ERR_BLOCK adds 33 registers of the register unit (u_regs.err_*, u_regs.open_log2_*, u_regs.header_in_block), each a new sink of the clock tree, and the ECO removes the release gates that drove only the replaced cones of the read data and error response registers, listed as build/eco1/flow/reports/eco_removed.txt names them"
except = [
    "u_regs.err_*", "u_regs.open_log2_*", "u_regs.header_in_block*",
    "_44274_", "_44275_", "_44277_", "_44281_", "_44286_", "_44296_", "_44297_", "_44299_",
    "_44300_", "_44301_", "_44302_", "_44303_", "_44304_", "_44305_", "_44306_", "_44307_",
    "_44308_", "_44309_", "_44310_", "_44311_", "_44312_", "_44313_", "_44314_", "_44315_",
    "_44317_", "_44318_", "_44319_", "_44321_", "_44569_", "_44570_", "_44572_", "_44577_",
    "_44579_", "_44580_", "_44581_", "_44583_", "_44584_", "_44585_", "_44587_", "_44605_",
    "_44606_", "_44608_", "_44609_", "_44610_", "_44611_", "_44612_", "_44613_", "_44614_",
    "_44616_", "_44617_", "_44618_", "_44619_", "_44620_", "_44621_", "_44622_", "_44624_",
    "_44625_", "_44626_", "_44628_", "_44629_", "_44630_", "_44631_", "_44633_", "_44634_",
    "_44635_", "_44637_", "_44638_", "_44639_", "_44640_", "_44642_", "_44643_", "_44644_",
    "_44646_", "_44647_", "_44648_", "_44650_", "_44651_", "_44652_", "_44654_", "_44655_",
    "_44656_", "_44657_", "_44659_", "_44660_", "_44661_", "_44662_", "_44663_", "_44664_",
    "_44666_", "_44667_", "_44668_", "_44669_", "_44671_", "_78045_", "_78046_", "rebuffer653",
]

# ECO targets
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Design-review faults, planted in the release sources and carried into the patched copy
[[fault]]
patch = "tests/faults/r1_pass1_always_preferred.patch"
build = "make eco-src"
fails = "bench:run/test=drain"

[[fault]]
patch = "tests/faults/r2_early_pass2_release.patch"
build = "make eco-src"
fails = "bench:run/test=drain"

[[fault]]
patch = "tests/faults/r5_request_data_reset.patch"
build = "make eco-src"
fails = "bench:run/test=resets,seed=6"

[[fault]]
patch = "tests/faults/r5_response_reset.patch"
build = "make eco-src"
fails = "bench:run/test=resets,seed=6"

[[fault]]
patch = "tests/faults/r6_response_tracker_reset.patch"
build = "make eco-src"
fails = "bench:run/test=resets,seed=6"

[[fault]]
patch = "tests/faults/l1_no_narrow_groups.patch"
build = "make eco-src"
fails = "bench:run/test=lfnst,seed=4"

[[fault]]
patch = "tests/faults/l2_request_unarmed.patch"
build = "make eco-src"
fails = "bench:run/test=resets,seed=6"

[[fault]]
patch = "tests/faults/l3_pass1_beat_by_beat.patch"
build = "make eco-src"
fails = "bench:run/test=drain"

[[fault]]
patch = "tests/faults/l4_header_before_end.patch"
build = "make eco-src"
fails = "bench:run/test=errors,seed=5"
