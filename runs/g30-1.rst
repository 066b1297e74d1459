g30-1: release 3.0's gated layout, sign-off with --record
=========================================================

Run g30-1 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit
aeb61b2: the folded tree with 71 register clock gates (the ranking rows of
the record Power breakdown of the 3.0 baseline and review findings P1 and
P2), the denser spare grid, scan chains kept together by gated clock net, and
the clock tree built below every gate before the two roots.

Two layouts came before it. The first routed layout with every gate (run
int-power) drew 18.21 mW of standard cells, but carried 3,397 hold buffers,
most of them on scan links between flops of different gated clocks, whose
gates differ by up to 22 ps of insertion. Stitching the flops of each gated
net together cut that to 502 (run int-power-stitch, 18.18 mW). A first start
of g30-1 on that layout failed sign-off's clock check::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 174.32 ps (at most 60), u_ahb_slave.ahb_hrdata[27]$_DFFE_PP_/CLK; 47 of 6695 pins over

The two gated nets of the fabric clock had been left to the tree of the
fabric root, which put no buffer below their gates. The clock stage now builds
every gated net first, of both clocks, and then each root against its
branches. ``--only clocks,slack`` on the new layout (run int-clocks) gave
clocks 16 of 16 and slack 36 of 36, and g30-1 was started again on it.

Result
------

Every check that had reported when this record was written passed, the two
power goals included. The faults and record checks were still running, so
the run has no verdict in this record.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed

.. list-table:: Power on the workload at TT in mW
   :header-rows: 1

   * - figure
     - g30-base
     - g30-1
   * - standard cells (``cell_power_mw``)
     - 24.74
     - 18.16
   * - whole block (``power_mw``)
     - 57.97
     - 51.39

The g30-1 figures are the sums of the run's instance table
(``power/instances.tsv``), standard cells apart from the eight macros, and
the whole with the configuration's 22.64 mW for the macros added. The run's
report, which the breakdown by unit and class reconciles with, had not been
written.

The flow's own timer read +15.9 ps of setup at SS and +14.4 ps of hold at FF
after the final stage, with 503 hold buffers.

Own checks
----------

The floorplan check passed on the placement, with the outline held to the
frozen file::

    PASS floorplan rows: 701 rows, 701 in the frozen outline
    utilization: 8114.9 um2 of synthesized cells and macros in 16010.9 um2 of core is 50.68%, -2.77 points from release 2.2's 53.45%

The spare report measured every logic cell within 14.15 um of a cluster
along x plus y, but failed on the clock vote of the fabric cluster::

    FAIL cluster spare_67_4 clock: 8 nearest registers on clk_core (7), clk_fabric (1), mostly clk_core
    PASS distance to the nearest cluster: 40046 logic cells, farthest _46237_ at 33.83 72.22 um is 14.15 um from spare_23_64 along x plus y, bound 15 um

The spare stage placed that cluster where all eight registers of the trial
placement were on ``clk_fabric``. The final placement moved the slave's
registers away from it, so its two spare flops would serve the fabric domain
from among core registers. The miss is listed in ``signoff/pending``. The
other own checks of ``make signoff`` (clock report, SLVT share, scan shift,
four-state reset, hold paths, accumulator loop, path classes and the lockstep
run) had not run when this was written.

The clock vote was later taken again on the global placement, with a cluster
whose vote is close moved to where all eight registers agree (run
spares-revote, commit 9b94dae), and the pending row was removed. Run g30-1
itself was stopped before its faults and record checks reported; release
3.0 was signed off by run release-3.0 (``runs/release-3.0.rst``).
