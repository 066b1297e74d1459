Release 3.0
===========

Release 3.0 is a new layout of the 1.2 GHz grade ``chenab_itx_g12`` with
register clock gating. It has the function of release 2.2 cycle for cycle,
the outline and pins of release 1.0, and every other limit of the grade, and
its standard cells draw 26% less power on the workload at TT. It rests on
commit 5ec9fbb. Release 2.2 is folded into its tree (DONE_ON_IDLE and ID
version 3 are ordinary RTL in ``rtl/itx_regs.sv``, record g30-base), 71 clock
gates stop the clocks of register groups that hold (records g30-power and
g30-gating), the spare grid is denser (record g30-spares), and the spare
clusters' clocks are voted again on the global placement.

In a clean clone of 5ec9fbb, with ``build/`` linked under ``/var/cache`` and
8 threads, ``make signoff SIGNOFF_ARGS=--release`` (run release-3.0)
synthesized the RTL, laid it out, streamed the GDS, and signed it off with
the release bars, followed by the own checks. It took 1 h 30 min. The final
DEF and netlist were byte for byte those of run spares-revote, whose layout
run record-30 recorded.

Verdict
-------

The release run ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 155 s
    PASS  clocks       16 of 16 items passed, 439 s
    PASS  power        4 of 4 items passed, 1861 s
    PASS  bench        16 of 16 items passed, 2522 s
    PASS  mutants      2 of 2 items passed, 2847 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       18 of 18 items passed, 2366 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chenab_itx_g12: 31 passed; not applicable: antenna, rebuilt, levels

The goals check's items in the run's report.json::

    pass cell_power_mw: 18.255 (at most 22.2)
    pass power_mw: 51.484 (at most 55.5)
    pass ir_drop_pct: 1.6199 (at most 2.48)

A first release trial on commit 9b94dae (run release-3.0-trial) built the
same layout and passed 30 checks, but its record check compared the figures
with release 2.1's rows of ``runs/signoff.csv``, which g30-1 had never
replaced, and failed on the cell area, the power, the synthesized cells and
the excepted endpoints, with ``cell_power_mw`` not yet recorded. Run
record-30 (``--only bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record`` on the same layout) wrote the 3.0 figures, and commit 5ec9fbb
holds them.

Nothing is pending. The own checks passed: floorplan check against the
frozen outline, clock report, SLVT share, utilization, spare report,
accumulator-loop report, hold at FF, scan shift through all nine chains with
the 134 spare flops, four-state reset of the RTL and the netlist, the path
classes, the comparison of the committed copy of release 2.2 with its
commit, and the lockstep run against release 2.2 on 12 of 12 testbench runs.

Figures
-------

