Chenab-ITX integration
======================

``chenab_itx`` is delivered as one flat hardened ASAP7 block of 162.864 x
101.790 um, with eight ``fakeram7_128x64`` SRAMs inside it. It runs its core
on ``clk_core`` at 943 ps and its AHB-Lite register slave on ``clk_fabric``
at 2.5 ns. The ports, the streams, the registers and the reset behaviour are
specified in "Chenab-ITX interface", and the design in "Chenab-ITX
specification".

The figures in this document belong to release 1.0 (commit cf2af95), whose
layout is route-2. The release's sign-off run, hand-off run and the SHA-256
of every view are recorded in ``runs/release-1.0.rst``. Release 1.1 (commit
a831646) adds the ERR_BLOCK register as an ECO on that layout and keeps its
outline, pins, LEF and clock tree. Its views passed the same checks, with
the top on each of its SS and FF views within 0.26 ps of its flat block, and
its sign-off and SHA-256 list are in ``runs/release-1.1.rst``. ``make handoff`` writes the 1.1
views.

What you receive
----------------

You build the views from the routed block with ``make route`` followed by
``make handoff``. The hand-off target takes the files of the final stage as
they stand and never starts the layout flow. It writes everything into
``build/handoff/``, checks the views against the routed block, lists their
SHA-256 sums in ``chenab_itx.sha256`` and prints that list at its end.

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
     - functional timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
   * - ``chenab_itx_shift_ss.lib``, ``chenab_itx_shift_ff.lib``
     - scan shift timing views at SS and FF
   * - ``chenab_itx.v``
     - the final netlist, without fill cells
   * - ``chenab_itx.spef``
     - the parasitics of the routed block. The kit has one set of extraction
       rules, so this one file serves every corner.
   * - ``chenab_itx_func.sdc``, ``chenab_itx_shift.sdc``
     - the constraints of the functional and the scan shift mode, each in one
       file that sources nothing
   * - ``chenab_itx_acc_loop.rst``
     - the accumulator-loop report: the worst loop slack of each lane at SS
       and FF and the clock arrival at every accumulator register, run afresh
       on the routed block
   * - ``chenab_itx_stalls.rst``
     - the array stall count of the alternating run, taken from the bench
       check of a sign-off run whose RTL and testbench equal the checkout

Each of the two reports names the routed files by their SHA-256, the commit
of the checkout and the run that it came from. They gave the results below on
the route-2 layout.

.. list-table::
   :header-rows: 1

   * - report
     - result
     - run
   * - accumulator loop, worst setup slack at SS
     - 77.8 ps (lane 0)
     - ``make handoff`` in the release-1.0 clone
   * - accumulator loop, worst hold slack at FF
     - 45.7 ps (lane 0)
     - ``make handoff`` in the release-1.0 clone
   * - array stall cycles after the alternating run
     - 0
     - release-1.0 sign-off run

The stall count is taken from ``build/signoff/chenab_itx/report.json`` by
default. The hand-off stops with an error, naming the files, when that run
read other RTL or testbench files than the checkout or another layout than
the routed block. In that case, run ``make handoff-bench``, which runs the
sign-off bench alone into ``build/handoff/bench/``, and give ``make handoff``
the setting ``HANDOFF_SIGNOFF_REPORT=build/handoff/bench/report.json``.

The delivered SDC files can be read without the sign-off command. Its helper
for the mean clock arrival is resolved for the routed block, so every port
budget names its clock and the register whose clock arrival it counts from.
That register was chosen with SS, TT and FF loaded together, as the one
nearest the mean arrival at every corner. It lies within 0.05 ps of the mean
for ``clk_core`` and within 0.02 ps for ``clk_fabric`` at each corner. The
working constraints choose their register anew in every session, so a
session with one corner loaded can name another register, nearer that
corner's mean.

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
constraints are in ``chenab_itx_shift.sdc``, and the shift views carry the
arcs of ``scan_en``, ``scan_in`` and ``scan_out``. Every ``scan_out`` is
gated by ``scan_en`` and reads 0 outside shift.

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
clock tree figures of the timing views.

Timing views
------------

Each view was written from the extracted layout in a session that had one
corner and one mode loaded. Use the views of the mode that you time.

.. list-table::
   :header-rows: 1

   * - mode
     - views
     - constraints they were written from
   * - functional
     - ``chenab_itx_ss.lib``, ``chenab_itx_tt.lib``, ``chenab_itx_ff.lib``
     - ``func.sdc``, ``scan_en`` held low
   * - scan shift
     - ``chenab_itx_shift_ss.lib``, ``chenab_itx_shift_ff.lib``
     - ``shift.sdc`` with ``scan_en`` free

