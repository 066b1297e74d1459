Release 2.2: DONE_ON_IDLE in metal only
=======================================

Release 2.2 adds the DONE_ON_IDLE mode of the BLOCK_DONE interrupt to the
routed layout of release 2.1 (g21-route-1) with the spare cells of the
register unit. ``make eco2`` (8 threads) applied the change list
``eco/done_on_idle.eco`` with the metal-only ECO stage, and runs eco2-1 (whole)
and eco2-2 (with ``--record``) judged the result under
``chenab_itx_g12-eco2``. The before-and-after figures come from run g21-2 of
release 2.1.

.. image:: pictures/chenab_itx_eco2_wires.png

The change at the register unit (``make eco2-picture``): the 13 used spare
cells of ``spare_42_6`` (left) and ``spare_52_7`` (right) in green, the kept
wires of the change list's existing nets in blue and the added wires in red.

Finding the change
------------------

``make eco2-difference`` compared the routed netlist of release 2.1 with the
synthesis of the patched copy::

    eco difference: 7275 endpoints, 3 added, 96 removed, 3 changed
    eco difference: 6773 unchanged endpoints proved, 0 found changed, 496 undecided in 300 ms each
    eco difference: 3 new registers, 25 new gates, 46 old nets reused

The 3 changed endpoints are the D inputs of ``u_regs.irq_status[0]`` and of
bits 1 and 8 of ``u_regs.core_rsp_rdata``, the 3 added ones are the new
registers, and the 96 removed ones are the spare flops, which the patched
synthesis does not have. The undecided endpoints are the lanes' product and
sum registers, whose count moves by a few between runs with the solver's
time-outs (490 in a first run). The searches for named functions found the
nets that the change list reads, each proved by the solver
(``build/eco2/difference/found.txt``): the CTRL write ``_43869_`` and its
complement ``_43868_``, write data bit 1 ``_08460_``, the CTRL read select
inverted ``_07735_``, the ID read select ``_07766_``, BUSY inverted
``_07708_``, ``ev_block_done`` as ``net3119`` and the core reset as
``net1758`` among six other reset branches. No net carries BUSY itself, so a
spare inverter makes it.

Two changes came from trials of the stage. With the reset taken from
``net1634``, the first inverter after the port buffer, the stage's own timing
read +6.1 ps of hold at FF from ``rst_core_n`` to ``done_on_idle``, so the
list takes ``net1758`` two stages later. With the CTRL write mux on the
AOI22 of ``spare_42_6``, the route left an end-of-line fault on M2 between the
nets of its two B pins, so the list takes the OAI22, which forms the same
function from the same nets.

The stage
---------

The change list declares 25 nets: 10 new nets and 15 existing ones, among them
the two tie nets. The stage kept the wire of 14 existing nets and routed a
branch to each gained pin from the nearest part of the kept wire. Three
faults of the stage's first run on this list were mended in
``scripts/eco_wires.py`` before the run that was signed off:

* ``_07745_`` and ``_07871_`` lose their only old loads and keep only the via
  on their driver, so there was no segment to branch from. Such a net now
  branches from the kept via.
* The target of a branch was the whole kept segment, and the router reached
  it at a far end and laid the branch along the kept wire (an overlap of the
  net in the router's check on ``net1758``, ``net3119``, ``_07735_`` and
  ``_43868_``). The target is now the part of the segment nearest to the pin,
  and a branch wire that runs partly along a kept wire of its track is cut
  back.
* ``_07745_``'s branch still left a dead end at its driver's via, so the make
  variable ``ECO_WHOLE_eco2`` routes that local net of 3 um whole. The DEF
  comparison accepts the loss of its old wire only because it is named there.

::

    eco: detail route, 0 violations, and 111 of this session alone (held branch wire on pins taken off its net)
    eco: router check of the block, 0 violations
    compare: listed net net1758: shapes kept 175, removed 0 (stub of released pins 0), added 10, 84.91 um of wire; 19 pins joined in 1 group
    compare: listed net net3119: shapes kept 26, removed 5 (stub of released pins 5), added 10, 14.17 um of wire; 7 pins joined in 1 group
    compare: listed net _07745_: shapes kept 0, removed 13 (stub of released pins 12), added 15, routed whole as asked, 2.88 um of wire; 2 pins joined in 1 group
    PASS compare: only the 25 listed nets changed, every cell is where it was, kept nets lost only released stubs, and every listed net is joined

