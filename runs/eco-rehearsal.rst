Rehearsal of a branch on a long net
===================================

Release 2.2 will connect spare cells to long existing nets between the
residual port and the register unit. Before that, the ECO stage was changed so
that an existing net keeps its wire. A released pin loses only the vias that
land on it and the stub that then leads to it alone, and a gained pin gets a
branch from the nearest kept segment. The rehearsal tries this on the routed
release 2.1 layout (g21-route-1) with a change that leaves the function alone.

The net
-------

The block-done flag leaves ``u_resid_out.block_done`` inverted at QN
(``_06443_``) and passes the repair inverters ``rebuffer631`` (net ``net631``,
67 um) and ``rebuffer3458``. Its last stretch, ``net3118`` (48.7 um of wire),
runs from ``rebuffer3458`` at x 95.5 um to the full adders ``_78660_`` and
``_78665_`` and the inverter ``rebuffer3459`` near x 50 um, a few micrometres
above cluster ``spare_52_7``. The change list ``eco/rehearsal.eco`` releases
input A of the unused ``spare_52_7_nand0`` from the low tie and connects it to
``net3118``. Input B stays low, so the NAND2 output holds high and drives
nothing. Two nets change: ``net3118`` and ``spare_52_7_lo``.

The stage
---------

``make eco-rehearsal THREADS=4`` kept all 60 shapes of ``net3118`` and routed
only the branch, 5.48 um of wire from the NAND2 input up to the kept M6
segment at y 13.33 um, which lay 5.2 um from the pin. The target was a
temporary block pin on that segment, and the router used it. The router also
drew 13.3 um of M6 along the target, on top of the kept segment, and the
splice step dropped those two shapes because they add no metal and the
router's check reads a wire that overlaps its own net as a fault. The tie net
lost only the via that landed on the released input. Every kept path line is
byte-identical to the start, apart from the old last line, whose end mark
moved to the new last line::

    wires: net3118: dropped 2 branch shapes that lie inside the kept wire: M6 ( 53392 13328 ) ( 64016 * ); M6 ( 53392 13328 ) ( 50700 * )
    wires: net3118: kept 60 shapes, added a branch of 14 shapes and 5.476 um of wire
    eco: router check of the block, 0 violations
    compare: listed net spare_52_7_lo: shapes kept 53, removed 1 (stub of released pins 1), added 0; 23 pins joined in 1 group
    compare: listed net net3118: shapes kept 60, removed 0 (stub of released pins 0), added 14; 5 pins joined in 1 group
    PASS compare: only the 2 listed nets changed, every cell is where it was, kept nets lost only released stubs, and every listed net is joined

In the scratch session the held wire of ``net3118`` still lands on its four
old pins, which are taken off the net there, so the router reported 7
violations between them (shorts and minimum areas). The route step counts
these apart and relies on the whole-block check of the write step, which found
none.

The drill again
---------------

``make eco-drill THREADS=4`` ran the drill's change list through the new
stage. Before, all five nets were rerouted whole. Now the nets changed as
follows.

.. list-table::
   :header-rows: 1

   * - net
     - shapes kept
     - removed
     - added
   * - ``_00126_``
     - 5
     - 12 (the stubs to ``_44775_/B2`` and ``_45499_/A``)
     - 7 (branch of 1.49 um to ``spare_52_7_inv0/A``)
   * - ``spare_52_7_lo``
     - 51
     - 3 (the vias on ``inv0/A``, ``inv1/A`` and ``nand0/B``)
     - 0
   * - ``spare_52_7_hi``
     - 0 (it had no wire)
     - 0
     - 11, routed whole
   * - the two new nets
     -
     -
     - 3 and 41, routed whole

The tie's wire runs along the row from via to via through the spare inputs,
so the vias on the released inputs were removed while the M2 under them
stays. The router check found 0 violations, the comparison passed, and the
stage's own timing summary equalled that of the drill's first run. ``make
eco-drill-list-bad`` and ``make eco-drill-compare-bad`` were run again: the
five broken change lists stopped the stage, and the comparison failed on
each planted fault (a moved cell, a moved wire of an unlisted net, a deleted
kept shape, the three landing vias of ``spare_52_7_lo`` put back, and the
branch via on ``spare_52_7_inv0/A`` deleted).

