# Chenab-ITX

Chenab-ITX (`chenab_itx`) is the VVC inverse-transform engine of a 4K60 media
SoC. It takes dequantized coefficient blocks from 4x4 to 64x64 on a 64-bit
valid/ready stream, applies the two-pass inverse DCT-2, DST-7 or DCT-8 of
ITU-T H.266 (clause 8.7.4) bit for bit, and sends residual blocks on a second
stream. Eight MAC lanes do the arithmetic, and eight `fakeram7_128x64` SRAMs
hold the transpose between the passes. Registers are reached over AHB-Lite on
a separate fabric clock. The block is hardened as one flat ASAP7 macro for a
core clock of 943 ps (1.06 GHz). Release 1.1 adds the first-error capture
register ERR_BLOCK, made as an ECO on the routed layout of release 1.0.

![Routed layout](runs/pictures/chenab_itx_eco1_routed.png)

The routed layout of release 1.1 (run eco1-route): banks in the northeast
corner, the lanes west and southwest of them, coefficients entering on the
west edge and residuals leaving on the east edge. The ECO's new cells sit in
the register unit at the south edge ([picture](runs/pictures/chenab_itx_eco1_cells.png)).

## Targets and results

Release 1.1 is the ECO layout; its figures come from the sign-off run
eco1-signoff of the configuration `chenab_itx-eco1`. The 1.0 figures are
those of signoff-5.

| target | specification | 1.1 (eco1-signoff) | 1.0 (signoff-5) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps, setup slack >= 0 | +23.6 ps (func), +5,527 ps (shift) | +23.4 ps (func), +5,528 ps (shift) |
| hold at FF | slack >= 0 | +9.3 ps (func), +8.5 ps (shift) | +9.2 ps (func), +8.5 ps (shift) |
| lanes | 6 to 12, planned 8 | 8 | 8 |
| 16x16 array time | 2,048 / lanes | 256 cycles at 8 lanes | 256 cycles at 8 lanes |
| stalls on alternating 4x4, 32x32 DST-7, 64x64 | 0 | 0 | 0 |
| core clock insertion delay | at most 350 ps | 233.5 ps at SS (clock report), 216 ps (sign-off) | 233 ps, 215 ps |
| core clock skew | at most 80 ps | 33.4 ps at SS (clock report), 15.5 ps (sign-off) | 33 ps, 15.5 ps |
| SLVT share | at most 35% | 4.2% | 4.0% |
| static IR drop | at most 3% a rail | 2.47% on VSS, 1.95% on VDD | 2.48% on VSS, 1.95% on VDD |
| outline | 1.6:1 at 53% starting utilization | 162.864 x 101.790 um (16,578 um2), unchanged | 162.864 x 101.790 um, 53.1% |
| size | about 50,000 placed cells | 44,111 placed cells | 43,844 placed cells |
| signal routing | M7 and below, M8 and M9 power | M2 to M7, 0 router violations, M8 and M9 unchanged | M2 to M7, 0 router violations |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| design-review faults caught | every planted fault | 9 of 9 | 9 of 9 |
| accumulator loop | slack >= 0 at SS and FF | +77.8 ps at SS, +45.7 ps hold at FF | the same |
| ECO: cells added, removed, moved, resized | at most 400, 150, 0, 0 | 363, 96, 0, 0 | |
| ECO: nets rerouted | at most 1,000 | 838 | |

Run records and the table of every run are in [runs/](runs/): the first
synthesis in [synth-1.rst](runs/synth-1.rst), the placement and the bank
arrangement in [place-1.rst](runs/place-1.rst), the clock tree and routing in
[route-1.rst](runs/route-1.rst), the sign-off runs in
[signoff.rst](runs/signoff.rst), the releases in
[release-1.0.rst](runs/release-1.0.rst) and [release-1.1.rst](runs/release-1.1.rst),
and the ECO in [eco-1.rst](runs/eco-1.rst). route-2 is the layout that
signoff-3 to signoff-5 and the 1.0 release judged, and eco1-route the layout
of 1.1.
Paths into and out of the SRAMs, their power and the IR drop rest on the
typical-only view of `fakeram7_128x64` and are estimates.

The RTL of release 1.0 is frozen, and so is its layout. Release 1.1 changes
the register unit only, as patches in `eco/` that make applies to a copy of
the sources, and as an ECO script on the routed 1.0 database.

## Status

Release 1.1 is signed off and rests on commit a831646. In a clean checkout
of that commit, `make signoff` (run signoff-6) rebuilt the 1.0 layout equal
to the release list, gave `SIGNOFF PASS` for `chenab_itx` and, after the ECO,
for `chenab_itx-eco1` with the frozen check judged, and every own check of
both layouts passed. In a second clean checkout, the ECO's configuration run
with `--release` (run release-1.1) gave `SIGNOFF PASS` with the release bars,
and `make handoff`, after a fix of its stall document (commit c04e828), wrote
and checked the 1.1 views; `make handoff-check-bad` then saw all 35 broken
inputs fail as they must. No item is pending. These remain open:

- Estimates. The paths into and out of the SRAMs, power and IR drop rest on
  the typical-only view of `fakeram7_128x64`, with the specification's
  2.5 mW for each macro.