The shapes that changed lie on M1 to M7 and their vias V1 to V6, so the
change re-cuts those 13 masks (shapes changed: M2 110, M3 95, M4 93, M1 64,
V1 64, V2 55, M5 47, V3 43, V4 40, V5 10, M6 9, V6 2, M7 1). V7 and the
layers above are unchanged, as the frozen check confirms.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - spare cell
     - function
     - inputs, with the tie each left
   * - ``spare_42_6_dff0``
     - ``done_on_idle``
     - D from the low tie to ``eco2_done_on_idle_next``
   * - ``spare_42_6_dff1``
     - ``done_on_idle_delayed``
     - D from the low tie to ``eco2_done_on_idle``
   * - ``spare_52_7_dff0``
     - ``busy_previous``
     - D from the low tie to ``eco2_busy``
   * - ``spare_42_6_inv0``
     - ``done_on_idle``
     - A from the low tie to dff0's QN ``scan_link_1_541``
   * - ``spare_42_6_oai0``
     - inverted next value
     - A1 ``_43868_``, A2 ``_08460_``, B1 ``_43869_``, B2
       ``eco2_done_on_idle``, all four from the low tie
   * - ``spare_42_6_nor0``
     - next value, low in reset
     - A ``eco2_ctrl_next_inverted``, B ``net1758``
   * - ``spare_42_6_nor1``
     - CTRL read of bit 1
     - A ``_07735_``, B ``scan_link_1_541``
   * - ``spare_42_6_xor0``
     - read value of bit 1, to ``_44805_`` A2 and A3
     - A ``_07745_``, B ``eco2_ctrl_read_1``
   * - ``spare_52_7_inv0``
     - BUSY
     - A ``_07708_``
   * - ``spare_52_7_nor0``
     - delayed bit and previous BUSY
     - A ``scan_link_1_542``, B ``scan_link_1_388``
   * - ``spare_52_7_aoi0``
     - inverted event
     - A1 ``eco2_delayed_and_previous``, A2 ``_07708_``, B1
       ``scan_link_1_541``, B2 ``net3119``
   * - ``spare_52_7_inv1``
     - event, to ``_45491_`` A1 and B1
     - A ``eco2_block_done_event_inverted``
   * - ``spare_52_7_xor0``
     - read value of bit 8, to ``_44920_`` A1
     - A ``_07871_``, B ``_07766_``

Every used input came off its cluster's low tie, and no input went to a high
tie. The spare flops keep their SI and SE, so chains 1 and 4 still shift
through them.

.. list-table:: Routed length of the change list's nets (``reports/eco_compare.txt``)
   :header-rows: 1

   * - net
     - wire (um)
     - net
     - wire (um)
   * - ``eco2_done_on_idle``
     - 2.07
     - ``net1758``
     - 84.91
   * - ``eco2_ctrl_next_inverted``
     - 0.79
     - ``_07766_``
     - 31.79
   * - ``eco2_done_on_idle_next``
     - 1.24
     - ``scan_link_1_541``
     - 14.29
   * - ``eco2_ctrl_read_1``
     - 0.88
     - ``net3119``
     - 14.17
   * - ``eco2_read_value_1``
     - 4.93
     - ``scan_link_1_542``
     - 11.89
   * - ``eco2_busy``
     - 0.27
     - ``_08460_``
     - 11.65
   * - ``eco2_delayed_and_previous``
     - 0.27
     - ``_07708_``
     - 11.42
   * - ``eco2_block_done_event_inverted``
     - 1.62
     - ``_07735_``
     - 11.05
   * - ``eco2_block_done_event``
     - 4.25
     - ``_07871_``
     - 10.00
   * - ``eco2_read_value_8``
     - 7.54
     - ``_43868_``
     - 3.40
   * - ``_43869_``
     - 3.19
     - ``_07745_``
     - 2.88
   * - ``spare_42_6_lo``
     - 2.03
     - ``spare_52_7_lo``
     - 2.65
   * - ``scan_link_1_388``
     - 0.72
     -
     -

Sign-off
--------

Run eco2-1 (``make eco2-signoff``, 8 threads, commit 207bca8 with the same
layout as the signed-off commit) passed every check but the record, because
``runs/signoff.csv`` had no row of the new configuration yet::

    PASS  frozen       11 of 11 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 924 s
    PASS  rtl          7 of 7 items passed, 2067 s
    PASS  faults       6 of 6 items passed, 1647 s
    PASS  goals        13 of 13 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for chenab_itx_g12-eco2: run once with --record, and commit it
    SIGNOFF FAIL chenab_itx_g12-eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Run eco2-2 repeated the whole run on the same layout with ``--record``
