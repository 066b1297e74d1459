Chenab-ITX integration
======================

``chenab_itx`` is delivered as one flat hardened ASAP7 block of 162.864 x
101.790 um, with eight ``fakeram7_128x64`` SRAMs inside it. It runs its core
on ``clk_core`` at 943 ps and its AHB-Lite register slave on ``clk_fabric``
at 2.5 ns. The ports, the streams, the registers and the reset behaviour are
specified in "Chenab-ITX interface", and the design in "Chenab-ITX
specification".

What you receive
----------------

You build the views from the routed block with ``make route`` followed by
``make handoff``. The hand-off target takes the files of the final stage as
they stand and never starts the layout flow. It writes everything into
``build/handoff/``, checks the views against the routed block and lists their
SHA-256 sums in ``chenab_itx.sha256``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``chenab_itx.gds``
     - the layout, a copy of the final stage's GDS. The SRAMs are black boxes
       in it, as the kit ships no layout for them.
   * - ``chenab_itx.lef``
     - the abstract, with the signal pins on their layers, the supply pins on
       M9 and obstructions over the whole block on M1 to M9
   * - ``chenab_itx_ss.lib``, ``chenab_itx_tt.lib``, ``chenab_itx_ff.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each written from the extracted layout in a session that
       had only that corner loaded
   * - ``chenab_itx.v``
     - the final netlist, without fill cells
   * - ``chenab_itx.spef``
     - the parasitics of the routed block. The kit has one set of extraction
       rules, so this one file serves every corner.
   * - ``chenab_itx_func.sdc``, ``chenab_itx_shift.sdc``
     - the constraints of the functional and the scan shift mode as sign-off
       reads them, each resolved into one file
   * - ``chenab_itx_acc_loop.txt``
     - the accumulator-loop report, the worst loop slack of each lane at SS
       and FF, run afresh on the routed block
   * - ``chenab_itx_stalls.txt``
     - the array stall count of the alternating run, taken from the bench
       check of a sign-off run whose RTL and testbench equal the checkout

The two reports gave the results below.

.. list-table::
   :header-rows: 1

   * - report
     - result
     - run
   * - accumulator loop, worst setup slack at SS
     - 77.8 ps (lane 0)
     - route-2
   * - accumulator loop, worst hold slack at FF
     - 45.7 ps (lane 0)
     - route-2
   * - array stall cycles after the alternating run
     - 0
     - signoff-3

The resolved SDC files still source the sign-off command's own helper for the
mean clock arrival, because the port budgets depend on it. You need that
command on your machine to read them.

The stall count is taken from ``build/signoff/chenab_itx/report.json`` by
default. The hand-off fails when that run read other RTL or testbench files
than the checkout. In that case, run ``make handoff-bench``, which runs the
sign-off bench alone into ``build/handoff/bench/``, and give ``make handoff``
the setting ``HANDOFF_SIGNOFF_REPORT=build/handoff/bench/report.json``.