- Proof gaps. Sign-off's rtl check leaves part of the lanes' sum bits to
  20,000 random cycles, a number that varies between runs of one layout (241
  to 822 of 20,332 points in 1.0's runs, 798 of 20,431 in the ECO's). The
  ECO's difference step leaves 462 or 463 lane endpoints to random
  signatures, behind which the equivalence checks of the final netlist stand.
  The transpose SRAM enable proof assumes the bank's read/write exclusion,
  which is checked in simulation only, and holds `scan_en` low. The bridge
  response mutant is unobservable by reasoning and a directed sweep only.
- Known weaknesses ([verification](doc/verification.rst), sections Release
  1.1: ERR_BLOCK and Known weaknesses). The register meetings, ERR_BLOCK's
  included, are lined up by assertions in the RTL only, the pipelined master
  and second slave are the testbench's own models, the scan ports are not
  driven by the testbench, core resets shorter than the minimum are not run,
  one drain case has not been seen to fail, the medium review findings R3,
  R4, R7 and R8 are not planted as faults, and a few ERR_BLOCK meetings (a
  BLOCK wrap, a read in the cycle of a capture) are not run.
- Hand-off. The shift views are written with `scan_en` free. The top-level arc
  check covers one input and one output of each interface at SS and FF, and
  not TT or the shift views.
- The 1.0 GDS hash of the release list cannot be reproduced, because its
  writer put the time into the file ([release-1.0.rst](runs/release-1.0.rst)).

## Releases

| item | 1.1 | 1.0 |
|---|---|---|
| commit | a831646 | cf2af95 |
| content | 1.0 with ERR_BLOCK at 0x024 and ID version 2, as ECO 1 on the routed 1.0 layout | the block |
| sign-off | release-1.1: `chenab_itx-eco1` with `--release`, `SIGNOFF PASS` | release-1.0: `SIGNOFF PASS` with `--release` |
| record | eco1-signoff, rows `chenab_itx-eco1` of `runs/signoff.csv` | signoff-5, rows `chenab_itx` |
| hand-off | [release-1.1.rst](runs/release-1.1.rst) | [release-1.0.rst](runs/release-1.0.rst) |

Both releases are rebuilt from one checkout. `make route` builds the 1.0
layout in `build/flow`, `make eco-route` builds 1.1 from it in
`build/eco1/flow`, and `make signoff` builds and signs off both. `make handoff`
writes the 1.1 views, and
`make handoff HANDOFF_FROM=build/flow HANDOFF_SIGNOFF_REPORT=build/signoff/chenab_itx/report.json HANDOFF_SOURCES=`
the 1.0 views. A checkout of cf2af95 still builds and signs off 1.0 alone.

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

It runs sign-off's lock, design and bench checks, its coverage check and its
mutant check as three runs side by side, and beside them one lane that runs
the model's tests, checks the committed vectors against their generator,
takes the design through synthesis and placement, runs the floorplan check,
proves the placed netlist equal to the RTL, runs sign-off's early check on the
placed DEF, runs the formal jobs and counts the register unit's covers. The
parts take 1, 1, 4 and 2 eighths of `THREADS` (8 by default). Every part runs
to its end, and any failure fails the target. From a clean `build/` it took
11 minutes on 8 threads, most of it the mutant run, whose bench compile alone
takes about 7.5 minutes. `make function` runs the three sign-off runs alone.
The ECO's difference step also needs the Z3 solver (`z3`).

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, placement and chain stitching into `build/flow/` |
| `make route` | clock tree, routing, fill, final netlist, DEF and GDS |
| `make clock-report` | insertion delay and skew at SS, TT and FF |
| `make own-checks OWN_STAGE=6_final OWN_SPEF=build/flow/6_final.spef` | SLVT share, utilization, accumulator-loop report, scan shift and four-state reset simulations |
| `make handoff` | the 1.1 hand-off views (GDS, LEF, functional Liberty at SS, TT and FF, shift Liberty at SS and FF, netlist, SPEF, stand-alone SDC) and the two report documents, checked, in `build/handoff/` |
| `make formal` | the proofs that padding never meets a data write in the input buffer, that a stuck transpose SRAM enable stays unseen, and that no lane accumulator reads the operand outside the cycle after an issue |
| `make formal-bad` | each formal job on a deliberately observable variant, which must give a counterexample |
| `make covers` | the cover counts of the register unit in `test=pipeline` |
| `make eco-route` | ECO 1 on the routed 1.0 database: start check, patched copy, synthesis, difference, patch, route, final files in `build/eco1/flow/` |
| `make eco-signoff` | the whole sign-off run of `chenab_itx-eco1` and the own checks of the ECO layout |
| `make eco-function`, `make eco-covers` | the ECO's lock, design, bench, coverage and mutant checks, and its 17 register covers |
| `make eco-start-bad`, `make eco-except-bad` | the ECO's start and exception checks on broken inputs, which must fail |
| `make signoff` | both layouts from a clean checkout to GDS, then the whole sign-off run and the own checks of each |

Every stage reruns when the content of its inputs changes, not their dates.
Keep `build/` as a link to a folder under `/var/cache` on your machine.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, formats, registers), design review, verification, integration notes |
| `rtl/` | SystemVerilog of release 1.0, one module per file |
| `eco/` | ECO 1: patches of the RTL, testbench and model, and the design description of the patched copy |
| `model/` | bit-exact Python reference model, its tests and the vector generator |
| `tb/` | top-level testbench and the SRAM's simulation model |
| `tests/` | generated vectors (`cases/`) and the own checks' benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | own checks and helpers |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of 1.0 and of ECO 1, their shared settings and the locked limits |
| `runs/` | table of runs, run records and pictures |
