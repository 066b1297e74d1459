Release 2.0
===========

Release 2.0 is the 1.2 GHz speed grade ``chenab_itx_g12``: the function of
release 1.1 at a core clock of 833 ps, with the die, pin shapes and pin order
of release 1.0, so that it replaces the 1.06 GHz block in its parent. It rests
on commit 2ef01d2. Its RTL is that of 1.1, since every path class met 833 ps
in the trial (g12-trial.rst), and its power grid differs from 1.0's only in
the M7 strap pitch (g12-grid.rst).

In a clean clone of 2ef01d2, with ``build/`` linked under ``/var/cache`` and 8
threads, ``make signoff SIGNOFF_ARGS=--release`` (run release-2.0) synthesized,
laid out and streamed the block, ran the whole sign-off with the release bars
and then every own check. The final DEF, netlist, SPEF and GDS were byte for
byte those of g12-route-2, which run g12-2 had recorded. ``make handoff`` and
``make handoff-check-bad`` followed in the same clone.

Verdict
-------

The release run ended::

    PASS  frozen       4 of 4 items passed, 102 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 916 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chenab_itx_g12: 31 passed; not applicable: antenna, rebuilt, levels

The lock was compared (3 of 3 items). The three checks not applicable have
nothing to judge: the kit has no antenna rules, no view is listed for
rebuilding and the block holds no hardened block. Nothing is pending. The rtl
check rested 807 of 20,431 compare points on 20,000 random cycles, as in
g12-2. The own checks that followed in the same ``make signoff`` all passed:
floorplan check, clock report, SLVT share, utilization, accumulator-loop
report, scan shift through all nine chains and four-state reset of the RTL and
the netlist.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 2.0
     - release 1.1
   * - core clock at SS
     - 833 ps (1.1: 943 ps), setup slack >= 0
     - +21.1 ps (func), +5,569 ps (shift)
     - +23.6 ps (func), +5,527 ps (shift)
   * - hold at every corner
     - slack >= 0
     - +14.8 / +12.7 / +8.0 ps func, +12.8 / +11.3 / +7.2 ps shift (SS / TT / FF)
     - +28.3 / +18.0 / +9.3 ps func, +28.3 / +16.7 / +8.5 ps shift
   * - lanes, 16x16 array time
     - 6 to 12, 2,048 / lanes
     - 8 lanes, 256 cycles
     - 8 lanes, 256 cycles
   * - stalls, alternating 4x4, 32x32 DST-7 and 64x64
     - 0
     - 0
     - 0
   * - outline, pins
     - the 1.0 die, 16,577 to 16,579 um2, and its pins
     - 16,578 um2, frozen check of ports, pins, pin order and outline passed
     - 16,578 um2, as 1.0
   * - utilization at the floorplan
     - 53% +- 1 point
     - 53.45%
     - 53.1%
   * - core clock insertion and skew
     - at most 350 ps and 80 ps
     - 230.2 ps and 31.9 ps at SS (clock report), 220.7 ps and 23.4 ps (sign-off)
     - 233.5 ps and 33.4 ps, 216 ps and 15.5 ps
   * - clock slew at TT
     - at most 60 ps
     - 34.0 ps
     - 36.9 ps
   * - static IR drop
     - at most 3% a rail, 2.48% for the grade
     - 1.66% VSS, 1.60% VDD (estimate, typical-only SRAM view)
     - 2.47% VSS, 1.95% VDD
   * - power on test=workload at TT
     - recorded
     - 57.6 mW (estimate, 2.83 mW for each SRAM)
     - 50.8 mW (2.5 mW for each SRAM)
   * - SLVT share
     - at most 35%
     - 7.00% of 44,365 cells
     - 4.20% of 44,111 cells
   * - accumulator loop, every lane
     - slack >= 0 at SS and FF
     - worst +64.3 ps setup at SS (lane 0), +47.4 ps hold at FF (lane 1)
     - +77.8 ps, +45.7 ps (lane 0)
   * - coverage
     - 90% of lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - design-review faults
     - every planted fault caught
     - 9 of 9
     - 9 of 9

Views
-----

SHA-256 of the files that ``make handoff`` wrote in the release clone::

    9bf3467deb01e269b99649bddde0eb0ea549dd3cc6e177db36dfed26370d9963  chenab_itx.gds
    a074d51dc5eda91f4d467fd93940b8d53ccd880eb75c0e42246420376af455c7  chenab_itx.lef
    0f4a3beec2d7c5e326c428c88fcfedd84037fc5e7ed136888bc957ee4e658188  chenab_itx.v
    9bf12d8cad28edb0d808030052ecab32b2d4aa1e6078e629b5177cd0c9dc7734  chenab_itx.spef
    0a7423e07dfeb4784f289b541d3a4ed4cf60e8123712a21505ba1870e127ce6f  chenab_itx_ss.lib
    9d85f22fa4ed5d7001799e0851351cdf1a526b89ff8da3ae90db368d01084108  chenab_itx_tt.lib
    22575515f1b0f3312d34b33d5895105f19a6593dcc1891ad549baea5a35ac11e  chenab_itx_ff.lib
    8fda80eaa61b9d02bafad83f41006b12ae46fd06dba93f3dd4b796e3b2c46bf9  chenab_itx_shift_ss.lib
    fa7e2a335553c181ef169b1c2a8fc1dc4494808f2bca41d0a8e05ccdbd3c620b  chenab_itx_shift_ff.lib
    64f24b220e74314c27915200224de44f3aecb10baf3ef5cbfbaad8280f2ced2e  chenab_itx_func.sdc
    dcc6fcfb42e43b1631766862e6a4473d0880142f137d4d909b71dbd3adf08d47  chenab_itx_shift.sdc
    9df6dc380222aef6347596a9c7f8155075070e8b81f2fdc376cee1a0ae6b819c  chenab_itx_acc_loop.rst
    a09deb2951603f118f4faf51f74eb81f4d2bb81c50de0ddcd175923cfecffd55  chenab_itx_stalls.rst

The LEF equals that of release 1.0 byte for byte (its hash is the one in the
1.0 release list), so the grade keeps the outline, every pin shape and the
obstructions of the 1.06 GHz block. The view check held the LEF's size and
all 254 pin shapes to ``flow/release_1.0_outline.def``, every view gives the
die's area, both delivered SDC files read the same as the working
constraints, and the top built on each of the SS and FF views matched the
flat block for one input and one output of each interface, 28 comparisons
with the largest difference 0.22 ps. ``make handoff-check-bad`` then saw all
36 broken inputs fail as they must, among them a LEF with one pin moved.

The views, netlist, SPEF and GDS are byte for byte those of the hand-off of
the g12-route-2 layout in the working tree, whose figures the integration
guide gives; only the two report documents differ, since they name the commit
and the run. The GDS is written with zeroed date fields and holds each SRAM as
an empty cell of its name, to be merged at the top.

Open
----

- Estimates. Power, IR drop and the paths into and out of the SRAMs rest on
  the typical-only view of ``fakeram7_128x64``.
- The rtl check's 807 random-cycle points, the assumptions of the bank
  enable proof, and the bridge survivor, as in release 1.1.
- The medium review findings R3, R4, R7 and R8 are not planted as faults, and
  the other known weaknesses of the verification notes stand.
- The shift views are written with ``scan_en`` free, and the arc check
  covers SS and FF only.
