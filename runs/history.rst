Release history
===============

Chenab-ITX was released as the 1.06 GHz block (releases 1.0 and 1.1) and
then as the 1.2 GHz speed grade ``chenab_itx_g12`` (releases 2.0 to 3.0),
which keeps the die, pins and function of the 1.06 GHz block so that it drops
into that block's place. Every release was signed off with the release bars in
a clean checkout of its commit. This record keeps what each release was, its
sign-off run and its key figures. Release 4.0, which adds the compact
derivative beside the grade, is described in the README.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 40

   * - release
     - commit
     - content
     - sign-off run
   * - 1.0
     - cf2af95
     - the block at 943 ps
     - release-1.0: ``SIGNOFF PASS`` with ``--release``
   * - 1.1
     - a831646
     - 1.0 with ERR_BLOCK at 0x024 and ID version 2, as ECO 1 on the routed
       1.0 layout
     - release-1.1: ``chenab_itx-eco1`` with ``--release``, ``SIGNOFF PASS``
   * - 2.0
     - 2ef01d2
     - the 1.2 GHz grade ``chenab_itx_g12``: 1.1's function at 833 ps on
       1.0's die and pins
     - release-2.0: ``make signoff`` with ``--release``, ``SIGNOFF PASS``
   * - 2.1
     - b9e5643
     - 2.0 with 48 spare clusters in the base layers and a metal-only ECO
       stage
     - release-2.1: ``make signoff`` with ``--release``, ``SIGNOFF PASS``
   * - 2.2
     - c44df4b
     - 2.1 with DONE_ON_IDLE and ID version 3, as a metal-only ECO on the
       routed 2.1 layout with 13 spare cells
     - release-2.2: ``make signoff`` with ``--release``, both
       configurations ``SIGNOFF PASS``
   * - 3.0
     - 5ec9fbb
     - a new layout of the grade with 2.2's function, 71 register clock
       gates (standard cells 18.26 mW against 24.74 mW) and 67 spare
       clusters
     - release-3.0: ``make signoff`` with ``--release``, ``SIGNOFF PASS``

The recorded figures that each release's record check compared are these
rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - release
     - record run
     - rows
     - release record
   * - 1.0
     - signoff-5
     - ``chenab_itx``
     - `Release 1.0 <release-1.0.rst>`__
   * - 1.1
     - eco1-signoff
     - ``chenab_itx-eco1``
     - `Release 1.1 <release-1.1.rst>`__
   * - 2.0
     - g12-2
     - ``chenab_itx_g12``, before g21-2
     - `Release 2.0 <release-2.0.rst>`__
   * - 2.1
     - g21-2
     - ``chenab_itx_g12`` at commit b9e5643
     - `Release 2.1 <release-2.1.rst>`__
   * - 2.2
     - eco2-2
     - ``chenab_itx_g12-eco2``
     - `Release 2.2 <release-2.2.rst>`__
   * - 3.0
     - record-30
     - ``chenab_itx_g12``
     - `Release 3.0 <release-3.0.rst>`__

Releases 1.0 and 1.1
--------------------

Release 1.0 is the block at a core clock of 943 ps. Release 1.1 adds the
first-error capture register ERR_BLOCK at 0x024 and ID version 2, made as ECO
1 on the routed 1.0 layout. In the release runs the core clock met at SS with
+23.4 ps (release-1.0) and +23.6 ps (release-1.1) of setup slack, and the
power on the workload at TT was 50.8 mW in both (estimate, 2.5 mW for each
SRAM). The records synth-1, place-1, route-1, eco-1, release-1.0 and
release-1.1 describe these releases.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade ``chenab_itx_g12``, with the function of
release 1.1 at 833 ps on the die and pins of release 1.0. It is signed off and
rests on commit 2ef01d2 (run release-2.0). It has no spare cells. The release
run rebuilt the layout of g12-route-2, which run g12-2 had recorded, byte for
byte. It gave +21.1 ps of setup slack in func at SS, 1.66% of static IR drop
and 57.6 mW on the workload at TT (estimate).
The grade's trial, and the reason its RTL is that of 1.1, are in the record
`Trial of the 1.2 GHz grade <g12-trial.rst>`__, and its power grid in
`Power grid of the 1.2 GHz grade <g12-grid.rst>`__.

