# Chenab-ITX

Chenab-ITX (`chenab_itx`) is the VVC inverse-transform engine of a 4K60 media
SoC. It takes dequantized coefficient blocks from 4x4 to 64x64 on a 64-bit
valid/ready stream, applies the two-pass inverse DCT-2, DST-7 or DCT-8 of
ITU-T H.266 (clause 8.7.4) bit for bit, and sends residual blocks on a second
stream. Eight MAC lanes do the arithmetic, and eight SRAMs (`fakeram7_128x64`,
or `fakeram7_256x32` in the memory derivative) hold the transpose between the
passes. Registers are reached over AHB-Lite on
a separate fabric clock.

This tree builds three products of the 1.2 GHz speed grade from the same RTL,
the memory derivative with a bank half of its own.
Each is one flat ASAP7 macro for a core clock of 833 ps, with spare cells in
its base layers for fixes in metal alone.

| product | views | die | use |
|---|---|---|---|
| `chenab_itx_g12` (drop-in) | `chenab_itx` | 162.864 x 101.790 um, 16,578 um2 | drops into the place of the 1.06 GHz block of releases 1.0 and 1.1, with its die, pins and function. Its layout is byte for byte that of release 3.0. |
| `chenab_itx_g12_compact` (compact) | `chenab_itx_compact` | 153.792 x 96.120 um, 14,782 um2 | for a parent that places the block anew. It has the same function and the same 252 signal pins on the same edges, in the same order along each edge. Its layout is byte for byte that of release 4.0. |
| `chenab_itx_g12_m256` (memory derivative) | `chenab_itx_m256` | 153.792 x 96.120 um, 14,782 um2 | the compact's die, pins and function for a parent whose memory compiler offers 256-word macros: its transpose banks are eight `fakeram7_256x32`, and its LEF is the compact's with the macro name changed. |

![Routed layout of the compact derivative](runs/pictures/chenab_itx_g12_compact_routed.png)

The routed layout of the compact derivative in run c40-2, with the banks in
the northeast corner, the lanes west and southwest of them, coefficients
entering on the west edge and residuals leaving on the east edge.

## Targets and results

The drop-in's and compact's columns hold the figures of the release run
release-4.0 (`make signoff SIGNOFF_ARGS=--release` in a clean clone of
commit 3e24ce4) and of the own checks that it ran, which release-5.0
reproduced byte for byte. The drop-in's layout and
figures are byte for byte those of release 3.0. The memory derivative's
column holds those of the same run release-5.0, which rebuilt the layout of
its recording run c50-2 with the same figures. Paths into and out of the SRAMs, their
power and the IR drop rest on the typical-only views of `fakeram7_128x64`
and `fakeram7_256x32` and are estimates.

