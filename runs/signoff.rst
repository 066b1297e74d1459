Sign-off runs of the routed block
=================================

The routed block was taken through the whole sign-off command, in both modes
at SS, TT and FF, three times. signoff-1 ran on the route-1 layout with the
first form of the scan output gate, signoff-2 and signoff-3 on the route-2
layout. Each took about 19 minutes on 8 cores.

signoff-1
---------

Twenty-seven checks passed and two failed::

    FAIL  electrical   12 of 13 items passed, 146 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for chenab_itx: run once with --record, and commit it

Each scan output had just been gated by ``scan_en``. The four-state reset
simulation of the netlist had shown ``scan_out`` unknown after reset, because
the last flop of eight of the nine chains has no reset, and the gate makes it
read 0 outside shift, as the RTL drives it. The gate drove the port directly,
which the port-buffer rule does not allow. The stitching now puts a buffer
between the gate and the port (route-2), and the floorplan check steps over
the gate only when its other input comes from ``scan_en``. The record row is
written by a run with ``--record``.

signoff-2
---------

Every check passed but ``record``, which still had no row. ``frozen``,
``rebuilt``, ``antenna``, ``levels`` and ``faults`` have nothing to judge.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - setup slack, func, SS / TT / FF (ps)
     - 25.3 / 192.6 / 259.0
     - 23.4 / 188.8 / 257.3
   * - hold slack, func, SS / TT / FF (ps)
     - 32.7 / 22.9 / 13.5
     - 28.4 / 18.0 / 9.2
   * - hold slack, shift, FF (ps)
     - 13.5
     - 8.5
   * - setup slack, shift, SS (ps)
     - 5,536
     - 5,528
   * - clock latency, skew (ps)
     - 217.6, 16.3
     - 215.2, 15.5
   * - clock slew at TT (ps)
     - 34.4
     - 33.0
   * - static IR drop
     - 2.48% (17.3 mV)
     - 2.48% (17.3 mV)
   * - power (mW)
     - 50.8
     - 50.8
   * - placed cells
     - 43,807
     - 43,844
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 99.8%, 99.9%
     - 100%, 100%
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20

The clock latency and skew above are sign-off's own figures. The project's
clock report, which takes each pin at the middle of its early and late
arrival over every register and SRAM clock pin, gave 233 ps of insertion and
33 ps of skew at SS on route-2. Power, IR drop and the paths into and out of
the SRAMs rest on the typical-only view of ``fakeram7_128x64``, with the
specification's 2.5 mW for each macro, and are estimates. signoff-2 ran its
bench while the testbench was being extended, so its coverage and mutant
figures belong to a testbench between the committed versions.

signoff-3
---------

signoff-3 ran with ``--record`` on the route-2 layout and the testbench of
commit 1012b6d, and wrote ``runs/signoff.csv``. Its verdict::

    SIGNOFF PASS chenab_itx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack SS / TT / FF (ps)
     - 23.4 / 188.8 / 257.3
     - 5,528 / 5,669 / 5,739
   * - hold slack SS / TT / FF (ps)
     - 28.4 / 18.0 / 9.2
     - 28.4 / 16.7 / 8.5