Sign-off
--------

Run rehearsal-1 (``signoff run signoff/chenab_itx_g12_rehearsal.toml -j 8
--record``, commit 797a524) judged the result with frozen base layers and
logic and the goal of two rerouted nets. It rewrote the rows of
``chenab_itx_g12-rehearsal`` in ``runs/signoff.csv``::

    PASS  frozen       12 of 12 items passed, 138 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1815 s
    PASS  ir           2 of 2 items passed, 1856 s
    SIGNOFF PASS chenab_itx_g12-rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run counted 0 cells added, removed, moved or resized and 2 nets rerouted,
and the block's worst figures equal those of g21-2.

.. list-table:: Release 2.1 layout against the rehearsal
   :header-rows: 1

   * - figure
     - g21-2
     - rehearsal-1
   * - setup slack at SS, func
     - +22.928 ps
     - +22.928 ps
   * - hold slack at FF, func / shift
     - +12.902 / +12.305 ps
     - +12.902 / +12.305 ps
   * - static IR drop
     - 1.662%
     - 1.662%

Timing of the net's loads
-------------------------

Sign-off reports only the worst paths, so the slack of each load was taken in
a separate timing session a corner, on sign-off's own layout, SPEF and
libraries of each run (g21-2 and rehearsal-1), with the effective constraints
of g21-2 for both. Each figure is the worst path through the pin.

.. list-table::
   :header-rows: 1

   * - load pin of ``net3118``
     - setup at SS, g21-2 (ps)
     - setup at SS, rehearsal-1 (ps)
     - hold at FF, g21-2 (ps)
     - hold at FF, rehearsal-1 (ps)
   * - ``rebuffer3459/A``
     - +102.8
     - +95.0
     - +128.4
     - +131.5
   * - ``_78660_/CI``
     - +218.3
     - +211.0
     - +108.7
     - +111.3
   * - ``_78665_/CI``
     - +319.8
     - +312.7
     - +115.9
     - +118.7

The branch and the NAND2 input cost every load about 7.2 ps of setup at SS,
and gave 2.6 to 3.2 ps of hold at FF. The worst setup path through the net
ends at ``u_resid_out.blocks_in_flight[4]``, and the worst hold path through
``rebuffer3459`` at ``u_regs.irq_status[0]``. The new input itself is
unconstrained, because the NAND2 output drives nothing.

Open items
----------

- The prune step stops where a kept wire runs through a released pin's own
  metal. Full adder and scan flop inputs have M2 pin shapes, and in a sample of
  1,875 routed nets, releasing one load at random hit this case 6 times. Such
  a change needs another pin or a hand-made plan.
- A net that gains several pins gets one target, on the kept segment nearest
  to any of them. The router then joins the gained pins to each other or to
  that target, which is not always the nearest segment for each pin.
- A net with a port cannot take a branch yet, and the stage stops on it.
- The rehearsal's stage ran before a change of the wiring script's headings
  and of the branch length that its splice step prints. The splice was run
  again with the changed script and gave a byte-identical DEF, but the stage
  itself was not rerun before sign-off.
- The table's figures come from an own timing session, not from sign-off,
  whose reports give no slack per pin.
- The rehearsal is not released.
- Release 2.2's change list then changed the stage: a branch now aims at the
  part of the kept segment nearest to the gained pin rather than at the
  whole segment, a branch wire that runs partly along a kept wire of its
  track is cut back, and a net that keeps no segment branches from the kept
  via on its driver. ``make eco-rehearsal THREADS=4`` on the changed stage
  gave a branch of 10 shapes and 5.35 um (5.48 um in rehearsal-1), with 0
  violations in the router's check and the comparison passed. That layout
  was not signed off again.
