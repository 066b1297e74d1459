Power grid of the 1.2 GHz grade
===============================

The first whole sign-off run of the grade, g12-1, ran on the layout of
g12-route-1, which kept the 1.0 grid. Every check of timing, layout and
function passed, but the static drop on VSS missed the grade's goal of 2.48%::

    FAIL  goals        6 of 7 items passed
            fail ir_drop_pct: 2.8019 (at most 2.48)

VDD read 2.19%. Power was 57.73 mW at TT on the workload, against 50.8 mW for
1.0 at 943 ps, each SRAM at 2.83 mW.

Cause
-----

The worst nodes were the supply pins of the SRAMs (19.6 mV at the lower-left
macro of half 1), followed by the bank logic at the north edge. Above each
SRAM the grid had 25 M5 straps, 8 M6 straps, 2 M8 straps, 1 M9 strap and a
single M7 strap, of one net only. The other net's current from the macro
therefore ran along the 0.288 um M6 straps to the next M7 strap beside the
macro, up to 9.6 um away. The lanes, which the plan expected to be the hot
spot, were not among the worst nodes.

Trials
------

Each trial changed the grid in a worktree, took the same netlist to a routed
layout, and repeated sign-off's IR step of g12-1 (its own script, run again
by hand) on that layout, with g12-1's instance powers. The figures are
therefore estimates of the next whole run.

.. list-table:: Static drop by grid (percent of 0.7 V)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - 1.0 grid (g12-1, whole run)
     - 2.19
     - 2.80
   * - A: SRAM M5 straps at 1.2 um instead of 2.4 um
     - 1.94
     - 2.64
   * - B: A, and M6 straps of the SRAM grid at 2.88 um
     - 1.47
     - 11.25
   * - C: A, and M7 straps at 9.6 um instead of 19.2 um
     - 1.43
     - 1.54
   * - D: M7 straps at 9.6 um alone
     - 1.59
     - 1.65

Trial B joined its own M6 straps to M7 only where an M7 strap of the same net
crossed the macro, so the VSS straps over the SRAMs were cut off from M7 and
the drop rose. Trials C and D show that the M7 pitch is what limits the
drop. D was kept, because it changes one setting, leaves M5 over the SRAMs as
in 1.0 and keeps 0.8 points of margin to the goal. M8 and M9 are unchanged,
so the M9 supply pins equal those of the 1.0 LEF.

The layout of D routed with no violation and 17.63% global-route usage, and the
flow's timing moved from +9.7 to +16.8 ps setup at SS and from +13.6 to +8.4 ps
hold at FF. The whole sign-off run g12-2 gives the figures of this layout
(runs/signoff.rst).