The sign-off figures are those of the release run's ``report.json``. The
power figures by unit and class come from run record-30 on the same layout
(``runs/release-3.0-power.inc``, ``make power-breakdown
POWER_RUN=build/signoff/record-30 POWER_OUT=runs/release-3.0-power.inc``),
whose power check gave the same totals to the microwatt.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 3.0
     - release 2.2
   * - standard-cell power, workload at TT (``cell_power_mw``)
     - at most 22.2 mW (goal)
     - 18.255 mW
     - 24.72 mW (g30-base: 24.743 mW)
   * - whole block, workload at TT (``power_mw``, estimate)
     - at most 55.5 mW (goal)
     - 51.484 mW
     - 57.95 mW
   * - core clock at SS
     - 833 ps, setup slack >= 0
     - +25.7 ps (func), +5,615.8 ps (shift)
     - +22.9 ps
   * - hold, worst of SS, TT and FF
     - slack >= 0
     - +13.8 ps func, +13.5 ps shift, both at FF
     - +12.9 ps, +12.3 ps
   * - clock tree (sign-off clocks check)
     - insertion at most 350 ps, skew at most 80 ps
     - 250.1 ps latency, 30.4 ps skew, 33.0 ps slew at TT; 16 of 16
     - 220.5 and 24.3 ps
   * - clock report of ``clk_core`` at SS (own check)
     - at most 350 and 80 ps
     - 259.4 ps latest pin, 32.5 ps skew
     - 231.8 and 35.3 ps
   * - static IR drop
     - at most 2.48% (goal)
     - 1.620% VSS, 1.576% VDD
     - 1.662%
   * - SLVT share
     - at most 35%
     - 6.80% of 40,766 cells
     - 5.5%
   * - function
     - release 2.2 cycle for cycle
     - bench 16 of 16 items, lockstep 12 of 12 runs
     - bench 12 of 12 runs
   * - equivalence
     - netlist against the RTL
     - equiv 6 of 6, rtl 7 of 7 (5,861 of 6,667 register next states
       proved, the rest in 64 random runs of 20,000 cycles)
     - equiv 6 of 6, rtl 7 of 7
   * - coverage, mutants
     - 90%; 85% and 70%
     - 100% of 2,082 lines and 1,608 branches; 28 of 30 and 19 of 20
     - 100%; 29 of 30 and 18 of 20
   * - planted faults
     - every one caught
     - 18 of 18 (9 of the design review, 6 of release 2.2, 3 of the gates)
     - 9 of 9 and 6 of 6
   * - throughput, stalls
     - 256 cycles for a 16x16 array, 0 stalls
     - 256, 0
     - 256, 0
   * - outline and pins
     - those of 1.0
     - frozen 4 of 4, LEF equal to 1.0's
     - kept
   * - utilization in the frozen outline
     - reported beside 2.2's
     - 50.68% at the floorplan without spares (53.45% in 2.2)
     - 53.45%
   * - spare clusters
     - every logic cell within 15 um along x plus y
     - 67 clusters, 938 cells, farthest logic cell 13.82 um
     - 48 clusters, 17.4 um
   * - placed standard cells, synthesized cells
     - about 50,000 planned
     - 40,766 placed, 36,865 synthesized
     - 45,339, 41,507
   * - wire length
     -
     - 291,286 um, M2 to M7
     - 292,756 um

Power before and after
----------------------