The functional views carry no arcs for ``scan_en``, which is held low, and
none for ``scan_out``, which then reads 0. The shift views were written with
both clocks at 10 ns and the shift budgets, but with ``scan_en`` free instead
of held high, because a port held by case analysis gets no arc in a timing
model. They therefore also time the functional paths at 10 ns. In a trial on
the route-2 layout, an SS view written with ``scan_en`` held high had
``scan_in`` and ``scan_out`` arcs within 1.6 ps of these.

The views were checked with the results below, measured on the views that
``make handoff`` wrote from the route-2 layout. Every figure is taken at the
smallest clock slew and load of the tables, and a setup or hold figure is the
larger of rise and fall.

.. list-table:: Functional views of the route-2 layout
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

.. list-table:: Shift views of the route-2 layout
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
   * - ``clk_core`` to ``scan_out[0]``, late
     - 408.4
     - 218.9
   * - ``clk_core`` to ``scan_out[0]``, early
     - 384.7
     - 208.6
   * - ``scan_en`` to ``scan_out[0]``, late
     - 524.3
     - 270.2
   * - ``scan_en`` setup, hold to ``clk_core``
     - 1,058.7, 233.7
     - 488.7, 136.1
   * - ``scan_en`` setup, hold to ``clk_fabric``
     - 699.9, -192.5
     - 344.8, -93.7
   * - ``scan_in``, worst setup, worst hold
     - 218.6, 143.0
     - 93.0, 91.9

Derates
~~~~~~~

The block's on-chip variation derates (5% on cells and wires and 10% on the
SRAMs) are in the timing checks of the views (setup, hold, minimum period and
pulse width), but not in their delay arcs (clock-to-output, ``scan_en`` to
``scan_out`` and the clock tree). The view writer leaves the derates out of
delays and keeps them in checks. Give the block's instance your top's cell
and wire derates, which then count once in its delays, and exempt the block
from any derate of timing checks with these two lines in your top's timer:

.. code-block:: tcl

   set_timing_derate -early -cell_check 1.0 [get_lib_cells */chenab_itx]
   set_timing_derate -late -cell_check 1.0 [get_lib_cells */chenab_itx]

Do not give the block's instance a cell delay derate of 1.0, because that
drops the 5% from its clock-to-output. Every output of the block is driven
from a flip-flop, so no delay arc of the views passes an SRAM, and your 5%
is the block's own derate on all of them. If your sign-off requires a
derate on every instance, record the two lines as an exception with this
reason.

``make handoff`` checks the setting on a top that instantiates one view. It
times that top in OpenSTA with clocks propagated and 5% derates on cells,
wires and checks, and compares it with the flat routed block timed with its
SPEF at the same corner. This is done at SS with the SS view and at FF with
the FF view, and every timer session has one corner loaded. The comparison
takes one input and one output of each interface.

.. list-table:: Ports of the arc comparison
   :header-rows: 1

   * - interface
     - clock
     - input
     - output
   * - coefficient stream
     - ``clk_core``
     - ``coef_valid``
     - ``coef_ready``
   * - residual stream
     - ``clk_core``
     - ``resid_ready``
     - ``resid_valid``
   * - AHB-Lite
     - ``clk_fabric``
     - ``ahb_hsel``
     - ``ahb_hreadyout``
   * - interrupt
     - ``clk_fabric``
     -
     - ``irq``

Both sides take the input and output delays from the clock edge, with 10 fF
on each output. At each corner the check compares the setup and hold slack
of every input and the late and early arrival of every output. It requires
an arrival within 1% or 1 ps of the flat one, whichever is larger, and a
slack within 1 ps. It also requires every flat arrival to be shorter at FF
than at SS, which a flat session with the slow corner's delays would not be.

