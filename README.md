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
| core clock at SS, 0.63 V, 100 C | 943 ps, setup slack >= 0 | +23.4 ps (func), +5,528 ps (shift) | signoff-5 | de5212d |
| hold at FF | slack >= 0 | +9.2 ps (func), +8.5 ps (shift) | signoff-5 | de5212d |
| lanes | 6 to 12, planned 8 | 8 | signoff-5 | de5212d |
| 16x16 array time | 2,048 / lanes | 256 cycles at 8 lanes | signoff-5 | de5212d |
| stalls on alternating 4x4, 32x32 DST-7, 64x64 | 0 | 0 | signoff-5 | de5212d |
| core clock insertion delay | at most 350 ps | 233 ps at SS (clock report), 215 ps (sign-off) | route-2, signoff-5 | 35d620c, de5212d |
| core clock skew | at most 80 ps | 33 ps at SS (clock report), 15.5 ps (sign-off) | route-2, signoff-5 | 35d620c, de5212d |
| SLVT share | at most 35% | 4.0% | route-2 | 35d620c |
| static IR drop | at most 3% a rail | 2.48% on VSS, 1.95% on VDD | signoff-5 | de5212d |
| outline | 1.6:1 at 53% starting utilization | 162.864 x 101.790 um (16,578 um2), 53.1% | place-1 | 35d620c |
| size | about 50,000 placed cells | 43,844 placed cells | signoff-5 | de5212d |
| signal routing | M7 and below, M8 and M9 power | M2 to M7, 0 router violations | signoff-5 | de5212d |
| coverage | 90% of lines and branches | 100% and 100% | signoff-5 | de5212d |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff-5 | de5212d |
| design-review faults caught | every planted fault | 9 of 9 | signoff-5 | de5212d |
| accumulator loop | slack >= 0 at SS and FF | +77.8 ps at SS, +45.7 ps hold at FF | route-2 | 35d620c |

Run records and the table of every run are in [runs/](runs/): the first
synthesis in [synth-1.rst](runs/synth-1.rst), the placement and the bank
arrangement in [place-1.rst](runs/place-1.rst), the clock tree and routing in
[route-1.rst](runs/route-1.rst), the sign-off runs in
[signoff.rst](runs/signoff.rst) and the release in
[release-1.0.rst](runs/release-1.0.rst). route-2 is the layout that
signoff-3 to signoff-5 and the release judged.
Paths into and out of the SRAMs, their power and the IR drop rest on the
typical-only view of `fakeram7_128x64` and are estimates.

The RTL is frozen. From the freeze on the outline is fixed at 162.864 x
101.790 um (16,578 um2), and an RTL change needs a reason from a report, a
review or a failing test.

## Status

The block is signed off, and release 1.0 rests on commit cf2af95. From a
clean checkout of that commit, `make signoff SIGNOFF_ARGS=--release` (run
release-1.0) rebuilt the layout bit for bit equal to route-2 and gave
`SIGNOFF PASS` with the release bars, the lock compared and the nine planted
design-review faults caught, and every own check passed. `make handoff` then
wrote and checked the views. The run before it, signoff-5 (commit de5212d,
`--record`), renewed `runs/signoff.csv` with the same figures. No item is
pending. These remain open:

- Estimates. The paths into and out of the SRAMs, power and IR drop rest on
  the typical-only view of `fakeram7_128x64`, with the specification's
  2.5 mW for each macro.
- Proof gaps. Sign-off's rtl check rests 241 of 20,332 compare points, bits
  of the lanes' sums, on 20,000 random cycles. The transpose SRAM enable proof
  assumes the bank's read/write exclusion, which is checked in simulation
  only, and holds `scan_en` low. The bridge response mutant is unobservable
  by reasoning and a directed sweep only.
- Known weaknesses ([verification](doc/verification.rst), section Known
  weaknesses). The register meetings are lined up by assertions in the RTL
  only, the pipelined master and second slave are the testbench's own models,
  the scan ports are not driven by the testbench, core resets shorter than
  the minimum are not run, one drain case has not been seen to fail, and the
  medium review findings R3, R4, R7 and R8 are not planted as faults.
- Hand-off. The shift views are written with `scan_en` free, and the
  top-level arc check covers one input and one output at SS.

## Release 1.0

| item | value |
|---|---|
| commit | cf2af95 |
| sign-off | release-1.0: `SIGNOFF PASS` with `--release`, 29 checks passed |
| record | signoff-5 (commit de5212d), `runs/signoff.csv` |
| hand-off | `make handoff` on the release checkout, views and SHA-256 list in [release-1.0.rst](runs/release-1.0.rst) |

Closed for 1.0: pipelined AHB-Lite transfers and the register meetings are
tested, the design-review faults are planted and caught in every whole run,
the delivered SDC stands alone, shift views exist, the views carry the
outline's area, the top's derate setting is given and checked, and the two
reports are delivered as documents. What stays open is listed under Status.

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
generator, runs the formal jobs, counts the register unit's covers, runs
sign-off's lock, design, bench, coverage and mutant checks, takes the design through synthesis and placement, runs the
floorplan check, proves the placed netlist equal to the RTL and runs
sign-off's early check on the placed DEF. It takes about 25 minutes on
8 threads.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, placement and chain stitching into `build/flow/` |
| `make route` | clock tree, routing, fill, final netlist, DEF and GDS |
| `make clock-report` | insertion delay and skew at SS, TT and FF |
| `make own-checks OWN_STAGE=6_final OWN_SPEF=build/flow/6_final.spef` | SLVT share, utilization, accumulator-loop report, scan shift and four-state reset simulations |
| `make handoff` | the hand-off views (GDS, LEF, functional Liberty at SS, TT and FF, shift Liberty at SS and FF, netlist, SPEF, stand-alone SDC) and the two report documents, checked, in `build/handoff/` |
| `make formal` | the proofs that padding never meets a data write in the input buffer and that a stuck transpose SRAM enable stays unseen |
| `make formal-bad` | each formal job on a deliberately observable variant, which must give a counterexample |
| `make covers` | the cover counts of the register unit in `test=pipeline` |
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