Power of the standard cells by unit in mW, on the workload at TT, from the
breakdowns of runs g30-base-power (the folded tree through the 2.1 flow) and
record-30 (release 3.0's layout). The clock tree row holds the clock buffers;
the clock gates are counted in their units.

.. list-table::
   :header-rows: 1

   * - unit
     - g30-base-power
     - record-30
     - change
   * - lanes 0 to 7
     - 12.953
     - 12.860
     - -0.093
   * - coefficient input
     - 2.625
     - 0.454
     - -2.171
   * - residual output
     - 2.219
     - 0.609
     - -1.610
   * - sequencer and type resolver
     - 0.938
     - 0.379
     - -0.559
   * - transpose write
     - 0.463
     - 0.170
     - -0.293
   * - register unit
     - 0.309
     - 0.082
     - -0.227
   * - bridge and AHB-Lite slave
     - 0.093
     - 0.023
     - -0.070
   * - bank logic
     - 0.182
     - 0.202
     - +0.020
   * - clock tree
     - 4.784
     - 3.247
     - -1.537
   * - spares
     - 0.142
     - 0.199
     - +0.057
   * - rest
     - 0.036
     - 0.031
     - -0.005
   * - standard cells
     - 24.743
     - 18.255
     - -6.488

By class, the flops fall from 11.284 to 6.481 mW, the clock network (gates
and buffers) from 4.813 to 3.306 mW and the combinational cells from 8.645
to 8.468 mW. The SRAM group stays at 33.23 mW. No register of the lanes was given a
gate of its own in release 3.0, and their 12.9 mW moves by less than 1%. The
spares gain 19 clusters and the clock pins of their flops. The ranking of
record-30 (``runs/release-3.0-power.inc``) finds 115 register groups whose
gating would still pay, 0.754 mW together. Sizing for power after routing was
not tried.

Worst paths
-----------

``make path-classes`` on the final DEF and SPEF at SS (the flow's timer)
gave the worst setup path of each class::

    S1 SRAM read                      169.1  g_lane[4].u_lane.operand_reg[53]$_DFF_P_/D
    S2 ROM and recoding                30.9  g_lane[4].u_lane.coefficient_reg[3][4]$_DFF_P_/D
    S3 Booth products                  18.5  g_lane[0].u_lane.product[0][22]$_DFF_P_/D
    S4 four-product sum                18.3  g_lane[1].u_lane.sum_reg[25]$_SDFF_PP0_/D
    S5 accumulator loop                32.6  g_lane[7].u_lane.accumulator[29]$_DFF_P_/D
    clock-gate enables                117.5  u_resid_out.g_entry[8].u_clock_gate.u_cell/ENA
    register-path gate enables        123.9  u_regs.u_capture_gate.u_cell/ENA
    clock-gate enables                    -  none of 71 from a port

Sign-off's slack check gave +25.7 ps of setup in func at SS, and its gating
checks passed with the rest of its 36 items.

Spares
------

The spares stage votes each cluster's clock on a trial placement. In run
g30-1 the AHB-Lite slave's cluster ``spare_67_4`` had all eight trial
registers on ``clk_fabric`` but 7 of its 8 nearest routed registers on
``clk_core``, and the spare report failed. Global placement now votes again
on its own registers, before the stitch and the clock tree, and moves a
cluster with fewer than seven of eight on one clock up to 4 um to where all
eight agree. In run spares-revote, and in the release run, ``spare_67_4``
went on ``clk_core`` (7 of 8) and the grid cluster ``spare_71_7`` (five
against three) moved 1.1 um to ``spare_72_6`` (8 of 8 on ``clk_fabric`` at
global placement, 7 of 8 routed). The release run's spare report::

    PASS register clocks: 6561 scan flops outside the clusters traced to clk_core (6488), clk_fabric (73)
    PASS distance to the nearest cluster: 39828 logic cells, farthest _52233_ at 33.78 57.64 um is 13.82 um from spare_23_50 along x plus y, bound 15 um
    PASS spare report: 67 clusters, farthest logic cell 13.82 um

Hand-off
--------

``make handoff`` wrote the views from the release clone and passed its
checks. The LEF equals the LEF of release 1.0 byte for byte. The Liberty
views are those of the new netlist. The delivered SDC counts ``clk_fabric``
from ``u_reg_bridge.request_index[8]$_DFF_P_/CLK``, 0.48 ps from the mean
arrival at worst. The top-level arc check made 28 comparisons of the views
against the flat block at SS and FF, the largest difference 0.46 ps (``irq``
late arrival at SS). ``make handoff-check-bad`` saw all 36 broken inputs
fail as they must.

The SHA-256 of the delivered files, as ``make handoff`` printed them::

    21e4cf0a527f3d64a434c0c0539f63bb9caa057dde978036bbbd9c6ac8e15fc4  chenab_itx.gds
    a074d51dc5eda91f4d467fd93940b8d53ccd880eb75c0e42246420376af455c7  chenab_itx.lef
    cb804915fd539e7249e6fd1225118199068c173dc69e0d53f0cf29d1ea08145f  chenab_itx.v
    fde2eb7dd45dd4b80cd5f99887fc6667bbb857bd6108370e80bbff27a889f2ed  chenab_itx.spef
    cb462a9e5034b9ddfa64619718ceea19bad144be5ae844f56bf6f3c92880cd18  chenab_itx_ss.lib
    8829feea370c415f36c39bd549ffe62c2d9d76e322b8e8f5e0a3f6ba670e0bf3  chenab_itx_tt.lib
    e2e531a9359ad15e10006f2e897a6e2c8bbab36d90ff67f815ce9495e1ef9825  chenab_itx_ff.lib
    685e03c0ca75102861b42bb140ee8e30a4f848e763fc8172fb5206776b918566  chenab_itx_shift_ss.lib
    bc7bce39af23ca415d7a5196cc1da939f71ef50fac9c7b117ec48a35d2426402  chenab_itx_shift_ff.lib
    e0c239e809446cb048003886dc751b832e650648999cdd6215bd73021513f620  chenab_itx_func.sdc
    5c549e1feb8289d7f05bd85363982b7faef2d312bfbb6cc9e3658bb9aec238ba  chenab_itx_shift.sdc
    d990a1d856be702febef7cf37ca5f2f66cf99b17127e17b96e9ba6f5c6da9c57  chenab_itx_acc_loop.rst
    be4388bc98bfd6b96e472cb5c0adb033c3cd1c0756255652388f15e69af7a82c  chenab_itx_stalls.rst

The continuous-integration command (``.ci/run``, ``make test THREADS=8``)
passed in a clean clone of commit 9b94dae, which has the same design files,
with an empty home folder in 15 min 52 s, and again at commit 8497917, which
adds this record, in 16 min 50 s.