(``signoff run signoff/chenab_itx_g12_eco2.toml -j 6 --record``, commit
678bae5, whose layout is byte for byte that of eco2-1) and wrote the 17 rows
of ``chenab_itx_g12-eco2`` in ``runs/signoff.csv``::

    PASS  faults       6 of 6 items passed, 1335 s
    SIGNOFF PASS chenab_itx_g12-eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Each of the six planted faults failed ``test=regs,seed=7`` (Chenab-ITX
verification, section Release 2.2). The rtl check left 807 of 20,506 compare
points to random cycles, the lanes' sum bits as in release 2.1. The own checks
of ``make eco-own-checks`` on the ECO's outputs all passed: floorplan check,
clock report, SLVT share, utilization, scan shift through all nine chains
(6,653 flops, 96 of them spare), four-state reset of the ECO netlist and of the
patched RTL, hold at FF, accumulator loop and the spare report, which found
the 13 used spares as the change list leaves them and the other 659 as built.

.. list-table:: Release 2.1 against release 2.2
   :header-rows: 1

   * - figure
     - g21-2
     - eco2-1
   * - setup slack at SS, func
     - +22.9 ps
     - +22.9 ps
   * - hold slack at FF, func / shift
     - +12.9 / +12.3 ps
     - +12.9 / +12.3 ps
   * - core clock insertion and skew (sign-off)
     - 220.4 / 24.3 ps
     - 220.5 / 24.3 ps
   * - static IR drop
     - 1.662%
     - 1.662%
   * - power on the workload at TT (estimate)
     - 57.95 mW
     - 57.95 mW
   * - placed cells
     - 45,339
     - 45,339
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 25 (goal 25)
   * - mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - planted faults caught
     - 9 of 9 (design review)
     - 6 of 6 (DONE_ON_IDLE)

The clock report of ``make eco-own-checks`` reads 236.7 ps of insertion and
36.0 ps of skew at SS, against 231.8 and 35.3 ps on release 2.1's final
SPEF. The ECO stage extracts from a DEF and reads the unchanged start layout
the same way, so the difference is the extraction's and not the change's.
Sign-off extracts on its own and reads the same figures for both layouts.

Timing of the loads
-------------------

``make eco2-load-slack`` took the worst path through each load of the change
list's existing nets, setup at SS and hold at FF, each corner in a session of
its own on sign-off's DEF and SPEF of g21-2 and of eco2-1, with 5% derate.

.. list-table:: Existing loads, g21-2 against eco2-1
   :header-rows: 1

   * - net
     - loads
     - setup at SS, change (ps)
     - worst setup after (ps)
     - hold at FF, change (ps)
     - worst hold after (ps)
   * - ``net3119`` (``ev_block_done``)
     - 5
     - -2.5 to -2.0
     - +100.7
     - +0.4 to +0.7
     - +140.9
   * - ``_07708_`` (BUSY inverted)
     - 1
     - -26.9
     - +439.8
     - +8.4
     - +94.5
   * - ``net1758`` (core reset)
     - 17
     - -4.2 to -2.2
     - +90.1
     - +1.0 to +1.6
     - +53.4
   * - ``_07766_`` (ID read select)
     - 8
     - -18.5 to -17.2
     - +273.3
     - untimed (fabric to core)
     -
   * - ``_07735_``, ``_43868_``, ``_43869_``, ``_08460_``
     - 9
     - -29.5 to -5.9
     - +229.2
     - +2.2 to +7.0
     - +60.3
   * - ``scan_link_1_541``, ``_542``, ``_388``
     - 3
     - -48.5 to -5.8
     - +643.9
     - +1.5 to +16.9
     - +27.5

The loads of the long nets lose 2 to 4 ps of setup slack at SS from the added
branch and gain up to 2 ps of hold slack at FF, as in the rehearsal. The
largest losses, up to 48.5 ps, fall on short nets whose loads have hundreds of
picoseconds to spare. The new paths have at least +115.4 ps of setup slack at
SS (into ``core_rsp_rdata[1]``) and +48.4 ps of hold slack at FF
(``done_on_idle`` to ``done_on_idle_delayed``), from ``new_SS.txt`` and
``new_FF.txt`` of the same run.

Not checked or open
-------------------

* The project's own equivalence run (``make eco2-equivalence``) ended
  undecided after 1,449 s: the checker pairs no register of the patched RTL
  with the three spare flops. Sign-off's equiv check proves the netlist equal
  to the patched synthesis and its rtl check to the patched RTL.
* The stage's route session sets aside every fault that involves a branch
  net, because the held wire still lands on pins that the session takes off
  the net, so it finds real faults only in the whole-block check that follows
  (the end-of-line fault above).
* ``_07745_`` is routed whole by a name in the make file, which the next
  change list must review.
* The ECO's own SPEF, used by the own checks and the hand-off, comes from a
  DEF and reads up to 5 ps more clock insertion than the final stage's on the
  same layout.