| target | specification | drop-in, release 4.0 | compact, release 4.0 | memory derivative, release 5.0 |
|---|---|---|---|---|
| die area, outline | drop-in: release 1.0's, 162.864 x 101.790 um; compact: at most 14,900 um2 | 162.864 x 101.790 um, 16,578 um2, LEF equal to 1.0's (release-4.0) | 153.792 x 96.120 um, 14,782 um2 (release-4.0) | the compact's outline, 153.792 x 96.120 um, 14,782 um2 (release-5.0), frozen 4 of 4 against the compact's outline file (release-5.0) |
| utilization at the floorplan, without spares | printed beside 2.2's 53.45% (drop-in) or the specification's 57.0% (compact) | 50.68% (release-4.0) | 56.96% (release-4.0) | 56.65% beside the specification's 56.6% (release-5.0) |
| standard-cell power on the workload at TT | goal at most 22.2 mW (drop-in), 18.6 mW (compact) | 18.255 mW (release-4.0) | 18.274 mW (release-4.0) | 18.335 mW, goal 18.6 mW (release-5.0) |
| whole-block power on the workload at TT | goal at most 55.5 mW (drop-in), 51.9 mW (compact) | 51.484 mW (release-4.0) | 51.503 mW (release-4.0) | 51.507 mW, goal 51.9 mW (release-5.0) |
| setup at SS, 0.63 V, 100 C (func, shift) | 833 ps, slack >= 0 | +25.7 ps, +5,615.8 ps (release-4.0) | +16.9 ps, +5,607 ps (release-4.0) | +31.1 ps, +5,580.5 ps (release-5.0) |
| hold at SS, TT and FF (func, shift) | slack >= 0 | +13.8 ps, +13.5 ps, both at FF (release-4.0) | +12.3 ps, +11.5 ps, both at FF (release-4.0) | +13.2 ps, +13.2 ps, both at FF (release-5.0) |
| function (bench, lockstep) | release 2.2's cycle for cycle | 16 of 16, 12 of 12 runs against 2.2 (release-4.0) | 16 of 16 (release-4.0), 12 of 12 runs against 2.2 (release-4.0) | 16 of 16 on its RTL, 12 of 12 runs against 2.2 (release-5.0); bank proofs `bank_m256` and `bank_enable_m256` |
| equivalence | netlist against the RTL | equiv 6 of 6, rtl 7 of 7 (release-4.0) | equiv 6 of 6, rtl 7 of 7 (release-4.0) | equiv 6 of 6, rtl 7 of 7 (release-5.0) |
| lanes | 6 to 12, planned 8 | 8 (release-4.0) | 8 (release-4.0) | 8 (release-5.0) |
| 16x16 array time | 2,048 / lanes | 256 cycles (release-4.0) | 256 cycles (release-4.0) | 256 cycles (release-5.0) |
| stalls on alternating 4x4, 32x32 DST-7, 64x64 | 0 | 0 (release-4.0) | 0 (release-4.0) | 0 (release-5.0) |
| clock (insertion, skew) | at most 350 ps and 80 ps | sign-off 250.1 ps and 30.4 ps, clock report at SS 259.4 ps and 32.5 ps (release-4.0) | sign-off 260.0 ps and 28.1 ps, clock report at SS 269.5 ps and 32.4 ps (release-4.0) | sign-off 256.0 ps and 31.2 ps, clock report at SS 263.8 ps and 32.7 ps (release-5.0) |
| static IR drop | at most 3% a rail, goal 2.48% | 1.62% (release-4.0) | 2.12% (release-4.0) | 1.72% (VSS; VDD 1.12%), every SRAM with a VDD and a VSS strap on M7 (release-5.0) |
| pins, edges and order frozen to 1.0 | release 1.0's 252 signal pins, each on its edge in its order | release 1.0's pins, frozen 4 of 4 (release-4.0) | release 1.0's edges and order, frozen 2 of 2 (release-4.0) | the compact's pins, edges and order (release-5.0) |
| spare clusters (reach) | every logic cell within 15 um along x plus y | 67 clusters, 938 cells, 13.82 um (release-4.0) | 67 clusters, 938 cells, 12.58 um (release-4.0) | 68 clusters, 952 cells, 14.66 um (release-5.0) |
| signal routing | M7 and below, M8 and M9 power | M2 to M7, routing 6 of 6, DRC 3 of 3 (release-4.0) | M7 and below, routing 6 of 6, DRC 3 of 3 (release-4.0) | M2 to M7, routing 6 of 6, DRC 3 of 3 (release-5.0) |
| coverage | 90% of lines and branches | 100% of 2,082 lines and 1,608 branches (release-4.0) | 100% of lines and branches (release-4.0) | 100% of lines and branches (release-5.0) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (release-4.0) | 28 of 30, 19 of 20 (release-4.0) | 28 of 30, 19 of 20 (release-5.0) |
| planted faults | every one caught | 18 of 18 (release-4.0) | 1 of 1, its own fault `gate_scan_closed` (release-4.0). The 17 RTL faults are judged with the drop-in | 4 of 4: `gate_scan_closed` and three bank faults (release-5.0) |
| SLVT share | at most 35% | 6.80% of 40,766 cells (release-4.0) | 6.05% (release-4.0) | 5.72% of 41,028 cells (release-5.0) |