.. list-table:: Top against the flat block, route-2 layout (``make handoff-check`` into ``build/handoff-arc``)
   :header-rows: 1

   * - interface
     - figure
     - SS, flat (ps)
     - SS, top (ps)
     - FF, flat (ps)
     - FF, top (ps)
   * - coefficient stream
     - ``coef_valid`` setup slack
     - 762.66
     - 762.66
     - 845.71
     - 845.71
   * -
     - ``coef_valid`` hold slack
     - -149.69
     - -149.69
     - -92.25
     - -92.25
   * -
     - ``coef_ready`` late arrival
     - 378.50
     - 378.62
     - 204.47
     - 204.69
   * -
     - ``coef_ready`` early arrival
     - 312.56
     - 312.30
     - 173.87
     - 173.76
   * - residual stream
     - ``resid_ready`` setup slack
     - 699.01
     - 699.01
     - 815.19
     - 815.19
   * -
     - ``resid_ready`` hold slack
     - -121.70
     - -121.70
     - -84.00
     - -84.00
   * -
     - ``resid_valid`` late arrival
     - 396.26
     - 396.39
     - 214.96
     - 215.17
   * -
     - ``resid_valid`` early arrival
     - 327.85
     - 327.71
     - 182.22
     - 182.11
   * - AHB-Lite
     - ``ahb_hsel`` setup slack
     - 2,179.06
     - 2,179.05
     - 2,336.36
     - 2,336.28
   * -
     - ``ahb_hsel`` hold slack
     - 20.78
     - 20.78
     - 0.51
     - 0.51
   * -
     - ``ahb_hreadyout`` late arrival
     - 198.82
     - 198.98
     - 103.66
     - 103.75
   * -
     - ``ahb_hreadyout`` early arrival
     - 164.63
     - 164.63
     - 89.13
     - 89.13
   * - interrupt
     - ``irq`` late arrival
     - 205.08
     - 205.24
     - 106.40
     - 106.48
   * -
     - ``irq`` early arrival
     - 170.94
     - 170.94
     - 91.62
     - 91.63

The largest differences were 0.26 ps in an arrival and 0.08 ps in a slack.
The same run, with the top's setting changed, gave the largest differences
below. A cell delay derate of 1.0 on the block moves every arrival, and
keeping the check derate on the block moves the input slacks.

.. list-table:: Largest difference from the flat block, route-2 layout
   :header-rows: 1

   * - top setting
     - SS arrival (ps)
     - SS slack (ps)
     - FF arrival (ps)
     - FF slack (ps)
   * - as given above
     - 0.26
     - 0.01
     - 0.22
     - 0.08
   * - without the check exemption
     - 0.26
     - 14.66
     - 0.22
     - 6.87
   * - with a cell delay derate of 1.0
     - 18.75
     - 0.01
     - 10.03
     - 0.08

Without the check exemption, the hold slack of ``ahb_hsel`` at FF moves by
only 0.43 ps, within the 1 ps, because its hold constraint is close to zero.
The other inputs at FF move by 3.47 ps or more and fail the check.

The hold slacks of ``coef_valid`` and ``resid_ready`` are negative here only
because the comparison counts each input from the clock edge at the pin.
Against its port budget, which counts from the mean clock arrival, every
input meets hold.

Note the following about the timing views.

* They were written from constraints without the port driving cells, so that
  no driver is counted into their arcs. Give the block's inputs the drivers of
  your own top.
* Time your top with propagated clocks. With an ideal clock, OpenSTA leaves
  the block's internal clock latency out of its arcs (167.3 ps in place of
  396.4 ps from ``clk_core`` to ``resid_valid`` in the comparison above).
* They leave out the bounds on the paths between ``clk_core`` and
  ``clk_fabric``. Those paths start and end inside the block, where sign-off
  checks them.
* Their area is the area of the die in the LEF, 16,577.93 um2, which your top
  must reserve for the block.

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

Release 1.0 on the route-2 layout passed a whole sign-off run with the
release bars (release-1.0, SIGNOFF PASS, 30 checks, the locked limits
compared and nothing pending) in both modes at SS, TT and FF. The paths into and out of the SRAMs, the power
and the IR drop in that run rest on the typical-only view of
``fakeram7_128x64`` and are estimates.

Sign-off does not judge the hand-off views against the layout. ``make
handoff`` checks that the LEF pins equal the top's ports in name and
direction, that the supply pins lie on M9 and that each Liberty view loads in
OpenSTA with every port and has the area of the LEF outline. It checks that
each functional view has arcs from ``clk_core`` to every stream output and
checks at every stream input, that each shift view has arcs to every
``scan_out`` from its chain's clock and from ``scan_en``, and checks at every
``scan_in`` and at ``scan_en``, and that the TT and FF views are faster than
the SS view. It compares the top against the flat block as above, and
requires this guide to state the derate setting that the comparison used. It
also reads each delivered SDC file and its source in the timer, with the three
corners and the parasitics loaded, requires the same constraints from both
and fails on a delivered file that sources a file or names ``/opt``. ``make
handoff-check-bad`` runs these checks, and the two report documents, on
broken copies, where each must fail.
