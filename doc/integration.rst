Chenab-ITX integration
======================

``chenab_itx`` is delivered as one flat hardened ASAP7 block of 162.864 x
101.790 um, with eight ``fakeram7_128x64`` SRAMs inside it. This block is the
1.2 GHz speed grade ``chenab_itx_g12``, whose module and LEF macro keep the
name ``chenab_itx``. It runs its core on ``clk_core`` at 833 ps and its
AHB-Lite register slave on ``clk_fabric`` at 2.5 ns. The ports, the streams,
the registers and the reset behaviour are specified in "Chenab-ITX interface",
and the design in "Chenab-ITX specification". Release 2.1 is the same grade
with clusters of spare cells in its base layers, so that a fix inside the
block can later be made in the metal layers alone (section Spare cells). It
keeps the die, the pins, the function and the port budgets of release 2.0.
Release 2.2 adds the DONE_ON_IDLE mode of the BLOCK_DONE interrupt as a
metal-only change of the routed layout of release 2.1 (section Interrupt on
drain), and keeps its die, pins and port budgets. Release 3.0 is a new layout
of the grade with the function of release 2.2 cycle for cycle, the die and
pins of release 1.0, and 71 register clock gates, which take the standard
cells' power on the workload from 24.74 mW to 18.26 mW (section Power). Its
spare grid is denser (section Spare cells), and its timing views are new.

The grade replaces the 1.06 GHz block of releases 1.0 and 1.1 in place. It has
the die of that block, its pins in the same shapes and order, and the function
of release 1.1, which added the ERR_BLOCK register to release 1.0. The LEF of
release 2.0 is textually identical to the 1.0 LEF from the MACRO line to the
obstructions, with the size and all 254 pins. This was checked against the 1.0
LEF rebuilt from commit cf2af95, whose SHA-256 equals the one in the 1.0
release list. Releases 1.0 (commit cf2af95), 1.1 (commit a831646) and 2.0
(commit 2ef01d2) can still be rebuilt from their commits, and their figures
are recorded in ``runs/release-1.0.rst``, ``runs/release-1.1.rst`` and
``runs/release-2.0.rst``.

The figures in this guide were measured on the grade's layout of run
g12-route-2. The figures of the views and of the two reports come from the
hand-off of the g12-route-2 layout (``make handoff`` in the working tree).
The hand-off of release 2.0 (commit 2ef01d2) wrote the same views, netlist,
SPEF and GDS byte for byte, and ``runs/release-2.0.rst`` lists their SHA-256.
The sign-off figures come from sign-off run g12-2. All these are figures of
release 2.0. The spare cells of release 2.1 change its power, clock tree, cell
count and utilization. This guide gives those figures of 2.1 from its layout,
that of run g21-route-1, and from the whole sign-off run g21-1 on that
layout. The sections Power, Spare cells and Sign-off status give the figures
of release 3.0 from its release run, release-3.0, and its power breakdown from
run record-30 on the same layout. Every other figure is that of release 2.0
and names its run; for release 3.0 the hand-off writes its own timing views,
whose figures ``runs/release-3.0.rst`` gives.

What you receive
----------------

You build the views from the routed block with ``make route`` followed by
``make handoff``. The hand-off target takes the files of the final stage as
they stand and does not start the layout flow. It writes everything into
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
       rules, so this one file serves all corners.
   * - ``chenab_itx_func.sdc``, ``chenab_itx_shift.sdc``
     - the constraints of the functional and the scan shift mode, each in one
       file that sources nothing
   * - ``chenab_itx_acc_loop.rst``
     - the accumulator-loop report: the worst loop slack of each lane at SS
       and FF and the clock arrival at each accumulator register, run afresh
       on the routed block
   * - ``chenab_itx_stalls.rst``
     - the array stall count of the alternating run, taken from the bench
       check of a sign-off run whose RTL and testbench equal the checkout

Each of the two reports names the routed files by their SHA-256, the commit
of the checkout and the run that it came from. They gave the results below on
the g12-route-2 layout.

.. list-table::
   :header-rows: 1

   * - report
     - result
     - run
   * - accumulator loop, worst setup slack at SS
     - 64.3 ps (lane 0)
     - the hand-off of the g12-route-2 layout (``make handoff`` in the
       working tree)
   * - accumulator loop, worst hold slack at FF
     - 47.4 ps (lane 1)
     - the hand-off of the g12-route-2 layout (``make handoff`` in the
       working tree)
   * - array stall cycles after the alternating run
     - 0
     - sign-off run g12-2

The stall count is taken from ``build/signoff/chenab_itx_g12/report.json`` by
default. The hand-off stops with an error, naming the files, when that run
read other RTL or testbench files than the checkout or another layout than
the routed block. In that case, run ``make handoff-bench``, which runs the
sign-off bench alone into ``build/handoff/bench/``, and give ``make handoff``
the setting ``HANDOFF_SIGNOFF_REPORT=build/handoff/bench/report.json``. The
hand-off of the g12-route-2 layout was given the report of sign-off run g12-2
with this setting.