Release 2.1
-----------

Release 2.1 is signed off and rests on commit b9e5643. In a clean checkout of
that commit, ``make signoff SIGNOFF_ARGS=--release`` (run release-2.1) rebuilt
the layout byte for byte equal to g21-route-1 and gave ``SIGNOFF PASS`` with
the release bars (31 passed, the lock compared, 9 of 9 faults, record 19 of
19, nothing pending), and every own check passed: floorplan check with the
spare clusters, clock report, SLVT share, utilization, spare report,
accumulator-loop report, hold at FF from ``scan_in[0]``, scan shift through
all nine chains with the 96 spare flops in them, and four-state reset of RTL
and netlist. ``make handoff`` then wrote and checked the views, whose LEF
equals the 1.0 LEF byte for byte, and ``make handoff-check-bad`` saw all 36
broken inputs fail as they must. The release run gave +22.9 ps of setup
slack in func at SS, 1.66% of static IR drop and 57.95 mW on the workload at
TT (estimate). Release 2.1's figures come from its run g21-2 of
``chenab_itx_g12`` on the layout g21-route-1, which the release run
release-2.1 rebuilt byte for byte and signed off again.

The drill of the metal-only ECO stage is judged by the configuration
``chenab_itx_g12-drill`` in run drill-1 and is not released. The spare
clusters are recorded in `Spare clusters in the base layers
<g21-spares.rst>`__, the drill in `Drill of the metal-only ECO stage
<eco-drill.rst>`__, and the sign-off runs at the end of `Sign-off runs of the
routed block <signoff.rst>`__.

Release 2.2
-----------

Release 2.2 added DONE_ON_IDLE, a mode bit in CTRL that raises the BLOCK_DONE
interrupt when the block drains instead of after every block, and ID version
3. It was made in metal only on the routed layout of release 2.1 with 13 spare
cells of the register unit. Its figures come from the sign-off runs eco2-1 and
eco2-2 of the configuration ``chenab_itx_g12-eco2`` and the own checks on the
ECO's layout.

Release 2.2 is signed off and rests on commit c44df4b. In a clean checkout of
that commit, ``make signoff SIGNOFF_ARGS=--release`` (run release-2.2) rebuilt
the layout of release 2.1 and the ECO of release 2.2 byte for byte equal to
those recorded, and signed off both configurations with the release bars.
``chenab_itx_g12`` gave ``SIGNOFF PASS`` with 31 passed (9 of 9 faults, record
19 of 19), and ``chenab_itx_g12-eco2`` gave ``SIGNOFF PASS`` with 31 passed
(frozen 11 of 11, 0 cells changed, 25 of 25 nets, 6 of 6 faults, record 19 of
19). The own checks of both layouts passed. ``make eco2-handoff`` wrote and
checked the ECO's views, whose LEF equals the 1.0 LEF byte for byte, and
``make handoff-check-bad`` saw 35 of 36 broken inputs fail at the release
commit and all 36 with the planting script of commit 4564683. The rehearsal
on a long net, rehearsal-1, gave ``SIGNOFF PASS`` under
``chenab_itx_g12-rehearsal`` and is not released.

.. figure:: pictures/chenab_itx_eco2_wires.png
   :alt: DONE_ON_IDLE at the register unit

   The change of release 2.2 at the register unit (``make eco2-picture`` at
   commit c44df4b): used spare cells in green, kept wires in blue, added
   wires in red.

