# Chenab-ITX

Chenab-ITX (`chenab_itx`) is the VVC inverse-transform engine of a 4K60 media
SoC. It takes dequantized coefficient blocks from 4x4 to 64x64 on a 64-bit
valid/ready stream, applies the two-pass inverse DCT-2, DST-7 or DCT-8 of
ITU-T H.266 (clause 8.7.4) bit for bit, and sends residual blocks on a second
stream. Eight MAC lanes do the arithmetic, and eight `fakeram7_128x64` SRAMs
hold the transpose between the passes. Registers are reached over AHB-Lite on
a separate fabric clock. The block is hardened as one flat ASAP7 macro for a
core clock of 943 ps (1.06 GHz).

![Routed layout](runs/pictures/chenab_itx_routed.png)

The routed layout (run route-2): banks in the northeast corner, the lanes
west and southwest of them, coefficients entering on the west edge and
residuals leaving on the east edge.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps, setup slack >= 0 | +23.4 ps (func), +5,528 ps (shift) | signoff-3 | 1012b6d |
| hold at FF | slack >= 0 | +9.2 ps (func), +8.5 ps (shift) | signoff-3 | 1012b6d |
| lanes | 6 to 12, planned 8 | 8 | signoff-3 | 1012b6d |
| 16x16 array time | 2,048 / lanes | 256 cycles at 8 lanes | signoff-3 | 1012b6d |
| stalls on alternating 4x4, 32x32 DST-7, 64x64 | 0 | 0 | signoff-3 | 1012b6d |
| core clock insertion delay | at most 350 ps | 233 ps at SS (clock report), 215 ps (sign-off) | route-2, signoff-3 | 35d620c |
| core clock skew | at most 80 ps | 33 ps at SS (clock report), 15.5 ps (sign-off) | route-2, signoff-3 | 35d620c |
| SLVT share | at most 35% | 4.0% | route-2 | 35d620c |
| static IR drop | at most 3% a rail | 2.48% on VSS, 1.95% on VDD | signoff-3 | 1012b6d |
| outline | 1.6:1 at 53% starting utilization | 162.864 x 101.790 um (16,578 um2), 53.1% | place-1 | 35d620c |
| size | about 50,000 placed cells | 43,844 placed cells | signoff-3 | 1012b6d |
| signal routing | M7 and below, M8 and M9 power | M2 to M7, 0 router violations | signoff-3 | 1012b6d |
| coverage | 90% of lines and branches | 100% and 100% | signoff-3 | 1012b6d |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff-3 | 1012b6d |
| accumulator loop | slack >= 0 at SS and FF | +77.8 ps at SS, +45.7 ps hold at FF | route-2 | 35d620c |

Run records and the table of every run are in [runs/](runs/): the first
synthesis in [synth-1.rst](runs/synth-1.rst), the placement and the bank
arrangement in [place-1.rst](runs/place-1.rst), the clock tree and routing in
[route-1.rst](runs/route-1.rst) and the sign-off runs in
[signoff.rst](runs/signoff.rst). route-2 is the layout that signoff-3 judged.
Paths into and out of the SRAMs, their power and the IR drop rest on the
typical-only view of `fakeram7_128x64` and are estimates.

The RTL is frozen. From the freeze on the outline is fixed at 162.864 x
101.790 um (16,578 um2), and an RTL change needs a reason from a report, a
review or a failing test.

## Status

The block is signed off. `make signoff` from a clean checkout (run
signoff-4, commit 40a34fd) rebuilt the layout bit for bit equal to route-2,
gave `SIGNOFF PASS` with the record check passing against
`runs/signoff.csv`, and passed the project's own checks: clock report,
floorplan check, SLVT share, utilization, accumulator loop, scan shift and
four-state reset simulations. No item is pending.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the step that
each one runs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
Python 3 with its standard library runs the model and the own checks.

The test command, which CI runs, is:

```sh
make test
```

It runs the model's tests, checks the committed vectors against their
generator, runs the padding proof and sign-off's lock, design, bench, coverage
and mutant checks, takes the design through synthesis and placement, runs the
floorplan check, proves the placed netlist equal to the RTL and runs
sign-off's early check on the placed DEF. It takes about 12 minutes on
8 threads.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, placement and chain stitching into `build/flow/` |
| `make route` | clock tree, routing, fill, final netlist, DEF and GDS |
| `make clock-report` | insertion delay and skew at SS, TT and FF |
| `make own-checks OWN_STAGE=6_final OWN_SPEF=build/flow/6_final.spef` | SLVT share, utilization, accumulator-loop report, scan shift and four-state reset simulations |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) and the two reports, checked, in `build/handoff/` |
| `make formal` | the proof that padding never meets a data write in the input buffer |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run and the own checks |

Every stage reruns when the content of its inputs changes, not their dates.
Keep `build/` as a link to a folder under `/var/cache` on your machine.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, formats, registers), design review, verification, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model, its tests and the vector generator |
| `tb/` | top-level testbench and the SRAM's simulation model |
| `tests/` | generated vectors (`cases/`) and the own checks' benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | own checks and helpers |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs, run records and pictures |