The delivered SDC files can be read without the sign-off command. Its helper
for the mean clock arrival is resolved for the routed block, so each port
budget names its clock and the register whose clock arrival it counts from.
That register was chosen with SS, TT and FF loaded together, as the one
nearest the mean arrival at all three corners. In the hand-off of the
g12-route-2 layout it lies within 0.08 ps of the mean for ``clk_core`` and
within 0.04 ps for ``clk_fabric`` at each corner. The working constraints
choose their register anew in each session, so a session with one corner
loaded can name another register, nearer that corner's mean.

Connecting the block
--------------------

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` enters on M7 at the southwest corner, 1.5 um from the west end of
the south edge, where the media clock spine is expected. ``clk_fabric`` enters
on the south edge west of the AHB pins. The two clocks are asynchronous to
each other, and all crossings between them lie inside the block.

Both resets are synchronous and active low, and both clocks must run while a
reset is low. You must hold ``rst_core_n`` low for at least 16 ``clk_core``
cycles and ``rst_fabric_n`` for at least 4 ``clk_fabric`` cycles. Either
reset can be applied alone. "Chenab-ITX interface", section Resets, gives what
each one clears and how the ports behave around it.

Streams, AHB-Lite and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient stream enters on the west edge and the residual stream leaves
on the east edge, both on ``clk_core``. Each core clock output is driven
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
arcs of ``scan_en``, ``scan_in`` and ``scan_out``. Each ``scan_out`` is
gated by ``scan_en`` and reads 0 outside shift.

Interrupt on drain
------------------

From release 2.2 the BLOCK_DONE interrupt can be raised when the block has
drained, that is when no accepted block is left to output, instead of once
for each output block. You select this mode with CTRL bit 1, DONE_ON_IDLE.
The cycles of both modes are given in "Chenab-ITX interface", section
BLOCK_DONE on drain.

Driver
~~~~~~

A driver uses the mode in these steps.

1. Read ID. Release 2.2 reads version 3 in bits ``[15:8]``. Release 2.1 and
   earlier read version 2 or 1, and there CTRL bit 1 reads 0 and ignores
   writes.
2. Write CTRL with bit 1 set and bit 0 kept at the BIT_DEPTH you use, 0x2 for
   8 bits or 0x3 for 10 bits. A CTRL write sets both bits.
3. Set IRQ_ENABLE bit 0, together with the error bits that you handle.
4. On the interrupt, write 1 to IRQ_STATUS bit 0 to clear BLOCK_DONE, and
   then read BLOCKS_OUT. The blocks done since the previous interrupt are the
   difference to the value of the previous read, taken modulo 2^32.

Clear BLOCK_DONE before you read BLOCKS_OUT. A drain after the clear then
sets BLOCK_DONE again, and the count that you read includes all blocks up to
the drain that raised the interrupt. It can also include blocks of a later
burst, which the next interrupt does not count again. If you read first and
clear afterwards, a drain between the two is cleared with the old event, and
its blocks wait for a later interrupt. Do not write BLOCKS_OUT to clear it
while blocks are output, because a write wins over a count in the same cycle
and that block is then not counted.

The same steps work on release 2.1, where BLOCK_DONE comes for each block. An
interrupt there can find a difference of 0, when the read at the previous
interrupt already counted its block. You can change DONE_ON_IDLE while
blocks are in flight. A CTRL write around a block's end neither loses the
block's event nor raises a second one.

Bursts, gaps and paced streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event marks a drain, not the end of a CTU. STATUS.BUSY is high while a
block is accepted and not yet output, and the event is raised when BUSY
falls. A burst gives one event when BUSY stays high from its first header to
its last block. This holds when each header of the burst is accepted before
the ``resid_last`` transfer of the block before it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - coefficient stream
     - BLOCK_DONE events with DONE_ON_IDLE at 1
   * - a burst whose every header is accepted before the previous block's
       ``resid_last`` transfer
     - one, after the last block of the burst
   * - the same burst with a gap in which the block drains
     - one more for each such gap
   * - a paced stream that drains after each block
     - one for each block, as with DONE_ON_IDLE at 0

Headers are accepted in stream order, after the last data beat of the block
before. Send the blocks of a CTU back to back, so that each header is
accepted while the block before it is still in the pipeline. A block whose
header is accepted keeps BUSY high until it is output, also while its data
beats are still to come. End the last block of a burst with ``coef_last``.
A block that has not ended is not output and keeps BUSY high, so the event
waits until the next header ends it.

At the 4K60 load a 16x16 block takes far less time than one instance has for
it ("Chenab-ITX specification", section DONE_ON_IDLE). If your parent spreads
its blocks evenly over time, BUSY falls after almost every block, and the
mode raises as many interrupts as the per-block mode. It saves interrupts
only when the parent pushes the blocks of a CTU as one burst.

Port budgets and clocking
-------------------------

Each port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The insertion delay of the block therefore
cancels, and your side must meet the budgets against the same mean arrival.
The minimum input and output delay of all ports is 0. The budgets are those
of the 1.06 GHz block in picoseconds, now against the shorter core period.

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
   * - all ports, in shift mode
     - both, at 10 ns
     - 4,000
     - 4,000

Each output is budgeted for a load of 10 fF. The budgets are derived in
"Chenab-ITX specification", section Timing budget.

The clock report of the g12-route-2 layout (``make clock-report``) measured
the latency from each clock pin to the register and SRAM clock pins of the
routed block. The largest ``clk_core`` latency is the insertion delay.

.. list-table:: Clock latency of the routed block (clock report of run g12-route-2)
   :header-rows: 1

   * - corner
     - ``clk_core`` min (ps)
     - ``clk_core`` mean (ps)
     - ``clk_core`` max (ps)
     - ``clk_core`` skew (ps)
     - ``clk_fabric`` mean (ps)
   * - SS
     - 198.3
     - 214.0
     - 230.2
     - 31.9
     - 70.6
   * - TT
     - 146.9
     - 157.7
     - 168.9
     - 22.0
     - 50.5
   * - FF
     - 115.2
     - 127.1
     - 135.3
     - 20.1
     - 39.9

The core clock insertion delay stays below 350 ps and its skew below 80 ps at
each corner, so you can balance the block against its neighbours with the
clock tree figures of the timing views.

Release 2.1 adds 96 spare flops as sinks of the two clocks, 94 on
``clk_core`` and 2 on ``clk_fabric``, so its latency differs from that of
release 2.0. The clock report of run g21-route-1 counts 6,586 sink pins on
``clk_core``, 8 of them on the SRAMs, and 75 on ``clk_fabric``, against 6,492
and 73 in release 2.0. Use the figures of the release that you integrate.

.. list-table:: Clock latency of release 2.1 (clock report of run g21-route-1)
   :header-rows: 1

   * - corner
     - ``clk_core`` min (ps)
     - ``clk_core`` mean (ps)
     - ``clk_core`` max (ps)
     - ``clk_core`` skew (ps)
     - ``clk_fabric`` mean (ps)
   * - SS
     - 196.5
     - 213.6
     - 231.8
     - 35.3
     - 73.8
   * - TT
     - 146.3
     - 158.0
     - 170.5
     - 24.2
     - 52.8
   * - FF
     - 117.8
     - 127.9
     - 137.2
     - 19.4
     - 41.7

The spares add 1.6 ps of insertion delay and 3.4 ps of skew at SS, and the
core clock stays below 350 ps and 80 ps at each corner. Sign-off run g21-1
gives an insertion delay of 220.4 ps and a skew of 24.3 ps, against 220.7 ps
and 23.4 ps in sign-off run g12-2.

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
model. They therefore also time the functional paths at 10 ns.

The views gave the figures below in the hand-off of the g12-route-2 layout
(``make handoff`` in the working tree). Each figure is taken at the smallest
clock slew and load of the tables. A delay is that of the rising output, and
a setup or hold figure is the larger of rise and fall.

.. list-table:: Functional views (hand-off of the g12-route-2 layout)
   :header-rows: 1

   * - corner
     - ``clk_core`` to ``resid_valid``, late (ps)
     - ``clk_core`` to ``resid_valid``, early (ps)
     - ``clk_core`` minimum period (ps)
   * - SS
     - 358.5
     - 332.2
     - 816.2
   * - TT
     - 252.9
     - 235.9
     - 583.3
   * - FF
     - 194.6
     - 182.5
     - 463.6

.. list-table:: Shift views (hand-off of the g12-route-2 layout)
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
   * - ``clk_core`` to ``scan_out[0]``, late
     - 369.6
     - 207.8
   * - ``clk_core`` to ``scan_out[0]``, early
     - 350.1
     - 198.6
   * - ``scan_en`` to ``scan_out[0]``, late
     - 362.3
     - 178.0
   * - ``scan_en`` setup, hold to ``clk_core``
     - 1,002.1, 204.4
     - 491.3, 129.8
   * - ``scan_en`` setup, hold to ``clk_fabric``
     - 512.4, -226.2
     - 257.4, -108.0
   * - ``scan_in``, worst setup, worst hold
     - 219.4, 167.0
     - 92.0, 98.0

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
the FF view, and each timer session has one corner loaded. The comparison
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
of each input and the late and early arrival of each output. It requires
an arrival within 1% or 1 ps of the flat one, whichever is larger, and a
slack within 1 ps. It also requires each flat arrival to be shorter at FF
than at SS, which a flat session with the slow corner's delays would not be.

.. list-table:: Top against the flat block (hand-off of the g12-route-2 layout, ``make handoff`` in the working tree)
   :header-rows: 1

   * - interface
     - figure
     - SS, flat (ps)
     - SS, top (ps)
     - FF, flat (ps)
     - FF, top (ps)
   * - coefficient stream
     - ``coef_valid`` setup slack
     - 729.67
     - 729.67
     - 774.08
     - 774.08
   * -
     - ``coef_valid`` hold slack
     - -151.51
     - -151.51
     - -95.54
     - -95.54
   * -
     - ``coef_ready`` late arrival
     - 392.26
     - 392.37
     - 213.16
     - 213.37
   * -
     - ``coef_ready`` early arrival
     - 326.61
     - 326.49
     - 181.84
     - 181.74
   * - residual stream
     - ``resid_ready`` setup slack
     - 677.96
     - 677.96
     - 751.68
     - 751.68
   * -
     - ``resid_ready`` hold slack
     - -143.01
     - -143.01
     - -94.65
     - -94.65
   * -
     - ``resid_valid`` late arrival
     - 393.20
     - 393.33
     - 212.76
     - 212.98
   * -
     - ``resid_valid`` early arrival
     - 325.18
     - 325.05
     - 180.63
     - 180.52
   * - AHB-Lite
     - ``ahb_hsel`` setup slack
     - 2,151.99
     - 2,151.96
     - 2,319.10
     - 2,319.05
   * -
     - ``ahb_hsel`` hold slack
     - 12.84
     - 12.84
     - -0.78
     - -0.78
   * -
     - ``ahb_hreadyout`` late arrival
     - 196.49
     - 196.63
     - 103.07
     - 103.09
   * -
     - ``ahb_hreadyout`` early arrival
     - 162.72
     - 162.71
     - 88.49
     - 88.50
   * - interrupt
     - ``irq`` late arrival
     - 204.43
     - 204.57
     - 106.56
     - 106.57
   * -
     - ``irq`` early arrival
     - 168.87
     - 168.87
     - 91.68
     - 91.69

The largest differences were 0.22 ps in an arrival (``resid_valid`` late at
FF) and 0.05 ps in a slack (``ahb_hsel`` setup at FF). The top's setting is
required for this result. ``make handoff-check-bad`` runs the comparison
once without the check exemption and once with a cell delay derate of 1.0 on
the block, and the check must fail in both cases.

The hold slacks of ``coef_valid`` and ``resid_ready``, and that of
``ahb_hsel`` at FF, are negative here only because the comparison counts each
input from the clock edge at the pin. Against its port budget, which counts
from the mean clock arrival, each input meets hold. Sign-off run g12-2 timed
the inputs against these budgets and met hold at SS, TT and FF.

Note the following about the timing views.

* They were written from constraints without the port driving cells, so that
  no driver is counted into their arcs. Give the block's inputs the drivers of
  your top.
* Time your top with propagated clocks. With an ideal clock, OpenSTA leaves
  the block's internal clock latency out of its arcs.
* They leave out the bounds on the paths between ``clk_core`` and
  ``clk_fabric``. Those paths start and end inside the block, where sign-off
  checks them.
* Their area is the area of the die in the LEF, 16,577.93 um2, which your top
  must reserve for the block.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. They are
1.6 um wide and run the height of the core, 8 for ``VDD`` and 9 for
``VSS``, in the same shapes as in the 1.0 LEF. Inside the block the grid is
that of the 1.06 GHz block, except that the M7 straps lie at a pitch of
9.6 um instead of 19.2 um. The M8 and M9 straps are unchanged. The IR drop
below was analysed with an ideal supply on each M9 strap, so you must connect
all of them from above.

.. list-table:: Power and IR drop (workload test, TT, 833 ps)
   :header-rows: 1

   * - figure
     - release 2.0 (sign-off run g12-2)
     - release 2.1 (sign-off run g21-1)
     - release 3.0 (sign-off run release-3.0)
   * - SRAMs, 2.83 mW stated for each of the eight
     - 22.64 mW
     - 22.64 mW
     - 22.64 mW
   * - SRAMs, from their Liberty view
     - 10.59 mW
     - 10.59 mW
     - 10.59 mW
   * - flip-flops
     - 11.12 mW
     - 11.24 mW
     - 6.48 mW
   * - combinational cells
     - 8.62 mW
     - 8.61 mW
     - 8.47 mW
   * - clock network
     - 4.67 mW
     - 4.87 mW
     - 3.31 mW
   * - total power
     - 57.64 mW
     - 57.95 mW
     - 51.48 mW
   * - static IR drop, ``VSS``
     - 1.66%
     - 1.66%
     - 1.62%
   * - static IR drop, ``VDD``
     - 1.60%
     - 1.61%
     - 1.58%

In release 3.0 the SRAM group is 33.23 mW as before, and the standard cells
draw 18.26 mW in all. By unit (run record-30, ``runs/release-3.0-power.inc``)
the eight lanes draw 12.86 mW, the clock buffers 3.25 mW, the residual output
0.61 mW, the coefficient input 0.45 mW, the sequencer and type resolver
0.38 mW, the bank logic 0.20 mW, the spare cells 0.20 mW, the transpose write
0.17 mW, and the register unit, bridge, AHB-Lite slave and the rest 0.14 mW.
The 71 clock gates draw 0.06 mW of it. Sign-off gives 20.22 mW of internal
power, 7.52 mW of switching power and 1.10 mW of leakage, with the 22.64 mW
stated for the SRAMs added on top.

The five power rows add up to the total. In release 2.1 the clock network
draws 0.20 mW more than in release 2.0, for the 96 spare flops. Sign-off
reports the SRAMs as one group of 33.23 mW. That is the 22.64 mW which the
grade's limits state for the eight macros (2.83 mW each, the 2.5 mW of the
1.06 GHz block scaled by 1200 / 1060), plus the 10.59 mW that the Liberty view
of the macro gives on top of it. Of the 10.59 mW, 9.46 mW is the internal
power of the macros' pin arcs (1.18 mW for each macro, the same for all
eight), 1.03 mW their leakage (128.9 uW a macro in the view) and 0.09 mW the
switching power of the nets that the macros drive. Each macro is therefore
counted at about 4.15 mW, and the IR drop is analysed at this power.

By kind, release 2.0 gives 25.14 mW of internal power, 8.78 mW of switching
power and 1.08 mW of leakage. These 35.00 mW cover every cell and the Liberty
view of the SRAMs, but not the 22.64 mW stated for the SRAMs, which sign-off
adds to them. Of the leakage, 1.03 mW is that of the SRAMs and 0.05 mW that of
the standard cells at TT. For release 2.1, sign-off run g21-1 gives
25.35 mW of internal power, 8.88 mW of switching power and 1.07 mW of
leakage, and the same 33.23 mW for the SRAM group.

This breakdown was read from the sign-off report of run release-2.0, which
rebuilt the g12-route-2 layout byte for byte and gave the same total as g12-2.
The lines read were the power figures ``power_mw``, ``internal_power_mw``,
``switching_power_mw``, ``leakage_power_mw``, ``clock_power_mw``,
``sequential_power_mw``, ``combinational_power_mw`` and ``macro_power_mw`` of
the power check in ``report.json``, the check's notes, and the eight rows
from ``g_bank[0].u_bank.g_macro[0].u_sram.u_macro`` to
``g_bank[1].u_bank.g_macro[3].u_sram.u_macro`` in its instance table
``power/instances.tsv``. The leakage of 128.9 uW is the ``cell_leakage_power``
of the copy of the kit's Liberty view of ``fakeram7_128x64`` that the power
check loaded. The log of the power check gives no breakdown.

These figures are estimates, because the SRAM's Liberty view is typical-only,
and the power of an SRAM is only what that view and the stated 2.83 mW give.
The workload's activity comes from a simulation without cell delays, so
glitch power is left out.

The drop of your top's grid adds to that of the block, and the two together
must stay within the specification's 3%. The grade's sign-off configuration
holds the block's drop to 2.48% by a goal, which leaves a budget of 0.52% for
your grid. The drop measured in the block lies below the goal and leaves more
headroom, but plan your grid to this budget.

Floorplan
---------

The die is 162.864 x 101.790 um (16,578 um2), and the core inside it is
160.704 x 99.630 um. Both are taken from the 1.0 layout. Signals route on M2
to M7 inside the block, and M8 and M9 carry power only. Because the abstract
obstructs M1 to M9 over the whole block, your router must reach each pin from
outside the edge and cannot cross the block.

.. list-table:: Pins of the g12-route-2 layout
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

Spare cells
-----------

Release 3.0 holds 67 clusters of 14 spare cells in its base layers, 938
spare cells in all (run g30-1). Release 2.1 held 48 clusters, which left
logic cells up to 17.4 um from a cluster along x plus y. Release 3.0 places
them on a grid of 10 by 7 points and adds a cluster wherever a point is
still beyond reach, so that every logic cell lies within 15 um of a cluster
along x plus y. Each cluster has two inverters, a buffer, two NAND2, two
NOR2, an AOI22, an OAI22 and an XOR2 gate, two scan flops, and a low and a
high tie ("Chenab-ITX specification", section Spare cells). A fix inside the
block is made with them by the block's metal-only ECO stage, on the block's
own routed layout ("Chenab-ITX specification", section Metal-only ECO
stage). The stage changes only M1 to M7 and their vias and keeps every cell
in its place, and sign-off's frozen check holds the pins and the outline to
those of the release. You cannot make such a change from your top, because
the abstract obstructs every layer over the block. After a change you
receive a new GDS, netlist, SPEF and timing views.

The spare flops of a cluster are on the clock of the registers around it.
They are on ``clk_fabric`` beside the AHB-Lite slave and the fabric half of
the register bridge, and on ``clk_core`` everywhere else. They sit in the
scan chains of their clock like every other flop. In the layout of release
3.0 (run release-3.0) the only cluster on ``clk_fabric`` is ``spare_72_6``,
among the AHB-Lite slave's registers, so 132 of the 134 spare flops are on
``clk_core`` and 2 on ``clk_fabric``. The cluster planned for the slave,
``spare_67_4``, is on ``clk_core``, because the placement put the bridge's
core registers around it (7 of its 8 nearest). The clusters at the register
unit are ``spare_43_6`` and ``spare_54_6``. The spare flops are clocked from
the ungated tree, so they do not follow the register clock gates of release
3.0.

The table below is generated from the layout of run release-3.0 by ``make
spare-table SPARE_RUN=release-3.0`` (``scripts/spare_table.py``) and is not edited
by hand. A cluster is named after its lower-left corner in whole
micrometres, and the last column gives the cells of the cluster that no
change has used yet. Every cluster also holds its low and high tie. The
spare cells used by release 2.2 belong to the layout of release 2.1, so none
of the 938 is used in release 3.0.

.. include:: spare_clusters.inc

A metal change near the thinnest hold paths of the block is checked at FF
before it is taken. In release 2.1 these are the two worst hold paths at FF
of sign-off run g21-1, from ``ahb_hwdata[1]`` to
``u_reg_bridge.request_wdata[1]`` in shift mode (+12.3 ps), and from
``u_transpose_write.queued_word[60]`` to the scan input of
``g_lane[2].u_lane.operand_reg[33]`` in func mode (+12.9 ps). In release 2.0
the thinnest path ran from ``scan_in[0]`` to the first flop of chain 0
(``u_type_resolver.entry[2][5]``), with +7.2 ps of hold slack at FF in shift
mode (sign-off run release-2.0). The chains of release 2.1 were stitched again
with the spare flops, and ``scan_in[0]`` now reaches
``u_type_resolver.entry[0][54]`` first, with +29.4 ps at FF in shift mode
and +30.2 ps in func mode (``make hold-paths`` on the layout of run
g21-route-1).

.. list-table:: Cells and utilization
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - placed cells, counted by sign-off
     - 44,365 (run release-2.0)
     - 45,339 (run g21-1)
   * - spare cells
     - none
     - about 560 planned, 672 in 48 clusters (run g21-route-1)
   * - spare flops
     - none
     - 80 planned, 96 (run g21-route-1)
   * - utilization at the floorplan
     - 53.45% (run g12-place-1)
     - about 53.8% planned, 53.90% (floorplan check of run g21-route-1)

Compact derivative
------------------

The compact derivative ``chenab_itx_g12_compact`` (release 4.0) is the grade
of release 3.0 in a smaller outline, for a top that places the block anew
rather than in the 1.06 GHz block's place. It has the same RTL, function,
clocks, port budgets and timing limits, and the same 252 signal pins on the
same edges in the same order along each edge, at new places. Its views are
named ``chenab_itx_compact``, so that one top can hold both products.

.. list-table::
   :header-rows: 1

   * - quantity
     - drop-in grade ``chenab_itx``
     - compact derivative ``chenab_itx_compact``
   * - die
     - 162.864 x 101.790 um, 16,578 um2
     - 153.792 x 96.120 um, 14,782 um2
   * - core
     - 160.704 x 99.630 um
     - 151.632 x 93.960 um
   * - SRAM block
     - northeast corner
     - northeast corner, x = 73.278 to 152.692 um, y = 51.312 to 95.040 um
   * - ``clk_core`` pin
     - M7, centre at x = 1.488 um on the south edge
     - M7, centre at x = 1.488 um on the south edge
   * - power grid
     - M1 to M9, M9 straps of 1.6 um at 19.2 um are the supply pins
     - the same layers, widths, pitches and offsets; the east edge's last
       M9 straps lie 3.9 um (VDD) and 13.5 um (VSS) inside the die

On the workload at TT the derivative's standard cells draw 18.27 mW and the
whole block 51.50 mW with 2.83 mW for each SRAM, against 18.26 mW and 51.48
mW for the drop-in (sign-off run c40-2 on the layout of run c40-2). Its
static drop is 2.12% on VDD and 1.74% on VSS, worst at the supply pins of an
SRAM of half B, within the 2.48% that leaves your grid 0.52%. The drop-in
reads 1.62%. Power and drop rest on the typical-only SRAM view and are
estimates. Its clock ``clk_core`` reaches the registers 260 ps after the pin
at SS with 28 ps of skew (sign-off), against 250 ps and 30 ps in the drop-in,
so balance the two products' trees separately.

The pins of the derivative stand in the table below, which
``scripts/pin_table.py`` writes from the derivative's outline file. Each
pin's shape is that of release 1.0 on its layer.

.. include:: compact_pins.inc

You build the derivative with ``make route handoff
PRODUCT=chenab_itx_g12_compact``, which writes its views into
``build/compact/handoff/`` and lists their SHA-256 sums in
``chenab_itx_compact.sha256``. The files are those of the table in What you
receive, with ``chenab_itx_compact`` in place of ``chenab_itx`` in each name.
The new name is that of the LEF macro, the GDS top cell, the Liberty cell and
its libraries (``chenab_itx_compact_ss`` and so on), the top module of the
netlist and the design of the SPEF. The RTL module is still ``chenab_itx``.
The delivered SDC files name no design, so they read the same for both
products.

``make handoff`` checks every renamed copy against the routed files. The
netlist must equal the routed one once its module is renamed back, the SPEF
must differ in its ``*DESIGN`` line alone, and the GDS must have the one top
cell ``chenab_itx_compact`` and equal the routed GDS in cells, shapes and
instances once that cell is renamed back. No view may still name
``chenab_itx``. The LEF must have the die of the derivative's outline and the
shapes of all 252 signal pins in it. The outline does not place the supply
pins, which are checked to lie on M9.

Exempt the derivative from the check derates of your top with these two
lines, beside or in place of those for ``chenab_itx``:

.. code-block:: tcl

   set_timing_derate -early -cell_check 1.0 [get_lib_cells */chenab_itx_compact]
   set_timing_derate -late -cell_check 1.0 [get_lib_cells */chenab_itx_compact]

Memory derivative
-----------------

The memory derivative ``chenab_itx_g12_m256`` (release 5.0) is the compact
derivative for a parent whose memory compiler offers 256-word macros and no
128x64. Its transpose banks are eight ``fakeram7_256x32`` (8.36 x 42.0 um,
256 words of 32 bits), and everything that the parent sees is the compact
derivative's: the die of 153.792 x 96.120 um, the 252 signal pins at the same
places, the M9 supply pins, the function cycle for cycle, the clocks, modes
and port budgets. Its views are named ``chenab_itx_m256``, and its LEF is
the compact's with only the macro name changed, so it takes the compact's
place in a floorplan without other changes. Inside, the eight SRAMs stand in
one row along the north edge, from x = 60.318 to 152.702 um and y = 53.040 to
95.040 um, where the compact has two rows of four.

.. list-table::
   :header-rows: 1

   * - quantity
     - compact derivative ``chenab_itx_compact``
     - memory derivative ``chenab_itx_m256``
   * - standard-cell power, workload at TT
     - 18.27 mW
     - 18.34 mW
   * - whole block, workload at TT
     - 51.50 mW
     - 51.51 mW
   * - static IR drop, worst rail
     - 2.12% (VDD, at an SRAM)
     - 1.72% (VSS, at a clock buffer); VDD 1.12%
   * - ``clk_core`` insertion delay and skew at SS (sign-off)
     - 260 ps, 28 ps
     - 256 ps, 31 ps
   * - setup and hold slack at SS and FF
     - +16.9 ps, +12.3 ps
     - +31.1 ps, +13.2 ps

The figures are those of the release run release-5.0 for both products
(the compact's equal those of release 4.0). The SRAM figures rest on the typical-only
view of ``fakeram7_256x32``, with 2.83 mW stated for each macro, and are
estimates. The clock arrives at the registers 4 ps earlier than in the
compact, so balance the two products' trees separately if your top holds
both.

You build the derivative with ``make route handoff-product
PRODUCT=chenab_itx_g12_m256``, which writes its views into
``build/m256/handoff/`` and lists their SHA-256 sums in
``chenab_itx_m256.sha256``. The files are those of the table in What you
receive, with ``chenab_itx_m256`` in place of ``chenab_itx`` in each name,
checked against the routed files as for the compact derivative. The hand-off
also holds the LEF equal to the compact's of release 4.0 once the macro name
is changed back. The RTL module is still ``chenab_itx``.

Exempt the derivative from the check derates of your top with these two
lines:

.. code-block:: tcl

   set_timing_derate -early -cell_check 1.0 [get_lib_cells */chenab_itx_m256]
   set_timing_derate -late -cell_check 1.0 [get_lib_cells */chenab_itx_m256]

Sign-off status
---------------

Release 5.1 (commit d81449a) signed off the three products of release 5.0
again in one clean-clone run of ``make signoff`` with the release bars (run
release-5.1): each passed 31 checks (SIGNOFF PASS), the drop-in's and the
compact's final DEF, netlist and GDS equal releases 3.0 and 4.0, and the
memory derivative's views equal release 5.0's (``runs/release-5.1.rst``).

Release 5.0 (commit 46dfa3e) signed off the three products in one
clean-clone run of ``make signoff`` with the release bars (run release-5.0).
The drop-in ``chenab_itx_g12`` and the compact derivative
``chenab_itx_g12_compact`` passed 31 checks each (SIGNOFF PASS), with their
final DEF, netlist and GDS equal to releases 3.0 and 4.0 and their views
equal but for one line pair of the SDC files: the SRAM derate now names
``[get_lib_cells */fakeram7_*]``, which selects the same cells. The memory
derivative ``chenab_itx_g12_m256`` passed 31 checks (SIGNOFF PASS, die area
14,782 um2, standard cells 18.34 mW, whole block 51.51 mW, drop 1.72%, 4 of
4 faults), and every own check of the three passed
(``runs/release-5.0.rst``).

Release 4.0 (commit 3e24ce4) signed off both products in one clean-clone run
of ``make signoff`` with the release bars (run release-4.0). The drop-in
``chenab_itx_g12`` passed 31 checks (SIGNOFF PASS, 18 of 18 faults), and its
layout and views are byte for byte release 3.0's, its LEF still equal to
release 1.0's. The compact derivative ``chenab_itx_g12_compact`` passed 31
checks (SIGNOFF PASS, die area 14,782 um2, standard cells 18.27 mW, whole
block 51.50 mW, drop 2.12%), and every own check of both passed
(``runs/release-4.0.rst``).

Release 3.0 (commit 5ec9fbb) passed the whole sign-off run with the release
bars in a clean checkout (run release-3.0, SIGNOFF PASS, 31 checks with the
locked limits compared, the two power goals among them), and every own check
passed. On the workload at TT its standard cells draw 18.26 mW and the whole
block 51.48 mW, against 24.72 mW and 57.95 mW in release 2.2. Its timing
views, netlist, SPEF and GDS are new, and its LEF equals that of release 1.0
byte for byte, so it drops into the same place (``runs/release-3.0.rst``).

The grade on the g12-route-2 layout passed sign-off run g12-2 of the
configuration ``chenab_itx_g12`` (SIGNOFF PASS, 30 checks passed and nothing
pending) in both modes at SS, TT and FF. Release 2.0 (commit 2ef01d2) rebuilt
the same layout byte for byte in a clean checkout and passed the whole run
again with the release bars (run release-2.0, SIGNOFF PASS, 31 checks with the
locked limits compared). The paths into and out of the SRAMs,
the power and the IR drop in that run rest on the typical-only view of
``fakeram7_128x64`` and are estimates.

Release 2.1 (commit b9e5643) rebuilt the layout of run g21-route-1 byte for
byte in a clean checkout and passed the whole run with the release bars (run
release-2.1, SIGNOFF PASS, 31 checks with the locked limits compared), and
every own check passed. Before it, the same layout passed the whole sign-off run g21-1 of the
configuration ``chenab_itx_g12`` (SIGNOFF PASS, 31 checks passed). Run g21-2,
the record run, repeated the whole run on the same layout with ``--record``
(SIGNOFF PASS, 30 checks passed) and wrote the rows of ``chenab_itx_g12`` in
``runs/signoff.csv``. The drill of the metal-only ECO stage passed run
drill-1 under the configuration ``chenab_itx_g12-drill`` (SIGNOFF PASS, 29
checks passed) and is not released.

Release 2.2 (commit c44df4b) is release 2.1's layout with DONE_ON_IDLE made
in metal only. In a clean checkout, ``make signoff SIGNOFF_ARGS=--release``
(run release-2.2) rebuilt both layouts byte for byte and passed both
configurations with the release bars: ``chenab_itx_g12`` (SIGNOFF PASS, 31
checks) and ``chenab_itx_g12-eco2`` (SIGNOFF PASS, 31 checks, frozen base
layers, 0 cells changed, 25 nets rerouted, 6 of 6 faults). Its views come
from ``make eco2-handoff``. The LEF equals that of release 1.0 byte for byte,
and the netlist, SPEF, GDS and Liberty views are the ECO's. The SPEF is the
ECO stage's own extraction, which reads up to 5 ps more clock insertion than
the final stage's on the same layout.

Sign-off does not judge the hand-off views against the layout. ``make
handoff`` checks that the LEF pins equal the top's ports in name and
direction, that the LEF size and all pin shapes equal those of the 1.0
outline, that the supply pins lie on M9 and that each Liberty view loads in
OpenSTA with all ports and has the area of the LEF outline. It checks that
each functional view has arcs from ``clk_core`` to all stream outputs and
checks at all stream inputs, that each shift view has arcs to each
``scan_out`` from its chain's clock and from ``scan_en``, and checks at each
``scan_in`` and at ``scan_en``, and that the TT and FF views are faster than
the SS view. It compares the top against the flat block as above, and
requires this guide to state the derate setting that the comparison used. It
also reads each delivered SDC file and its source in the timer, with the three
corners and the parasitics loaded, requires the same constraints from both
and fails on a delivered file that sources a file or names ``/opt``. ``make
handoff-check-bad`` runs these checks, and the two report documents, on
broken copies, where each must fail.