The release is recorded in `Release 2.2: DONE_ON_IDLE in metal only
<eco2.rst>`__ and its rehearsal on a long net in `Rehearsal of a branch on a
long net <eco-rehearsal.rst>`__.

Release 3.0
-----------

Release 3.0 is a new layout of the grade with register clock gating. On the
workload at TT its standard cells draw 18.26 mW against 24.74 mW in the
folded baseline g30-base (26.2% less, goal at most 22.2 mW), and the whole
block 51.48 mW against 57.97 mW (goal at most 55.5 mW), with the function of
release 2.2 cycle for cycle and the outline and pins of 1.0. Release 2.2 is
folded into the tree. ``rtl/itx_regs.sv`` holds DONE_ON_IDLE and ID version 3
as ordinary logic, and the testbench equals the locked one. 71 clock gates
stop the clock of register groups that hold, chosen from the ranking of the
record `Power breakdown of the 3.0 baseline <g30-power.rst>`__. The spare grid
is denser (67 clusters, their clocks voted again on the global placement), and
the scan chains keep each gated clock's flops together.

Release 3.0 is signed off and rests on commit 5ec9fbb. In a clean clone of
that commit, ``make signoff SIGNOFF_ARGS=--release`` (run release-3.0) gave
``SIGNOFF PASS`` with the release bars: 31 checks passed, the lock compared,
goals 9 of 9 (standard cells 18.255 mW, whole block 51.484 mW, IR drop
1.62%), faults 18 of 18, record 20 of 20 against the figures of run record-30,
nothing pending. Every own check passed, the lockstep run against release 2.2
on 12 of 12 testbench runs among them. ``make handoff`` wrote and checked the
views, whose LEF equals the 1.0 LEF byte for byte, and ``make
handoff-check-bad`` saw all 36 broken inputs fail. The folded tree through the
unchanged 2.1 flow gave the baseline g30-base (24.74 mW of standard cells).
The first gated layout, run g30-1, failed the spare report on one cluster's
clock vote, which the second vote on the global placement removed. CI
(``.ci/run`` from a clean clone with an empty home folder, 8 threads) passed
at commit 9b94dae in 15 min 52 s, with a sign-off run on the same machine and
most of the time in the mutant run, and at commit 8497917 in 16 min 50 s.

.. figure:: pictures/chenab_itx_g12_routed.png
   :alt: Routed layout of release 3.0

   The routed layout of release 3.0 (run spares-revote, which the release run
   release-3.0 rebuilt byte for byte): banks in the northeast corner, the
   lanes west and southwest of them, coefficients entering on the west edge
   and residuals leaving on the east edge. The vertical bars are the M8 and
   M9 supply straps.

.. figure:: pictures/chenab_itx_g12_spares.png
   :alt: Spare clusters of release 3.0

   The 67 spare clusters of release 3.0 (run spares-revote, whose layout the
   release run rebuilt byte for byte; ``make spare-picture``) over the routed
   logic: ``clk_core`` in red, ``clk_fabric`` in green, the SRAMs in blue.

The release is recorded in `Release 3.0 <release-3.0.rst>`__, its baseline in
`g30-base: the folded tree through the 2.1 flow <g30-base.rst>`__, the power
breakdown that chose its gates in `Power breakdown of the 3.0 baseline
<g30-power.rst>`__, the gates in `Register clock gating of the datapath
(release 3.0) <g30-gating.rst>`__, the spares in `Denser spare grid and outline
check of release 3.0 <g30-spares.rst>`__ and its first layout in `g30-1:
release 3.0's gated layout, sign-off with --record <g30-1.rst>`__.

Targets of releases 3.0 and 2.2
-------------------------------

