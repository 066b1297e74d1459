# Chenab-ITX

Chenab-ITX (`chenab_itx`) is the VVC inverse-transform engine of a 4K60 media
SoC. It takes dequantized coefficient blocks from 4x4 to 64x64 on a 64-bit
valid/ready stream, applies the two-pass inverse DCT-2, DST-7 or DCT-8 of
ITU-T H.266 (clause 8.7.4) bit for bit, and sends residual blocks on a second
stream. Eight MAC lanes do the arithmetic, and eight `fakeram7_128x64` SRAMs
hold the transpose between the passes. Registers are reached over AHB-Lite on
a separate fabric clock. This tree builds the 1.2 GHz speed grade
`chenab_itx_g12`: one flat ASAP7 macro for a core clock of 833 ps, with the
die, pins and function of the 1.06 GHz block of releases 1.0 and 1.1, so that
it drops into that block's place, and with spare cells in its base layers for
fixes in metal alone.

![Routed layout](runs/pictures/chenab_itx_g12_routed.png)

The routed layout of release 3.0 (run spares-revote, which the release run release-3.0 rebuilt byte for byte): banks in the northeast
corner, the lanes west and southwest of them, coefficients entering on the
west edge and residuals leaving on the east edge. The vertical bars are the
M8 and M9 supply straps.

## Targets and results

Release 3.0 is a new layout of the grade with register clock gating. On the
workload at TT its standard cells draw 18.26 mW against 24.74 mW in the folded
baseline g30-base (26.2% less, goal at most 22.2 mW), and the whole block
51.48 mW against 57.97 mW (goal at most 55.5 mW), with the function of release
2.2 cycle for cycle and the outline and pins of 1.0. Release 2.2 is folded
into the tree: `rtl/itx_regs.sv` holds DONE_ON_IDLE and ID version 3 as
ordinary logic, and the testbench equals the locked one. 71 clock gates now
stop the clock of register groups that hold, chosen from the ranking of the
record [g30-power.rst](runs/g30-power.rst), the spare grid is denser (67
clusters, their clocks voted again on the global placement), and the scan
chains keep each gated clock's flops together. The 3.0 figures below come
from the release run release-3.0 (`make signoff SIGNOFF_ARGS=--release` in a
clean clone of commit 5ec9fbb, [release-3.0.rst](runs/release-3.0.rst)).

Release 2.2 added DONE_ON_IDLE, a mode bit in CTRL that raises the BLOCK_DONE
interrupt when the block drains instead of after every block, and ID version
3. It was made in metal only on the routed layout of release 2.1 with 13 spare
cells of the register unit. Its figures below come from the sign-off runs
eco2-1 and eco2-2 of the configuration `chenab_itx_g12-eco2` and the own
checks on the ECO's layout, release 2.1's from its run g21-2 of
`chenab_itx_g12` on the layout g21-route-1, which the release run
release-2.1 rebuilt byte for byte and signed off again.

![DONE_ON_IDLE at the register unit](runs/pictures/chenab_itx_eco2_wires.png)

The change of release 2.2 at the register unit (`make eco2-picture` at commit c44df4b): used
spare cells in green, kept wires in blue, added wires in red.

![Spare clusters](runs/pictures/chenab_itx_g12_spares.png)

The 67 spare clusters of release 3.0 (run spares-revote, whose layout the release run rebuilt byte for byte; `make spare-picture`)
over the routed logic: `clk_core` in red, `clk_fabric` in green, the SRAMs in
blue.

