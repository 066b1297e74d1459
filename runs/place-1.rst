First placement and the bank arrangement
========================================

The first placement took the synthesized ``chenab_itx`` (40,980 cells with the
eight SRAMs, LANES = 8) through the floorplan, the scan swap, global placement
with chain stitching, detailed placement and repair, with ``make place`` and
``make bank-compare`` on 8 threads. Timing is at SS with scan flops, clock
gates, 5% OCV and 28 ps of setup uncertainty against ``constraints/func.sdc``,
on ideal clocks.

Outline
-------

The floorplan takes the synthesized area of 5,611 um2 of cells and 2,889 um2
of macros, divides it by 0.53 and cuts a 1.6:1 rectangle. The die is
162.864 by 101.790 um (16,578 um2) and the core 160.704 by 99.630 um, 53.1%
used at the floorplan. The plan's estimate was 154 by 96.5 um.

Bank arrangement
----------------

The plan asked for two arrangements to be compared at the first placement. In
``columns`` (the plan's main one) the banks form four macro columns by two rows
in the northeast corner, and each half's two columns face a shared channel of
6 um. In ``rows`` half A lies along the north edge and half B along the south
edge of the east half, both turned so that their pins face the array between
them.

.. list-table::
   :header-rows: 1

   * - figure
     - columns
     - rows
   * - HPWL of the 670 bank nets (um)
     - 17,481
     - 24,335
   * - setup WNS at SS (ps)
     - +38.0
     - +26.4
   * - track usage after global route (%)
     - 17.08
     - 16.65
   * - overflow
     - 0
     - 0
   * - SRAM supply via warnings
     - 0
     - 16

The turned macros of ``rows`` have their M4 supply pins parallel to the M5
straps, so the grid reaches them only through 16 warned vias, and their
transpose wiring is 39% longer. Its congestion map is slightly cleaner.
``columns`` is kept as the default (``BANK_ARRANGEMENT`` chooses the other).

.. image:: pictures/chenab_itx_placed.png
   :width: 45%

.. image:: pictures/bank_rows_placed.png
   :width: 45%

.. image:: pictures/chenab_itx_placed_rudy.png
   :width: 45%

.. image:: pictures/bank_rows_placed_rudy.png
   :width: 45%

The channels are fenced, so that only cells on one half's macro nets can stand
in them. A partial blockage left them empty, and with no blockage about 1,500
unrelated cells filled them. The output registers are fenced along their own
edges, because the residual flops first sat about 95 um from their pins.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 42,830 (6,524 scan flops)
   * - SLVT share
     - 5.3%
   * - setup WNS / TNS at SS
     - +38.0 ps / 0
   * - overflow
     - 0
   * - scan chains
     - eight of 806 or 807 flops on ``clk_core``, one of 73 on ``clk_fabric``

The placed timing meets the period with margin, so no RTL change was needed
for it. The tightest spot of the congestion map is half A's channel beside its
lower macros (116% of one global-route tile). Hold, the fast corner and the
clock tree are not judged at this stage.