The 3.0 figures come from the release run release-3.0 (``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of commit 5ec9fbb). The 2.2 figures
come from the sign-off runs eco2-1 and eco2-2, with release 2.1's run g21-2
where the table names it. Paths into and out of the SRAMs, their power and
the IR drop rest on the typical-only view of ``fakeram7_128x64`` and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 24 28 26

   * - target
     - specification
     - 3.0 (release-3.0)
     - 2.2 (eco2-1, g21-2)
   * - standard-cell power on the workload at TT
     - at most 22.2 mW from 3.0 (goal)
     - 18.26 mW
     - 24.72 mW (g30-base: 24.74 mW)
   * - power of the whole block on the workload at TT
     - at most 55.5 mW from 3.0 (goal)
     - 51.48 mW (estimate, typical-only SRAM view)
     - 57.95 mW
   * - core clock at SS, 0.63 V, 100 C
     - 833 ps (1.06 GHz block: 943 ps), setup slack >= 0
     - +25.7 ps (func), +5,615.8 ps (shift)
     - +22.9 ps (func), +5,602 ps (shift)
   * - hold at SS, TT and FF
     - slack >= 0
     - +13.8 ps (func), +13.5 ps (shift), both at FF
     - +12.9 ps (func), +12.3 ps (shift), both at FF
   * - function
     - 2.2's cycle for cycle
     - bench 16 of 16, lockstep with 2.2 on 12 of 12 runs
     - bench 12 of 12 runs
   * - equivalence
     - netlist against the RTL
     - equiv 6 of 6, rtl 7 of 7
     - equiv 6 of 6, rtl 7 of 7
   * - lanes
     - 6 to 12, planned 8
     - 8
     - 8
   * - 16x16 array time
     - 2,048 / lanes
     - 256 cycles
     - 256 cycles
   * - stalls on alternating 4x4, 32x32 DST-7, 64x64
     - 0
     - 0
     - 0
   * - clock check (insertion, skew, slew)
     - at most 350 ps and 80 ps
     - 250.1 ps, 30.4 ps (sign-off); own report at SS 259.4 ps, 32.5 ps
     - 220.5 ps, 24.3 ps at SS (sign-off)
   * - static IR drop
     - at most 3% a rail, 2.48% for the grade
     - 1.62%
     - 1.66%
   * - outline and pins
     - those of 1.0: 162.864 x 101.790 um
     - kept (frozen check 4 of 4)
     - kept
   * - utilization in the frozen outline
     - reported beside 2.2's
     - 50.68% without spares at the floorplan (floorplan check)
     - 53.45% without spares
   * - spare clusters
     - every logic cell within 15 um along x plus y from 3.0
     - 67 clusters, 938 cells, 13.82 um along x plus y
     - 48 clusters, 672 cells, 17.4 um along x plus y
   * - signal routing
     - M7 and below, M8 and M9 power
     - routing 6 of 6, DRC 3 of 3
     - M2 to M7, 0 violations
   * - coverage
     - 90% of lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - planted faults
     - every one caught
     - 18 of 18
     - 9 of 9, 6 of 6

Rebuilding an older release
---------------------------

Each release is rebuilt from its own commit, in a clean checkout of that
commit with ``build/`` as a link under ``/var/cache``. ``make signoff`` there
builds the layout, signs it off and runs the own checks, and ``make handoff``
writes the views. At a831646 ``make signoff`` builds 1.0 and then ECO 1 on
it. Release 2.0 is rebuilt so from commit 2ef01d2, which has no spare cells.

Releases 2.1 and 2.2 are both rebuilt from commit c44df4b. ``make signoff``
there builds the layout of 2.1, applies the ECO of 2.2 to it (``make eco2``)
and signs off both configurations side by side, and ``make handoff`` and
``make eco2-handoff`` write their views. Later commits hold the folded RTL of
2.2 and no longer have the change lists or configurations of 2.1's database.
Release 3.0 is rebuilt from commit 5ec9fbb.

The layout repeats byte for byte at a fixed thread count (8 for every
recorded run). The lock check of an older commit compares the project with
the locked files of its own time, so it fails against a lock folder that has
moved on (the bench of 1.1 is now locked). The rest of its run does not
depend on it.