## Status

Release 5.1 is signed off and rests on commit d81449a. It is release 5.0's
three products, byte for byte, with the interface documents corrected. In a
clean clone of that commit beside the project's lock, `make signoff
SIGNOFF_ARGS=--release` (run release-5.1, 241 min on 8 threads) built the
three layouts and signed them off one after the other, each with the release
bars and the lock compared:

| product | sign-off | own checks and hand-off |
|---|---|---|
| drop-in `chenab_itx_g12` | `SIGNOFF PASS`, 31 passed, goals 9 of 9, faults 18 of 18, record 20 of 20 (101 min, at most 32.6 GiB in use) | all passed; final DEF, netlist and GDS equal to release 3.0's (`make release-compare`); lockstep with release 2.2 on 12 of 12 runs; views equal to release 3.0's but for the SRAM derate line of the SDC files, LEF equal to 1.0's |
| compact `chenab_itx_g12_compact` | `SIGNOFF PASS`, 31 passed, goals 8 of 8, faults 1 of 1, record 20 of 20 (50 min, at most 13.8 GiB in use) | all passed; final DEF, netlist and GDS equal to release 4.0's (`make release-compare`); views equal to release 4.0's but for the SRAM derate line of the SDC files |
| memory `chenab_itx_g12_m256` | `SIGNOFF PASS`, 31 passed, goals 9 of 9, faults 4 of 4, record 20 of 20 (71 min, at most 16.9 GiB in use) | all passed; lockstep with release 2.2 on 12 of 12 runs on its RTL; views equal to release 5.0's, named `chenab_itx_m256`, LEF equal to the compact's of release 4.0 with the name changed |

`make handoff-product`, `make handoff-check-bad-product` and `make
own-checks-bad` ran for each product in the same clone and saw every broken
input fail ([Release 5.1](runs/release-5.1.rst)). Release 5.0 (commit
46dfa3e, run release-5.0) is described in [Release 5.0](runs/release-5.0.rst). The memory derivative's
first layout, run c50-1, kept the bank row of the specification against a
centred alternative (run c50-alt), and run c50-2 recorded its figures; its
frozen check needed a start with cells, which `make frozen-start` writes
(run c50-3) ([c50: first layouts of the memory derivative](runs/c50.rst)).
The formal jobs `bank_m256` and `bank_enable_m256` prove its bank half equal
to release 4.0's at every written row read and its one surviving mutant
unseen. CI (`.ci/run` from a clean clone with an empty home folder) passed
at commit c203795 in 14 min 58 s (run ci-50), the landing that added the
memory derivative, at release 5.0's record commit 79c80d3 in 14 min 34 s
(run ci-51), and at release 5.1's record commit 207589c in 15 min 16 s (run
ci-52). Release 4.0 is described in [Release 4.0](runs/release-4.0.rst),
and releases 1.0 to 3.0 in [Release history](runs/history.rst).

These remain open:

- The compact derivative's setup margin is +16.9 ps (release-5.0, from
  `coef_valid` to `u_coef_in.in_data[42]`) against the drop-in's +25.7 ps and
  the memory derivative's +31.1 ps.
- The memory derivative has no spare cluster on `clk_fabric` (release-5.0):
  no cluster's eight nearest registers are on that clock, so a metal fix
  among the AHB-Lite slave's registers has spare gates but no spare flop on
  its clock. In the build of its fault `gate_scan_closed` the fabric cluster
  took `clk_core` by its vote.
- The memory derivative's frozen check starts from the compact's outline
  file with its eight SRAMs added (`make frozen-start`), since sign-off's
  frozen check stops on a start without cells. The ports, pins, pin order
  and outline it keeps are the outline file's, line for line.
- The bank proofs of the memory derivative compare only rows that a quad
  write has written, assume that a half is never read and written in one
  cycle (the bank's assertion checks it in simulation only), and
  `bank_enable_m256` holds `scan_en` low. The track counts of its bank
  channels are computed from the nets, not read from the router.
- The compact derivative's static IR drop is 2.12% on VDD and 1.74% on VSS
  (release-4.0), worst at the SRAM `g_bank[1].g_macro[1]`, against 1.62% in
  the drop-in (release-4.0). It meets the goal of 2.48%. Analysis run
  c50-drop traced it to the phase of the M8 straps against the lower SRAM
  row, which the smaller core moved by 5.664 um: with M8 in the drop-in's
  phase the same layout read 1.60% ([c50](runs/c50.rst)). The compact's
  layout stays as released, so the drop stays.
- The floorplan check compares the derivative's rows with its outline file
  after cutting them at the layout's own macros, so a moved macro is caught
  only by the macro checks.
- The spare grid has 67 clusters where the plan expected about 58, because a
  10 by 6 grid left cells 15.2 to 15.3 um away beside the tap columns.
- Power. Sizing for power after routing was not tried in either product (the
  derivative did not need it for its goals), and the ranking of run record-30
  still finds 115 register groups whose gating would pay, 0.754 mW together.
- Clock gating, tested in part. The register unit's gates leave reset a cycle
  after `rst_core_n`, which is exact only while nothing loads them in the
  first core cycle after a reset (an assertion in the twelve runs, no proof,
  and no run makes such an access). The bank-enable proof leaves the gates
  open. Of the two mutants that the gates brought, the inverted clock at
  output-buffer entry 10's gate is now proved unobservable by the formal job
  `resid_entry_write`, in functional mode only (`scan_en` low). The other,
  `scan_en` stuck at 1 at the AHB-Lite slave's read-data gate, is a listed
  miss, because no bench reads `ahb_hrdata` outside a data phase. The
  gate-left-closed-in-shift fault needs a placement to be judged.
- Estimates. The paths into and out of the SRAMs, power and IR drop rest on
  the typical-only view of `fakeram7_128x64`, with 2.83 mW for each macro.
- Proof gaps. Sign-off's rtl check leaves part of the lanes' sum bits to
  random cycles. In g21-2 that was 797 of 20,499 points, and release-3.0
  proved 5,861 of 6,667 register next states and left the rest to 64 random
  runs of 20,000 cycles.
  The transpose SRAM enable proof assumes the bank's read/write exclusion,
  which is checked in simulation only, and holds `scan_en` low. The bridge
  response mutant is unobservable by reasoning and a directed sweep only.
- Known weaknesses (Chenab-ITX verification, section Known weaknesses). The
  register meetings are lined up by assertions in the RTL only, the pipelined
  master and second slave are the testbench's own models, the scan ports are
  not driven by the testbench, core resets shorter than the minimum are not
  run, one drain case has not been seen to fail, the medium review findings
  R3, R4, R7 and R8 are not planted as faults, and a few ERR_BLOCK meetings
  (a BLOCK wrap, a read in the cycle of a capture) are not run.
- Spare checks. The spare report and the floorplan check compare the layout
  with the cluster list that the spare stage writes, so a cluster that is
  listed where it was wrongly placed would pass. The largest distance from a
  logic cell to a cluster in release 2.1 is measured in a straight line
  (12.4 um). Along right angles it is 17.4 um, 13.82 um in release 3.0 and
  12.58 um in the derivative (release-4.0). A clock vote of four against four goes
  to `clk_core`, as in the spare stage, which breaks it by the clock's name
  and not by distance. Global
  placement votes again and moves a cluster with a close vote, but detailed
  placement, the clock tree and repair move registers after that vote, and
  only the spare report on the routed layout checks the result. After a metal
  change the spare report takes the change list and judges the spares that it
  names against it.
- ECO stage. The route session sets aside every fault that involves a branch
  net, because the held wire still lands on pins that it takes off the net,
  so real faults of a branch show only in the whole-block check that follows.
  Release 2.2's first route left one there, which a change to the OAI22
  removed. `_07745_` was routed whole by name (`ECO_WHOLE_eco2` in
  `flow/eco.mk` at commit c44df4b). A released pin whose own metal carries the
  kept wire stops the prune step, several gained pins of one net share one
  branch target, and a net with a port takes no branch. The stage's own SPEF
  reads wires back from DEF and gives up to 5 ps more clock insertion than the
  final stage's. Sign-off extracts on its own. The change lists name synthesis
  nets and cells (such as `_07745_`), which hold for the layout of 2.1 only.
  The spare report's change-list cases (a dropped tie, an input on another
  net, no list, a flop load on a scan net) judged the drill's ECO of 2.1 and
  are not run on the tree, which holds no change list of its own layout.
- Equivalence of release 2.2. The project's own equivalence run on the ECO
  netlist (`make eco2-equivalence` at commit c44df4b) ends undecided, because
  the checker pairs no register of the patched RTL with the three spare flops.
  Sign-off's equiv and rtl checks prove that netlist. In the testbench, a
  per-block event and a drain event in adjacent cycles would set BLOCK_DONE
  once, so such a double event is seen only when it falls after the clear,
  and the landing cycles of the draining CTRL sweep are derived from the
  measured bridge latency.
- Hand-off. The shift views are written with `scan_en` free. The top-level
  arc check covers one input and one output of each interface at SS and FF,
  and not TT or the shift views. The delivered SDC counts each clock from one
  register, which may lie 1 ps or 0.1% of the period from the mean clock
  arrival, whichever is larger. In the derivative's scratch hand-off the
  `clk_fabric` register lies 1.14 ps from it.

## Releases

| release | commit | content | sign-off run |
|---|---|---|---|
| 1.0 | cf2af95 | the block at 943 ps | release-1.0 |
| 1.1 | a831646 | 1.0 with ERR_BLOCK and ID version 2, as a metal-only ECO | release-1.1 |
| 2.0 | 2ef01d2 | the 1.2 GHz grade: 1.1's function at 833 ps on 1.0's die and pins | release-2.0 |
| 2.1 | b9e5643 | 2.0 with 48 spare clusters and a metal-only ECO stage | release-2.1 |
| 2.2 | c44df4b | 2.1 with DONE_ON_IDLE and ID version 3, as a metal-only ECO | release-2.2 |
| 3.0 | 5ec9fbb | a new layout of the grade with 71 register clock gates and 67 spare clusters | release-3.0 |
| 4.0 | 3e24ce4 | the drop-in grade of 3.0, byte for byte, and the compact derivative `chenab_itx_g12_compact`, from one tree | release-4.0 |
| 5.0 | 46dfa3e | the drop-in grade and the compact derivative of 4.0, byte for byte, and the memory derivative `chenab_itx_g12_m256` on eight `fakeram7_256x32` | release-5.0 |
| 5.1 | d81449a | the three products of 5.0, byte for byte, with the interface documents corrected | release-5.1 |

To rebuild a release, clone its commit, link `build/` to a folder under
`/var/cache`, and run `make signoff` and then `make handoff` there with 8
threads. The layout repeats byte for byte at a fixed thread count. Releases
2.1 and 2.2 both come from commit c44df4b. What each release was, its
sign-off and its key figures, with the targets table of releases 3.0 and
2.2, are in the run record [Release history](runs/history.rst).

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the step that
each one runs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
Python 3 with its standard library runs the model and the own checks.

The make variable `PRODUCT` picks the product of every layout target, own
check, sign-off run and hand-off: `PRODUCT=chenab_itx_g12` (the default) or
`PRODUCT=chenab_itx_g12_compact` or `PRODUCT=chenab_itx_g12_m256`. The
drop-in builds in `build/flow`, the compact derivative in
`build/compact/flow`, and both start from the same netlist in `build/synth`.
The memory derivative takes its RTL from `design_m256.json` and builds its
own netlist in `build/m256/synth` and its layout in `build/m256/flow`.

The test command, which CI runs, is:

```sh
make test
```

It runs sign-off's lock, design and bench checks, its coverage check and its
mutant check on the tree, as three runs side by side. Beside them one lane
runs the model's tests, checks the committed vectors against their
generator, runs the lockstep comparison with release 2.2 on every testbench
run, and synthesizes the tree. It then builds the floorplans of the drop-in
and the compact derivative and compares their DEFs with those of releases
3.0 and 4.0, synthesizes and places the memory derivative, runs its
floorplan check, proves its placed netlist equal to its RTL, and runs
sign-off's early check on its placed DEF. The lane ends with the six formal
jobs, the memory derivative's two among them, and the cover counts of
the register unit. The function runs stay on the tree's configuration: the
memory derivative's bench, gate runs, coverage, mutants and faults run in
`make signoff`. The parts take 1, 1, 4 and 2
eighths of `THREADS` (8 by default). Every part runs to its end, and any
failure fails the target. From a clean clone with an empty home folder it
took 14 min 58 s on 8 threads at commit c203795 (run ci-50), the first
landing with the memory derivative, with hand-off runs of 4 threads beside
it; before the derivative it took 14 min 0 s with nothing beside it (run
ci-40). `make function` runs the three sign-off runs alone.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, spare clusters, placement and chain stitching of `PRODUCT` |
| `make route` | clock tree, routing, fill, final netlist, DEF and GDS of `PRODUCT` |
| `make check-floorplan` | the floorplan and placement against the product's outline file, each signal pin's edge and order against release 1.0's, macros, scan chains and spare clusters, with the utilization at the floorplan printed beside the product's reference figure (release 2.2's 53.45% for the drop-in, the specification's 57.0% for the compact derivative and 56.6% for the memory derivative); for the memory derivative also its bank row, one fence a channel and a VDD and a VSS M7 strap over each SRAM |
| `make release-compare` | the final DEF, netlist and GDS of the drop-in against the SHA-256 of release 3.0's files in `flow/release_3.0_layout.sha256`, and of the compact derivative against release 4.0's in `flow/release_4.0_compact_layout.sha256` (`RELEASE_FILES=2_1_floorplan.def` compares the floorplan alone) |
| `make frozen-start PRODUCT=chenab_itx_g12_m256` | the start of the memory derivative's frozen check: the compact's outline file line for line, with the eight SRAMs of the floorplan added, since sign-off's frozen check stops on a start that holds no cell (`make signoff` makes it before the run) |
| `make compact-outline` | the compact derivative's outline and pins in `flow/compact_outline.def`, from release 1.0's pins and `flow/settings_compact.tcl`, and the pin table of the integration notes |
| `make clock-report` | insertion delay and skew at SS, TT and FF |
| `make own-checks OWN_STAGE=6_final OWN_SPEF=build/flow/6_final.spef` | SLVT share, utilization, spare report, accumulator-loop report, hold at FF from `scan_in[0]`, scan shift and four-state reset simulations (for the compact derivative the SPEF is `build/compact/flow/6_final.spef`) |
| `make own-checks-bad` | each own check on bad inputs, where it must fail, among them swapped pins, a mixed product, a moved array centre and changed bytes of the drop-in's files |
| `make path-classes` | the worst setup path of each pipeline class, clock-gate enables and port group at SS (`CLASS_STAGE=place` for the placement), failing where an input port reaches a clock gate's enable |
| `make power-breakdown POWER_RUN=build/signoff/NAME` | power of a sign-off run by unit and class, checked against its `report.json`, the register groups' loads on the workload in the simulator, the clock-gating efficiency and the ranking of register groups for gating, in `build/power/NAME/breakdown.inc` (`POWER_OUT` moves it) |
| `make power-breakdown-bad POWER_RUN=...` | the power breakdown on a missing activity file, a cut-off instance table, an unparsed line and a report whose sum differs, where it must fail |
| `make spare-picture`, `make spare-table SPARE_RUN=...` | the picture of the spare clusters, and their table in `doc/spare_clusters.inc` |
| `make record-pictures` | the placed, congestion, routed and spare pictures of `PRODUCT` in `runs/pictures/`, named after the product |
| `make eco ECO_NAME=NAME` | the metal-only ECO stage with the change list `eco/NAME.eco` on the routed layout, into `build/eco/NAME/` (the tree holds no change list of the current layout) |
| `make eco-signoff ECO_NAME=NAME`, `make eco-compare-bad ECO_NAME=NAME` | the change's sign-off of `signoff/chenab_itx_g12_NAME.toml` against its start, and the DEF comparison on broken results (a moved cell, a changed unlisted wire, a lost kept shape, a released pin still touched, a branch cut off), which must fail |
| `make eco-own-checks ECO_NAME=NAME` | the own checks on the outputs of an ECO in `build/eco/NAME/`, with the spare report against its change list |
| `make formal` | six proofs: the memory derivative's bank half returns release 4.0's row reads and writes each quad into exactly two macros (`bank_m256`), a stuck SRAM enable in it stays unseen (`bank_enable_m256`), padding never meets a data write in the input buffer (`pad_write`), a stuck transpose SRAM enable stays unseen (`bank_enable`), no lane accumulator reads the operand outside the cycle after `issue_valid` (`lane_operand`), and no output-buffer entry is written in a cycle that pops it (`resid_entry_write`) |
| `make formal-bad` | the bank, bridge, lane and output-buffer jobs each on a deliberately observable variant, and the memory derivative's two jobs on the map without the skew and the enable stuck at 0, which must give a counterexample |
| `make covers` | the cover counts of the register unit in `test=pipeline` |
| `make lockstep`, `make lockstep-bad` | the current RTL and release 2.2 side by side on every testbench run, compared at every port, and the same with a planted fault that must be found. `make lockstep-src-check` compares the committed copy of release 2.2 with its commit |
| `make signoff` | the three layouts from a clean checkout to GDS, then each product's sign-off run, one after the other and each timed with its peak memory, and its own checks. The drop-in and the compact derivative also run `release-compare`, and the drop-in and the memory derivative the lockstep runs on their RTL. `SIGNOFF_ARGS=--release` passes the release bars |
| `make handoff` | the views of the three products, checked: the drop-in's as `chenab_itx` in `build/handoff/`, the compact derivative's as `chenab_itx_compact` in `build/compact/handoff/`, the memory derivative's as `chenab_itx_m256` in `build/m256/handoff/` with its LEF held equal to the compact's with the name changed (GDS, LEF, functional Liberty at SS, TT and FF, shift Liberty at SS and FF, netlist, SPEF, stand-alone SDC and the two report documents) |
| `make handoff-check-bad` | the view checks of the three products on broken inputs, where each must fail |

Two sign-off runs do not fit in the machine's memory side by side, so `make
signoff` runs them one after the other. Every stage reruns when the content
of its inputs changes, not their dates. Keep `build/` as a link to a folder
under `/var/cache` on your machine.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, formats, registers), design review, verification, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/m256/` holds the memory derivative's bank half and SRAM wrapper |
| `model/` | bit-exact Python reference model, its tests and the vector generator |
| `tb/` | top-level testbench and the SRAM's simulation model |
| `tests/` | generated vectors (`cases/`), the formal jobs, the planted faults, the lockstep copy of release 2.2, the own checks' benches and the `fakeram7_256x32` simulation model (`tests/models/`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, the common settings `settings.tcl`, the compact derivative's `settings_compact.tcl` and the memory derivative's `settings_m256.tcl` (read after the compact's), the outline files (`release_1.0_outline.def`, `compact_outline.def`, which both derivatives use), and the SHA-256 of release 3.0's and release 4.0's compact layouts |
| `scripts/` | own checks and the scripts that the flow and the hand-off call |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of the three products (`chenab_itx_g12.toml`, `chenab_itx_g12_compact.toml`, `chenab_itx_g12_m256.toml`), their common settings, and the locked limits of each |
| `runs/` | table of runs, run records, the release history and pictures |
