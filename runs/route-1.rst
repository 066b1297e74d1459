First clock tree, route and GDS
===============================

The first pass took the placement of ``chenab_itx`` (42,988 cells, eight
``fakeram7_128x64``) through the clock tree, global and detailed routing, fill,
the final DEF and the GDS with ``make route``, on 8 threads. Timing is at SS,
TT and FF with 5% OCV against ``constraints/func.sdc``. The figures in the
tables come from the stage logs and from ``make clock-report``, and the last
column from the partial sign-off run ``route-signoff-3`` (slack, electrical,
clocks, placement, macros, grid, routing, drc and lvs).

Clock tree
----------

The first tree was built in one call over the tap net and the ten gated nets.
The tree builder then took each clock gate's pin as a plain sink, so the gated
branches came out late by their own depth::

    [WARNING CTS-0928] By the timer the registers of clk_core lie 192.5 ps apart

The SRAMs were worse. Their bank gate (``ICGx1``) drove four SRAM clock pins of
25 fF each across the bank channel through one shared buffer. The SRAM pins saw
227 ps of slew at FF, and the latency of the core clock spread from 131 ps (a
register at FF) to 540 ps (an SRAM at SS).

The tree is now built in two calls. The gated branches go first, then the SRAM
clock pins are hung on their bank gate through one ``BUFx8`` each at the pin,
and the tree from the trunk tap is built last, so that it balances the gates
against the depth below them. Each bank gate became an ``ICGx4`` placed at the
middle of its four SRAM clock pins. The first run of that order still left the
SRAM buffers 20 um from their pins, because the placement fences of the bank
channels took no new cell. The fences are released at the start of the tree
stage, once the cells they hold are placed.

.. list-table:: Core clock at SS, estimated wires after the tree
   :header-rows: 1

   * - build
     - latency min to max (ps)
     - skew (ps)
   * - gates first, ``ICGx4``, SRAM buffers pushed out of the channel
     - 240 to 303
     - 63
   * - gates first, fences released
     - 233 to 268
     - 35

Routing
-------

The first detailed route ended with 10 violations on M4, all at macro edges.
The back-to-back SRAM columns stood 20 nm apart and the stacked SRAMs touched,
so their M4 obstructions broke the spacing rules and hemmed in the corner pins::

    Violations left: 8 Metal Spacing on M4, 2 Corner Spacing on M4.
      4 at ( 122.29 79.10 ) - ( 122.31 79.10 ): pins or wires hemmed in by obstructions or supply wires

The floorplan now leaves ``bank_gap`` (0.48 um) between back-to-back columns
and between stacked SRAMs, and the route is clean.

The trunk rule was first set at twice the width and spacing. The router wrote
the whole trunk as taper at the default width, because the M6 and M7 width
table of the kit allows 0.032, 0.16, 0.288, 0.416 and 0.544 um only. The rule
now uses 0.16 um with 0.072 um spacing, the spacing that the table asks of
wires that wide, and all but 4 um of the trunk keeps it.

Electrical check
----------------

The first partial sign-off (``route-signoff-1``) failed the slew check on 20
scan enable pins (360 ps against 320 ps at SS, in both modes). The scan enable
is held constant by case analysis in each mode, so the timer saw no slew on its
nets and no repair touched them. The tree and global route stages now lift the
case for ``repair_design`` and read the constraints again after it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tree
     - global route
     - final
     - sign-off
   * - setup WNS at SS (ps)
     - 19.5
     - 19.4
     - 23.0
     - 29.4
   * - hold WNS at FF (ps)
     - 15.0
     - 15.0
     - 12.8
     - 12.6 (11.8 in shift)
   * - hold buffers
     - 482
     - 658
     - 658
     -
   * - overflow
     -
     - 0
     -
     -
   * - router violations
     -
     -
     - 0
     - 0
   * - insertion SS / TT / FF (ps)
     - 268 / 202 / 165
     -
     - 230 / 168 / 134
     - 217 (its latency figure)
   * - skew SS / TT / FF (ps)
     - 35 / 29 / 25
     -
     - 32 / 21 / 17
     - 17 (its skew figure)
   * - clock slew at TT (ps)
     -
     -
     -
     - 34

The tree column is timed on estimated wires and the final column on the
extracted SPEF. The insertion and skew of ``make clock-report`` take each pin's
latency as the middle of its early and late arrival, over every register and
SRAM clock pin. Sign-off counts its own way, as noted in the last column.
Paths into and out of the SRAMs rest on the typical-only view of
``fakeram7_128x64`` and are estimates.

Checks
------

``make clock-report`` was seen to fail on two bad inputs: with
``CLOCK_MAX_SKEW=20`` it failed at SS and TT (32.2 and 21.2 ps), and on a copy
of ``6_final.def`` with the clock pin of ``u_coef_in.buffer[0][0]`` cut from its
net it failed at every corner on that unclocked pin. The fill check of the
detailed route stage failed on a copy of ``5_route.odb`` with ten fill cells
removed (20 empty sites).

The equivalence checker proved ``6_final.v`` equal to the RTL, with
``scan_en`` held at 0.

Not run here: power, IR drop, the RTL and netlist benches, mutants, crossings
and the constraint checks of sign-off. The ``lock`` and ``design`` checks belong
to the full run.