| target | specification | 3.0 (release-3.0) | 2.2 (eco2-1, g21-2) |
|---|---|---|---|
| standard-cell power on the workload at TT | at most 22.2 mW from 3.0 (goal) | 18.26 mW | 24.72 mW (g30-base: 24.74 mW) |
| power of the whole block on the workload at TT | at most 55.5 mW from 3.0 (goal) | 51.48 mW (estimate, typical-only SRAM view) | 57.95 mW |
| core clock at SS, 0.63 V, 100 C | 833 ps (1.06 GHz block: 943 ps), setup slack >= 0 | +25.7 ps (func), +5,615.8 ps (shift) | +22.9 ps (func), +5,602 ps (shift) |
| hold at SS, TT and FF | slack >= 0 | +13.8 ps (func), +13.5 ps (shift), both at FF | +12.9 ps (func), +12.3 ps (shift), both at FF |
| function | 2.2's cycle for cycle | bench 16 of 16, lockstep with 2.2 on 12 of 12 runs | bench 12 of 12 runs |
| equivalence | netlist against the RTL | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6, rtl 7 of 7 |
| lanes | 6 to 12, planned 8 | 8 | 8 |
| 16x16 array time | 2,048 / lanes | 256 cycles | 256 cycles |
| stalls on alternating 4x4, 32x32 DST-7, 64x64 | 0 | 0 | 0 |
| clock check (insertion, skew, slew) | at most 350 ps and 80 ps | 250.1 ps, 30.4 ps (sign-off); own report at SS 259.4 ps, 32.5 ps | 220.5 ps, 24.3 ps at SS (sign-off) |
| static IR drop | at most 3% a rail, 2.48% for the grade | 1.62% | 1.66% |
| outline and pins | those of 1.0: 162.864 x 101.790 um | kept (frozen check 4 of 4) | kept |
| utilization in the frozen outline | reported beside 2.2's | 50.68% without spares at the floorplan (floorplan check) | 53.45% without spares |
| spare clusters | every logic cell within 15 um along x plus y from 3.0 | 67 clusters, 938 cells, 13.82 um along x plus y | 48 clusters, 672 cells, 17.4 um along x plus y |
| signal routing | M7 and below, M8 and M9 power | routing 6 of 6, DRC 3 of 3 | M2 to M7, 0 violations |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 29 of 30, 18 of 20 |
| planted faults | every one caught | 18 of 18 | 9 of 9, 6 of 6 |

Run records and the table of every run are in [runs/](runs/). Release 3.0
is recorded in [release-3.0.rst](runs/release-3.0.rst), its baseline in
[g30-base.rst](runs/g30-base.rst), the power breakdown that chose its gates
in [g30-power.rst](runs/g30-power.rst), the gates in
[g30-gating.rst](runs/g30-gating.rst), the spares in
[g30-spares.rst](runs/g30-spares.rst) and its first layout in
[g30-1.rst](runs/g30-1.rst). Release 2.2
is recorded in [eco2.rst](runs/eco2.rst) and its rehearsal on a long net in
[eco-rehearsal.rst](runs/eco-rehearsal.rst). The spare
clusters are recorded in [g21-spares.rst](runs/g21-spares.rst), the drill of
the metal-only ECO stage in [eco-drill.rst](runs/eco-drill.rst), and the
sign-off runs at the end of [signoff.rst](runs/signoff.rst). The grade's trial
and the reason its RTL is that of 1.1 are in
[g12-trial.rst](runs/g12-trial.rst), and its power grid in
[g12-grid.rst](runs/g12-grid.rst). The records of 1.0 and 1.1 (synth-1,
place-1, route-1, eco-1, release-1.0, release-1.1) describe those releases.
Paths into and out of the SRAMs, their power and the IR drop rest on the
typical-only view of `fakeram7_128x64` and are estimates.

## Status

Release 3.0 is signed off and rests on commit 5ec9fbb. In a clean clone of
that commit, `make signoff SIGNOFF_ARGS=--release` (run release-3.0) gave
`SIGNOFF PASS` with the release bars: 31 checks passed, the lock compared,
goals 9 of 9 (standard cells 18.255 mW, whole block 51.484 mW, IR drop
1.62%), faults 18 of 18, record 20 of 20 against the figures of run
record-30, nothing pending. Every own check passed, the lockstep run against
release 2.2 on 12 of 12 testbench runs among them. `make handoff` wrote and
checked the views, whose LEF equals the 1.0 LEF byte for byte, and `make
handoff-check-bad` saw all 36 broken inputs fail
([release-3.0.rst](runs/release-3.0.rst)). The folded tree through the
unchanged 2.1 flow gave the baseline g30-base (24.74 mW of standard cells,
[g30-base.rst](runs/g30-base.rst)), and the first gated layout, run g30-1,
failed the spare report on one cluster's clock vote
([g30-1.rst](runs/g30-1.rst)), which the second vote on the global placement
removed. CI (`.ci/run` from a clean clone with an empty home folder) passed
at commit 9b94dae in 15 min 52 s and at commit 8497917 in 16 min 50 s.