Connecting the block
--------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` enters on M7 at the southwest corner, 1.5 um from the west end of
the south edge, where the media clock spine is expected. ``clk_fabric`` enters
on the south edge west of the AHB pins. The two clocks are asynchronous to
each other, and every crossing between them lies inside the block.

Both resets are synchronous and active low, and both clocks must run while a
reset is low. You must hold ``rst_core_n`` low for at least 16 ``clk_core``
cycles and ``rst_fabric_n`` for at least 4 ``clk_fabric`` cycles. Either
reset can be applied alone. "Chenab-ITX interface", section Resets, gives what
each one clears and how the ports behave around it.

Streams, AHB-Lite and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient stream enters on the west edge and the residual stream leaves
on the east edge, both on ``clk_core``. Every core clock output is driven
straight from a flip-flop at the pin. Connect the AHB-Lite slave and ``irq``
to the fabric on ``clk_fabric`` along the south edge. ``irq`` is a level
interrupt, active high. The framing of the streams and the register map are
in "Chenab-ITX interface", sections Coefficient stream, Residual stream,
Register map and AHB-Lite transfers.

Scan
~~~~

The block has nine scan chains with their ports on the north edge. Chains 0
to 7 are on ``clk_core`` and chain 8 is on ``clk_fabric``. You must hold
``scan_en`` low in functional operation. In shift mode both clocks run at
10 ns, and the scan ports have a budget of 4 ns each way. The shift
constraints are in ``chenab_itx_shift.sdc``. The timing views describe the
functional mode only, in which ``scan_en`` is held low, so they carry no arcs
for it.

Port budgets and clocking
-------------------------

Every port budget counts from the mean clock arrival at the block's own
registers, not from the clock pin. The insertion delay of the block therefore
cancels, and your side must meet the budgets against the same mean arrival.
The minimum input and output delay of every port is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max (ps)
     - output delay, max (ps)
   * - ``rst_core_n``, coefficient and residual streams, scan chains 0 to 7
     - ``clk_core``
     - 425
     - 380
   * - ``rst_fabric_n``, AHB-Lite, ``irq``, scan chain 8
     - ``clk_fabric``
     - 1,250
     - 1,250
   * - every port, in shift mode
     - both, at 10 ns
     - 4,000
     - 4,000

Every output is budgeted for a load of 10 fF. The budgets are derived in
"Chenab-ITX specification", section Timing budget.

The clock report of run route-2 measured the latency from each clock pin to
the register and SRAM clock pins of the routed block.

.. list-table:: Clock latency of the routed block (run route-2)
   :header-rows: 1

   * - corner
     - ``clk_core`` mean (ps)
     - ``clk_core`` insertion (ps)
     - ``clk_core`` skew (ps)
     - ``clk_fabric`` mean (ps)
   * - SS
     - 208.5
     - 233.4
     - 33.4
     - 73.1
   * - TT
     - 153.5
     - 170.5
     - 23.2
     - 51.9
   * - FF
     - 123.3
     - 136.0
     - 19.3
     - 40.6

The core clock insertion delay stays below 350 ps and its skew below 80 ps at
every corner, so you can balance the block against its neighbours with the
clock tree figures of the timing views. The views were checked with the
results below, measured on the views that ``make handoff`` wrote from the
route-2 layout. Clock-to-output is given at the smallest clock slew and load
of the tables.

.. list-table:: Timing views of the route-2 layout
   :header-rows: 1

   * - corner
     - ``clk_core`` to ``resid_valid``, late (ps)
     - ``clk_core`` to ``resid_valid``, early (ps)
     - ``clk_core`` minimum period (ps)
   * - SS
     - 361.4
     - 334.8
     - 925.9
   * - TT
     - 255.7
     - 238.2
     - 653.1
   * - FF
     - 196.7
     - 184.2
     - 510.4

Note the following about the timing views.

* They were written from constraints without the port driving cells, so that
  no driver is counted into their arcs. Give the block's inputs the drivers of
  your own top.
* Their arcs already contain the block's on-chip variation derates (5% on the
  cells and wires and 10% on the SRAMs). A derate that your top applies to
  the block's instance comes on top of that.
* They leave out the bounds on the paths between ``clk_core`` and
  ``clk_fabric``. Those paths start and end inside the block, where sign-off
  checks them.
* The area in the views is the area of the block's cells and SRAMs
  (9,112 um2). Plan your floorplan with the outline of the LEF.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. They are
1.6 um wide and run the height of the core, 8 for ``VDD`` and 9 for
``VSS``. The IR drop below was analysed with an ideal supply on every strap,
so you must connect every one of them from above.

.. list-table:: Power and IR drop (run signoff-3, workload test, TT, 943 ps)
   :header-rows: 1

   * - figure
     - value
   * - total power
     - 50.8 mW
   * - SRAMs
     - 29.5 mW
   * - clock network
     - 4.1 mW
   * - leakage
     - 1.06 mW
   * - static IR drop, ``VSS``
     - 2.48%
   * - static IR drop, ``VDD``
     - 1.95%

These figures are estimates, because the SRAM's Liberty view is typical-only
and its power is only what that view states, with the specification's
2.5 mW for each macro. The drop of your
top's grid adds to the block's own, and the two together must stay within
the specification's 3%. With 2.48% in the block, that leaves 0.52% for your
grid.

Floorplan
---------

The die is 162.864 x 101.790 um (16,578 um2), fixed at run place-1, and the
core inside it is 160.704 x 99.630 um. Signals route on M2 to M7 inside the
block, and M8 and M9 carry power only. Because the abstract obstructs M1 to M9
over the whole block, your router must reach every pin from outside the edge
and cannot cross the block.

.. list-table:: Pins of the route-2 layout
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``rst_core_n`` at the south end, coefficient stream
     - 69
     - M4, M6
   * - east
     - residual stream, south of the SRAM block
     - 67
     - M4, M6
   * - south
     - ``clk_core`` at the west end, ``clk_fabric``, ``rst_fabric_n``,
       AHB-Lite, ``irq``
     - 97
     - M5, M7
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - M5, M7

Place the decoder's coefficient source west of the block and its residual
sink east of it, next to the stream pins. The SRAMs sit in the northeast
corner of the block.

Sign-off status
---------------

The route-2 layout passed a whole sign-off run (signoff-3, SIGNOFF PASS) in
both modes at SS, TT and FF. The paths into and out of the SRAMs, the power
and the IR drop in that run rest on the typical-only view of
``fakeram7_128x64`` and are estimates.

Sign-off does not judge the hand-off views against the layout. ``make
handoff`` checks that the LEF pins equal the top's ports in name and
direction, that the supply pins lie on M9, that each Liberty view loads in
OpenSTA with every port, has arcs from ``clk_core`` to every stream output and
checks at every stream input, and that the TT and FF views are faster than the
SS view. It also reads each delivered SDC file and its source in the timer and
requires the same constraints from both. ``make handoff-check-bad`` runs these
checks on broken copies, where each must fail. The hand-off does not compare
the views' arcs with a flat timing run of the block.
