Drill of the metal-only ECO stage
=================================

The drill tries the ECO stage (``flow/eco.tcl``, ``make eco-drill``) on the
routed layout g21-route-1 with the change list ``eco/drill.eco``, which leaves
the function unchanged. It puts the inverter pair of cluster ``spare_52_7``
(register unit, ``clk_core``) between the interrupt enable bit
``u_regs.irq_enable[0]`` (net ``_00126_``) and its two functional loads, and
moves input B of the unused ``spare_52_7_nand0`` to the cluster's high tie.
The scan input that reads ``_00126_`` stays on it. Five nets change:
``_00126_``, ``spare_52_7_lo``, ``spare_52_7_hi`` and the two new nets of the
pair.

The stage applied the list to the routed database, routed the five nets in a
session where the other 47,637 nets were held as special wiring with their
948,054 shapes, spliced them back, and found 0 router violations over the
block. Its DEF comparison then passed::

    compare: NETS, 47640 in the start, 47642 in the final DEF, 5 changed, 0 of them not listed
    PASS compare: only the 5 listed nets changed, every cell is where it was

Sign-off
--------

Run drill-1 (``make eco-drill-signoff THREADS=6
ECO_SIGNOFF_ARGS=--record``, commit 6ec0d31) judged the result with the
configuration ``chenab_itx_g12-drill``: the frozen start is the routed layout
as ``make eco-drill-start`` wrote it, ``keep`` holds the base layers, logic,
ports, pins, pin order and outline, and ``layers`` holds V7 to Pad, which must
stay as they are. The run wrote the rows of ``chenab_itx_g12-drill`` in
``runs/signoff.csv``::

    PASS  frozen       12 of 12 items passed
    PASS  goals        13 of 13 items passed
    SIGNOFF PASS chenab_itx_g12-drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 2.1 layout against the drill
   :header-rows: 1

   * - figure
     - g21-2
     - drill-1
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted (goal 5)
     -
     - 5
   * - hold slack at FF, func / shift
     - +12.902 / +12.305 ps
     - +12.902 / +12.305 ps
   * - hold slack at SS, func / shift
     - +23.782 / +21.880 ps
     - +23.781 / +21.879 ps
   * - setup slack at SS, func
     - +22.928 ps
     - +22.928 ps
   * - static IR drop
     - 1.662%
     - 1.662%

On the drilled net itself, in the stage's own timing, setup at SS to
``core_rsp_rdata[0]`` fell from 548.9 to 526.0 ps by the delay of the pair,
and the scan input's hold at FF from 23.2 to 20.5 ps, because ``_00126_``
now carries less load. The equivalence and rtl checks passed with the pair in
place, and the logic item of the frozen check counted 0 changes.

The broken change lists of ``make eco-drill-list-bad`` (a resize, an open
input, a net without a single driver, a wrong net count, a tie on a cell that
is not a spare) each stopped the stage, and ``make eco-drill-compare-bad``
failed on a cell moved by 54 nm and on a wire of an unlisted net moved.

Unchecked
---------

With this router, a plain route of the five nets without holding the others
also changed only those five, so the drill does not show the router moving
neighbours. The held wiring and the DEF comparison stay as the guard. The
stage's SPEF reads the wires back from DEF and differs from the final stage's
by up to about 1.4 ps on an unchanged layout, so its own timing summary and
the own hold-path check read about 1 ps lower than on the original layout.
Sign-off extracts on its own and saw no change. The drill is not released.