Release 2.2 is signed off and rests on commit c44df4b. In a clean checkout of
that commit, `make signoff SIGNOFF_ARGS=--release` (run release-2.2) rebuilt
the layout of release 2.1 and the ECO of release 2.2 byte for byte equal to
those recorded, and signed off both configurations with the release bars:
`chenab_itx_g12` gave `SIGNOFF PASS` with 31 passed (9 of 9 faults, record 19
of 19) and `chenab_itx_g12-eco2` gave `SIGNOFF PASS` with 31 passed (frozen 11
of 11, 0 cells changed, 25 of 25 nets, 6 of 6 faults, record 19 of 19). The
own checks of both layouts passed. `make eco2-handoff` wrote and checked the
ECO's views, whose LEF equals the 1.0 LEF byte for byte, and `make
handoff-check-bad` saw 35 of 36 broken inputs fail at the release commit and
all 36 with the planting script of commit 4564683
([release-2.2.rst](runs/release-2.2.rst)). The rehearsal on a long net,
rehearsal-1, gave `SIGNOFF PASS` under `chenab_itx_g12-rehearsal` and is not
released.

Release 2.1 is signed off and rests on commit b9e5643. In a clean checkout of
that commit, `make signoff SIGNOFF_ARGS=--release` (run release-2.1) rebuilt
the layout byte for byte equal to g21-route-1 and gave `SIGNOFF PASS` with the
release bars (31 passed, the lock compared, 9 of 9 faults, record 19 of 19,
nothing pending), and every own check passed: floorplan check with the spare
clusters, clock report, SLVT share, utilization, spare report,
accumulator-loop report, hold at FF from `scan_in[0]`, scan shift through all
nine chains with the 96 spare flops in them, and four-state reset of RTL and
netlist. `make handoff` then wrote and checked the views, whose LEF equals the
1.0 LEF byte for byte, and `make handoff-check-bad` saw all 36 broken inputs
fail as they must ([release-2.1.rst](runs/release-2.1.rst)). The drill of the metal-only ECO stage
is judged by the configuration `chenab_itx_g12-drill` in run drill-1
([eco-drill.rst](runs/eco-drill.rst)) and is not released. Release 2.0 is
signed off and rests on commit 2ef01d2 (run release-2.0).

These remain open:

- Release 3.0's spare grid has 67 clusters where the plan expected about
  58, because a 10 by 6 grid left cells 15.2 to 15.3 um away beside the tap
  columns.
- Release 3.0's power. Sizing for power after routing, the plan's last
  measure, was not tried, and the ranking of run record-30 still finds 115
  register groups whose gating would pay, 0.754 mW together.
- Release 3.0's gating, tested in part: the register unit's gates leave
  reset a cycle after `rst_core_n`, which is exact only while nothing loads
  them in the first core cycle after a reset (an assertion in the twelve
  runs, no proof, and no run makes such an access). The bank-enable proof
  leaves the new gates open. Two new mutants survive by reasoning (see
  [verification](doc/verification.rst)), and the gate-left-closed-in-shift
  fault needs a placement to be judged.
- Estimates. The paths into and out of the SRAMs, power and IR drop rest on
  the typical-only view of `fakeram7_128x64`, with 2.83 mW for each macro.
- Proof gaps. Sign-off's rtl check leaves part of the lanes' sum bits to
  20,000 random cycles (797 of 20,499 points in g21-2). The transpose SRAM
  enable proof assumes the bank's read/write exclusion, which is checked in
  simulation only, and holds `scan_en` low. The bridge response mutant is
  unobservable by reasoning and a directed sweep only.
- Known weaknesses ([verification](doc/verification.rst), section Known
  weaknesses). The register meetings are lined up by assertions in the RTL
  only, the pipelined master and second slave are the testbench's own
  models, the scan ports are not driven by the testbench, core resets
  shorter than the minimum are not run, one drain case has not been seen to
  fail, the medium review findings R3, R4, R7 and R8 are not planted as
  faults, and a few ERR_BLOCK meetings (a BLOCK wrap, a read in the cycle of a
  capture) are not run.
- Spare checks. The spare report and the floorplan check compare the layout
  with the cluster list that the spare stage writes, so a cluster that is
  listed where it was wrongly placed would pass. The largest distance from a
  logic cell to a cluster in release 2.1 is measured in a straight line
  (12.4 um); along right angles it is 17.4 um, and 13.82 um in release 3.0. A clock vote of four against four goes to
  `clk_core`, as in the spare stage, which breaks it by the clock's name and
  not by distance. Global placement votes again and moves a cluster with a
  close vote, but detailed placement, the clock tree and repair move
  registers after that vote, and only the spare report on the routed layout
  checks the result. After a metal change the
  spare report takes the change list and judges the spares that it names
  against it.
- ECO stage. The route session sets aside every fault that involves a
  branch net, because the held wire still lands on pins that it takes off the
  net, so real faults of a branch show only in the whole-block check that
  follows. Release 2.2's first route left one there, which a change to the
  OAI22 removed. `_07745_` was routed whole by name (`ECO_WHOLE_eco2` in
  `flow/eco.mk` at commit c44df4b). A released pin whose own metal carries the kept wire stops
  the prune step, several gained pins of one net share one branch target, and
  a net with a port takes no branch. The stage's own SPEF reads wires back
  from DEF and gives up to 5 ps more clock insertion than the final stage's;
  sign-off extracts on its own. The change lists name synthesis nets and
  cells (such as `_07745_`), which hold for the layout of 2.1 only.
  The spare report's change-list cases (a dropped tie, an input on another
  net, no list, a flop load on a scan net) judged the drill's ECO of 2.1 and
  are not run on the tree, which holds no change list of its own layout.
- Equivalence of release 2.2. The project's own equivalence run on the ECO
  netlist (`make eco2-equivalence` at commit c44df4b) ends undecided, because the checker pairs
  no register of the patched RTL with the three spare flops. Sign-off's equiv
  and rtl checks prove that netlist. In the testbench, a per-block event and
  a drain event in adjacent cycles would set BLOCK_DONE once, so such a double
  event is seen only when it falls after the clear, and the landing cycles of
  the draining CTRL sweep are derived from the measured bridge latency.
- Hand-off. The shift views are written with `scan_en` free. The top-level arc
  check covers one input and one output of each interface at SS and FF, and
  not TT or the shift views.

## Releases

| item | 3.0 | 2.2 | 2.1 | 2.0 | 1.1 | 1.0 |
|---|---|---|---|---|---|---|
| commit | 5ec9fbb | c44df4b | b9e5643 | 2ef01d2 | a831646 | cf2af95 |
| content | a new layout of the grade with 2.2's function, 71 register clock gates (standard cells 18.26 mW against 24.74 mW) and 67 spare clusters | 2.1 with DONE_ON_IDLE and ID version 3, as a metal-only ECO on the routed 2.1 layout with 13 spare cells | 2.0 with 48 spare clusters in the base layers and a metal-only ECO stage | the 1.2 GHz grade `chenab_itx_g12`: 1.1's function at 833 ps on 1.0's die and pins | 1.0 with ERR_BLOCK at 0x024 and ID version 2, as ECO 1 on the routed 1.0 layout | the block at 943 ps |
| sign-off | release-3.0: `make signoff` with `--release`, `SIGNOFF PASS` | release-2.2: `make signoff` with `--release`, both configurations `SIGNOFF PASS` | release-2.1: `make signoff` with `--release`, `SIGNOFF PASS` | release-2.0: `make signoff` with `--release`, `SIGNOFF PASS` | release-1.1: `chenab_itx-eco1` with `--release`, `SIGNOFF PASS` | release-1.0: `SIGNOFF PASS` with `--release` |
| record | record-30, rows `chenab_itx_g12` of `runs/signoff.csv` | eco2-2, rows `chenab_itx_g12-eco2` | g21-2, rows `chenab_itx_g12` of `runs/signoff.csv` at commit b9e5643 | g12-2, the same rows before g21-2 | eco1-signoff, rows `chenab_itx-eco1` | signoff-5, rows `chenab_itx` |
| hand-off | [release-3.0.rst](runs/release-3.0.rst) | [release-2.2.rst](runs/release-2.2.rst) | [release-2.1.rst](runs/release-2.1.rst) | [release-2.0.rst](runs/release-2.0.rst) | [release-1.1.rst](runs/release-1.1.rst) | [release-1.0.rst](runs/release-1.0.rst) |

Releases 2.1 and 2.2 are both rebuilt from commit c44df4b: `make signoff`
there builds the layout of 2.1, applies the ECO of 2.2 to it (`make eco2`),
and signs off both configurations side by side, and `make handoff` and `make
eco2-handoff` write their views. Later commits hold the folded RTL of 2.2 and
no longer have the change lists or configurations of 2.1's database. Release
3.0 is rebuilt from commit 5ec9fbb. Each release is rebuilt from its own commit, in a clean checkout of that
commit with `build/` as a link under `/var/cache`: `make signoff` there builds
the layout, signs it off and runs the own checks (at a831646 it builds 1.0,
then ECO 1 on it), and `make handoff` writes the views. Release 2.0 is rebuilt
so from commit 2ef01d2, which has no spare cells. The layout repeats byte for
byte at a fixed thread count (8 for every recorded run). The lock check of an
older commit compares the project with the locked files of its own time, so
it fails against a lock folder that has moved on (the bench of 1.1 is now
locked); the rest of its run does not depend on it.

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

It runs sign-off's lock, design and bench checks, its coverage check and
its mutant check on the tree, as three runs side by side. Beside them one lane runs the model's tests, checks the
committed vectors against their generator, runs the lockstep comparison with
release 2.2 on every testbench run, takes the tree through synthesis
and placement, runs the floorplan check, proves the placed netlist equal to
the RTL, runs sign-off's early check on the placed DEF, runs the formal jobs
and counts the register unit's covers. The parts take 1, 1, 4 and 2 eighths
of `THREADS` (8 by default). Every part runs to its end, and any failure fails
the target. From a clean clone with an empty home folder it took 15 minutes
52 seconds on 8 threads at commit 9b94dae, with a sign-off run on the same
machine, most of it the mutant run. `make function` runs the three sign-off runs alone.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, spare clusters, placement and chain stitching into `build/flow/` |
| `make route` | clock tree, routing, fill, final netlist, DEF and GDS |
| `make clock-report` | insertion delay and skew at SS, TT and FF |
| `make own-checks OWN_STAGE=6_final OWN_SPEF=build/flow/6_final.spef` | SLVT share, utilization, spare report, accumulator-loop report, hold at FF from `scan_in[0]`, scan shift and four-state reset simulations |
| `make own-checks-bad` | each own check on bad inputs, where it must fail |
| `make power-breakdown POWER_RUN=build/signoff/NAME` | power of a sign-off run by unit and class, checked against its `report.json`, the register groups' loads on the workload in the simulator, the clock-gating efficiency and the ranking of register groups for gating, in `build/power/NAME/breakdown.inc` (`POWER_OUT` moves it) |
| `make power-breakdown-bad POWER_RUN=...` | the power breakdown on a missing activity file, a cut-off instance table, an unparsed line and a report whose sum differs, where it must fail |
| `make spare-picture`, `make spare-table SPARE_RUN=...` | the picture of the spare clusters, and their table in `doc/spare_clusters.inc` |
| `make eco ECO_NAME=NAME` | the metal-only ECO stage with the change list `eco/NAME.eco` on the routed layout, into `build/eco/NAME/` (the tree holds no change list of the current layout) |
| `make eco-signoff ECO_NAME=NAME`, `make eco-compare-bad ECO_NAME=NAME` | the change's sign-off of `signoff/chenab_itx_g12_NAME.toml` against its start, and the DEF comparison on broken results (a moved cell, a changed unlisted wire, a lost kept shape, a released pin still touched, a branch cut off), which must fail |
| `make eco-own-checks ECO_NAME=NAME` | the own checks on the outputs of an ECO in `build/eco/NAME/`, with the spare report against its change list |
| `make handoff` | the hand-off views (GDS, LEF, functional Liberty at SS, TT and FF, shift Liberty at SS and FF, netlist, SPEF, stand-alone SDC) and the two report documents, checked, in `build/handoff/` |
| `make formal` | the proofs that padding never meets a data write in the input buffer, that a stuck transpose SRAM enable stays unseen, and that no lane accumulator reads the operand outside the cycle after an issue |
| `make formal-bad` | each formal job on a deliberately observable variant, which must give a counterexample |
| `make covers` | the cover counts of the register unit in `test=pipeline` |
| `make lockstep`, `make lockstep-bad` | the current RTL and release 2.2 side by side on every testbench run, compared at every port, and the same with a planted fault that must be found. `make lockstep-src-check` compares the committed copy of release 2.2 with its commit |
| `make path-classes` | the worst setup path of each pipeline class, clock-gate enables and port group at SS (`CLASS_STAGE=place` for the placement), failing where an input port reaches a clock gate's enable |
| `make check-floorplan` | the floorplan and placement against the frozen outline, with pins, macros, scan chains and spare clusters, and the utilization beside release 2.2's |
| `make signoff` | the layout from a clean checkout to GDS, its sign-off run and the own checks |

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
| `flow/` | layout scripts, one per stage, their settings, and the outline and pins of release 1.0 |
| `scripts/` | own checks and helpers |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configuration of the grade, the settings it shares with the earlier releases, and the locked limits |
| `runs/` | table of runs, run records and pictures |