Clock latency 215.2 ps and skew 15.5 ps (sign-off's figures), clock slew
33.0 ps at TT, port skew 4.8 ps, static IR drop 2.48% (17.3 mV), power
50.8 mW of which 29.5 mW are the SRAMs' stated 2.5 mW each and their Liberty,
100% of lines and branches covered, 29 of 30 mutants and 18 of 20 in control
caught, 0 router violations and 0 DRC markers beyond those of a stock block.
The record check compares nothing in the run that writes the file. The rtl
check rests 819 of its 20,332 compare points on 20,000 random cycles, most of
them bits of the lanes' four-product sums.

signoff-4
---------

``make signoff`` ran in a clean clone of commit 40a34fd with 8 threads and
took 22 minutes. It synthesized, laid out and streamed the block again, and
the final DEF came out byte for byte equal to that of route-2. The sign-off
run ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chenab_itx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that followed all passed: the floorplan check, the clock
report (SS insertion 233.4 ps, skew 33.4 ps), SLVT 4.03% of 43,844 cells,
the accumulator loop (worst setup 77.8 ps at SS in lane 0, worst hold
45.7 ps at FF), the scan shift through all nine chains (6,524 flops) and the
four-state reset simulations of the RTL and the final netlist.

signoff-5
---------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
de5212d with 8 threads. This was the first whole run with the nine planted
design-review faults, the twelfth bench run (``test=pipeline``) and the
register unit's assertions. Synthesis gave the same netlist as before, and the
final DEF and netlist came out byte for byte equal to route-2. The run wrote
``runs/signoff.csv`` again, with the same 17 figures. It ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 660 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chenab_itx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check had nothing to compare in that clone, because the locked
files are not reachable from its folder. The release run below compared
them. The die-area goal read 16,578 um2 (bounds 16,577 to 16,579). Every
planted fault failed the run that guards it:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
     - how
   * - ``r1_pass1_always_preferred``
     - ``test=drain``
     - watchdog after 100,000 core cycles
   * - ``r2_early_pass2_release``
     - ``test=drain``
     - bank assertion ``read_write_exclusive``
   * - ``r5_request_data_reset``, ``r5_response_reset``,
       ``r6_response_tracker_reset``, ``l2_request_unarmed``
     - ``test=resets,seed=6``
     - BENCH FAIL on a register value or response
   * - ``l1_no_narrow_groups``
     - ``test=lfnst,seed=4``
     - transpose assertion ``word_collision``
   * - ``l3_pass1_beat_by_beat``
     - ``test=drain``
     - watchdog after 100,000 core cycles
   * - ``l4_header_before_end``
     - ``test=errors,seed=5``
     - BENCH FAIL on the output header

Timing, clocks, IR drop, power, coverage and mutants gave the figures of
signoff-3 to the last digit (setup 23.4 ps at SS, hold 8.5 ps at FF in
shift, IR drop 2.48%, power 50.8 mW, 29 of 30 and 18 of 20 mutants). The rtl
check now rests 241 of 20,332 compare points on 20,000 random cycles. The own
checks that followed all passed.

eco1-signoff
------------

The first whole run of the ECO configuration ``chenab_itx-eco1``, with
``--record``, ran in the working tree on the eco1-route layout, with the
testbench patch as it stood before its last edit. It wrote the 17 rows of
``chenab_itx-eco1`` in ``runs/signoff.csv`` beside those of ``chenab_itx``
and ended::

    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       9 of 9 items passed, 1596 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chenab_itx-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check judged ports, placement, pins, pin order, outline, clock
tree and the M8, V8 and M9 wiring, with 363 cells added, 96 removed, none
moved or resized and 838 nets rerouted. Setup slack was 23.6 ps at SS and
hold slack 8.5 ps at FF in shift, the same as 1.0 within 0.2 ps. Partial runs
before it found the two faults of the ECO's difference step that eco-1.rst
describes.

signoff-6
---------

``make signoff`` ran in a clean clone of commit a831646 with 8 threads. It
rebuilt the 1.0 layout equal to the release list, signed it off, ran its own
checks, then built the ECO layout (equal to eco1-route) and signed that off
with its own checks and the equivalence of its final netlist with the
patched RTL. The two sign-off verdicts were::

    SIGNOFF PASS chenab_itx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS chenab_itx-eco1: 31 passed; not applicable: antenna, rebuilt, levels

Both record checks compared their own rows. The 1.0 run's rtl check rested
819 of 20,332 compare points on random cycles.

g12-1 and g12-2: the 1.2 GHz grade
----------------------------------

The grade's configuration ``chenab_itx_g12`` was run whole twice in the
working tree, on 8 jobs, about 35 and 50 minutes each beside other work.

g12-1 ran on the g12-route-1 layout, which still had the 1.0 grid. Timing,
layout and function passed, and three checks failed::

    ERROR frozen       0 of 1 items passed
            error run: .../frozen/start.v holds no cell in chenab_itx
    FAIL  goals        6 of 7 items passed
            fail ir_drop_pct: 2.8019 (at most 2.48)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for chenab_itx_g12: run once with --record, and commit it

The frozen check reads its start as a netlist, and the outline file then held
only the die, rows and pins. It now also holds the eight SRAMs at their 1.0
places, and ``--only frozen`` passed on the same layout (ports, pins, pin
order, outline). The drop is worked out in ``g12-grid.rst``: the M7 straps are
now at 9.6 um. g12-2 ran with ``--record`` on the resulting layout,
g12-route-2, and wrote the 17 rows of ``chenab_itx_g12`` in
``runs/signoff.csv``::

    SIGNOFF PASS chenab_itx_g12: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - g12-1
     - g12-2
   * - setup slack, func, SS / TT / FF (ps)
     - +18.6 / +128.7 / +185.3
     - +21.1 / +134.0 / +190.8
   * - setup slack, shift, SS (ps)
     - +5,589.6
     - +5,569.3
   * - hold slack, func, SS / TT / FF (ps)
     - +34.5 / +23.0 / +13.4
     - +14.8 / +12.7 / +8.0
   * - hold slack, shift, SS / TT / FF (ps)
     - +33.5 / +22.2 / +13.4
     - +12.8 / +11.3 / +7.2
   * - clock latency, skew, clock slew at TT (ps)
     - 223.7, 27.0, 33.9
     - 220.7, 23.4, 34.0
   * - static IR drop, VSS / VDD
     - 2.80% / 2.19%
     - 1.66% / 1.60%
   * - power (mW)
     - 57.73
     - 57.64, of which 33.23 in the SRAMs
   * - placed cells
     - 44,659
     - 44,365
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - faults caught
     - 9 of 9
     - 9 of 9

The worst hold path of g12-2, at FF in both modes, runs from ``scan_in[0]``
to the first flop of chain 0, whose input has a zero minimum delay, and it
lost 6 ps against g12-1. The rtl check rested
803 (g12-1) and 807 (g12-2) of its 20,431 compare points on 20,000 random
cycles, again mostly the lanes' four-product sums. Power, IR drop and the
paths into and out of the SRAMs rest on the typical-only view of
``fakeram7_128x64``, with 2.83 mW for each macro, and are estimates. The
mutant survivors are those of 1.1: the transpose SRAM chip enable stuck at 1,
the bridge's response capture stuck at 1 and the input buffer's pad-write
condition stuck at 1.

g21-1 and g21-2: the grade with spare clusters
----------------------------------------------

Both runs judged the layout g21-route-1, which holds 48 spare clusters
(g21-spares.rst). g21-1 ran the whole configuration ``chenab_itx_g12`` at
commit 15fdeb3, and g21-2 repeated it with ``--record`` at commit 6ec0d31 on
a DEF that was byte for byte the same, writing the 17 rows of
``chenab_itx_g12`` in ``runs/signoff.csv``::

    SIGNOFF PASS chenab_itx_g12: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS chenab_itx_g12: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: 2.0 against the spare layout
   :header-rows: 1

   * - figure
     - g12-2
     - g21-2
   * - setup slack, func, SS (ps)
     - +21.1
     - +22.9
   * - hold slack, func, SS / TT / FF (ps)
     - +14.8 / +12.7 / +8.0
     - +23.8 / +18.0 / +12.9
   * - hold slack, shift, SS / TT / FF (ps)
     - +12.8 / +11.3 / +7.2
     - +21.9 / +16.6 / +12.3
   * - clock latency, skew (ps)
     - 220.7, 23.4
     - 220.4, 24.3
   * - static IR drop, VSS / VDD
     - 1.66% / 1.60%
     - 1.66% / 1.61%
   * - power (mW)
     - 57.64
     - 57.95, of which 4.87 in the clock network
   * - placed cells
     - 44,365
     - 45,339
   * - rtl compare points on random cycles
     - 807 of 20,431
     - 797 of 20,499

The worst hold paths at FF moved off ``scan_in[0]`` once the chains were
stitched again with the spare flops: ``ahb_hwdata[1]`` to
``u_reg_bridge.request_wdata[1]`` in shift and
``u_transpose_write.queued_word[60]`` to a scan input of ``g_lane[2]`` in
func. Coverage (100%, 100%), mutants (29 of 30, 18 of 20, the same three
survivors) and faults (9 of 9) are unchanged. The equivalence, rtl and
structure checks passed with the spare cells in the netlist, with no entry for
them in the configuration.

Release 2.2: eco2-1 and eco2-2
------------------------------

Runs eco2-1 and eco2-2 judged the ECO of release 2.2 (``make eco2``) on the
layout of g21-route-1 under ``chenab_itx_g12-eco2``. eco2-1 passed 30 checks
and failed only the record, because the configuration had no rows yet.
eco2-2, with ``--record``, gave SIGNOFF PASS with 30 checks and wrote the rows.
Timing, clock, IR drop and power equal those of g21-2 to the tenth of a
picosecond or microwatt shown there. Frozen 11 of 11, 0 cells added, removed,
moved or resized, 25 nets rerouted against a goal of 25, and the six planted
faults of DONE_ON_IDLE all caught. The run record is ``eco2.rst``.
