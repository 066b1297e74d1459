Trial of the 1.2 GHz grade
==========================

The sources with ECO 1 folded in (the 1.1 function) were synthesized at a core
clock of 833 ps with the release's synthesis script, then taken through scan
swap, placement, clock tree and routing with the release's flow, on 8 threads.
Scan flops, clock gates, 5% OCV and the 28 ps setup uncertainty are in every
figure. Timing is the flow's own, at SS with the flow's extraction. The class
tables come from ``make path-classes``, which reports the worst setup path into
each pipeline class and from or to each port group, with port budgets counted
from the mean clock arrival.

Synthesis
---------

Run g12-synth-1 gave 41,507 standard cells (40,977 for 1.1), 4.5% SLVT, and
missed the clock before repair, with ideal clocks::

    synth: worst slack -55.9 ps, total -1579.9 ps, 101 failing endpoints at SS with ideal clocks, before repair
    Note: [FLOW-046] the latest path runs from g_lane[0].u_lane.index_log2_size[2]$_DFF_P_/QN
          to g_lane[0].u_lane.coefficient_reg[1][7]$_DFF_P_/D

The latest paths run through the coefficient ROM, as the design review's
finding G2 expected.

Placement and route
-------------------

The first placement (g12-trial) still sized the die from the netlist, to
163.728 x 102.330 um at 52.88%. The grade must keep the 1.0 die, so the
floorplan now reads the die, rows and pins from the routed 1.0 layout
(``flow/release_1.0_outline.def``), which starts at 53.45%. Runs g12-place-1 and
g12-route-1 are on that die.

.. list-table:: Worst setup slack at SS by class (ps)
   :header-rows: 1

   * - class
     - g12-place-1, placed
     - g12-route-1, routed
   * - S1 SRAM read to operand register
     - +141.1
     - +162.8
   * - S2 ROM and Booth recoding
     - +64.7
     - +40.9
   * - S3 Booth products
     - +36.1
     - +9.7
   * - S4 four-product sum
     - +40.4
     - +14.9
   * - S5 accumulator loop
     - +61.5
     - +40.4
   * - clock-gate enables
     - +391.2
     - +186.3
   * - ``resid_ready`` in
     - +83.4
     - +19.0
   * - ``coef_valid`` in
     - +132.3
     - +34.7
   * - ``rst_core_n`` in
     - +67.2
     - +58.7
   * - ``coef_data`` in
     - +247.0
     - +131.5
   * - ``coef_ready`` out
     - +186.3
     - +199.9
   * - ``resid_data`` out
     - +162.5
     - +148.5
   * - AHB-Lite, ``irq``
     - +842.2
     - +838.3

Every class meets 833 ps after placement repair and after routing. The
routed figures of g12-route-1 are +9.7 ps setup at SS and +13.6 ps hold at
FF, with 44,659 standard cells, 5.0% of them SLVT, and no overflow.

Decision
--------

No class misses, so the RTL stays that of 1.1, and no stage boundary moves.
The plan's carry-save lanes, early ROM decode and the port changes for
``resid_ready`` and ``coef_valid`` are not needed at 833 ps. The failing cases
of findings G2 and G3 did not show: the ROM paths miss only in synthesis,
before placement repair, and ``resid_ready`` and ``coef_valid`` keep +19.0 and
+34.7 ps from the mean clock arrival. The pipeline latency is that of 1.0, so
finding G1 does not arise, and no flop is added, so G4 does not arise.

The thinnest classes are the Booth products (S3) and the four-product sum
(S4). They are the first to watch in sign-off, where the extraction and the
clock tree are judged afresh.

Not checked here: these figures come from the flow's timer, not from sign-off,
and the trial layouts were not streamed or checked for DRC.
