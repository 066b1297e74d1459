c50: first layouts of the memory derivative
===========================================

Runs c50-1 and c50-2 lay out ``chenab_itx_g12_m256`` with ``make route
PRODUCT=chenab_itx_g12_m256 THREADS=8``, from its own synthesized netlist
(37,157 cells, worst slack -45.8 ps at SS with ideal clocks before repair),
in the compact derivative's outline, with the bank row of the specification
(section Memory derivative, Floorplan). Before the row was placed, the
compact derivative's drop was analysed on its released layout.

The compact derivative's drop
-----------------------------

Release 4.0 signed the compact derivative off at 2.12% static drop against
the drop-in's 1.62%, both worst at SRAM ``g_bank[1].g_macro[1]`` on VDD.
Analysis run c50-drop solved the static drop again, outside the sign-off
command, with the inputs of release-4.0's sign-off decks (power of each
instance, layer resistances, the M9 straps as sources). On the unchanged
layouts it reproduced the sign-off's voltage files exactly, and each
experiment rebuilt the grid of the released compact layout with the
floorplan's grid commands and one setting changed.

The drop at the worst SRAM climbs from 2.3 mV on M8 to 13.5 mV on M7 and
14.8 mV at the SRAM's M4 pins, so 11.2 of its 14.8 mV are lost along one
0.288 um M7 strap. The cause is the phase of the M8 straps against the lower
row of SRAMs. The grid is laid from the core's southwest corner and the bank
block stands in the northeast corner. The compact's core is 5.67 um lower, so
its M8 straps (19.2 um pitch) moved 5.664 um against the SRAMs, while its M6
straps (5.76 um pitch) moved by 0.096 um. Over the compact's lower row no M6
strap of either net lands closer than 2.4 um to an M8 strap of its net, and
the SRAM current runs 2.4 to 9.1 um along M7 to reach M8. These four SRAMs
are the compact's four worst on both nets (VDD 11.9 to 14.8 mV, VSS 10.7 to
12.2 mV), and its upper row reads 7.4 to 9.5 mV.

.. list-table:: Experiments on the released compact layout (run c50-drop)
   :header-rows: 1

   * - change
     - VDD
     - VSS
     - worst SRAM
   * - none (the sign-off's figures)
     - 2.12%
     - 1.74%
     - 14.8 mV
   * - SRAM power alone
     - 2.07%
     - 1.71%
     - 14.5 mV
   * - M7 straps in the drop-in's phase against the SRAMs
     - 2.09%
     - 1.75%
     - 14.6 mV
   * - M9 straps in the drop-in's phase
     - 2.11%
     - 1.78%
     - 14.8 mV
   * - M8 straps in the drop-in's phase
     - 1.60%
     - 1.57%
     - 11.2 mV

The denser cells, the M7 phase and the M9 phase are not the cause. Over
seven phases of M8 the compact ranged from 1.60% to 3.57%, and the drop-in's
phase was the best of them. The compact's layout stays as released, so this
is recorded and not changed. A tall 256x32 macro spans more than two M8
pitches, so each covers M6 straps of both nets that land 0.48 um from an M8
strap of their net, and the cause does not carry over to the row of the
memory derivative.

Bank row and its alternative (c50-1, c50-alt)
---------------------------------------------

c50-1 placed the row of the specification: eight macros from x = 60.318 to
152.702 um at y = 53.040 um, mirrored pairs facing four channels of 6.004
um. The alternative, c50-alt (``BANK_ARRANGEMENT=north_row_centre``), moves
the same row west by three M7 pitches (28.8 um) to the middle of the north
edge, with the lanes placed on both sides below it. Both placements were
read with the same settings:

.. list-table::
   :header-rows: 1

   * - figure at placement
     - c50-1, northeast
     - c50-alt, centred
   * - transpose wiring (half-perimeter of the 550 bank nets)
     - 3,942 um
     - 4,120 um
   * - placement's routing estimate, overflow
     - 18.45%, 0
     - 19.34%, 0
   * - setup at SS, estimated wires
     - +25.8 ps
     - +34.3 ps
   * - SRAM read class at SS
     - +128.0 ps
     - +115.6 ps

The centred row splits the lanes, and a lane cluster east of the row adds a
hot spot to the congestion estimate
(``runs/pictures/chenab_itx_g12_m256_centred_placed_rudy.png``). The
northeast row has the shorter transpose wiring and the cleaner map, so it
was kept, as the specification's rule asks.

Placed timing at SS by path class (``make path-classes CLASS_STAGE=place``)
in c50-1: SRAM read +128.0 ps (the compact's was +175.1 ps, and one
multiplexer level was added after the macro), ROM and recoding +84.5 ps,
Booth products +25.7 ps, four-product sum +32.9 ps, accumulator loop +47.2
ps, and none of the 71 clock-gate enables fed from a port. The four channel
fences held 101, 102, 101 and 103 cells, 7.3% of their rows. The first
global route used 19.61% with no overflow, and setup was +17.7 ps at SS
after its repair. The committed pictures are c50-1's placement
(``chenab_itx_g12_m256_placed.png``), its congestion estimate
(``chenab_itx_g12_m256_placed_rudy.png``) and global-route congestion
(``chenab_itx_g12_m256_grt_congestion.png``), its routed layout
(``chenab_itx_g12_m256_routed.png``) and its spare clusters
(``chenab_itx_g12_m256_spares.png``).

c50-1 routed with 0 violations. The timer of the final stage gave setup
+23.4 ps at SS and hold +14.0 ps at FF. A partial sign-off run
(``--only grid,ir,slack,clocks,electrical,macros``) passed all six checks:
setup +31.1 ps at SS (a lane's Booth product), hold +13.2 ps at FF, and a
static drop of 1.12% on VDD (7.86 mV at ``g_bank[0].g_macro[1]``) and 1.72%
on VSS (12.1 mV at a clock buffer west of the row). The own checks all
passed: every SRAM with both nets' M7 straps at least 0.29 um inside it,
68 spare clusters with every logic cell within 14.66 um, SLVT 5.72% of
41,028 cells, and 9 chains of 6,699 flops shifted intact.

The layout fault
----------------

The first faults run of the derivative caught its three bank faults, but the
build of ``gate_scan_closed`` stopped in the spare stage::

    Error: spares.tcl, 361 spares: no free place within 10.0 um of 72.44 2.44 (regs on clk_fabric)

The fault's build places the patched netlist on one thread, and in its trial
placement all 73 fabric registers lay in the band along the south edge,
where no cluster stands, with core registers just inside it. No free place
within 10 um, nor within 20 um, had its eight nearest trial registers on
``clk_fabric`` alone. The stage now searches twice as far for the free place
with most registers of the module's clock when the first search finds
none. The drop-in's and compact's layouts, whose clusters find their places
at once, stayed equal to their releases (``make release-compare``, 3 of 3
files each), and the fault's build then completed and its scan shift
failed as it must (``spare flops not seen holding their bits``). In that
build the fabric cluster took ``clk_core`` by its vote, which the spare
report of a released layout would fail.

c50-2 and c50-3
---------------

Run c50-2 rebuilt the layout on a new machine from the committed files
(``make signoff-product PRODUCT=chenab_itx_g12_m256 SIGNOFF_ARGS=--record
THREADS=8`` at commit 40757db) and ran the whole sign-off with
``--record``: 46 min, at most 21.3 GiB in use. It wrote the derivative's 18
rows in ``runs/signoff.csv``. Its verdict was SIGNOFF FAIL on one check:
29 passed, and ``frozen`` stopped with an error, since its start, the
compact's outline file, holds no cell::

    ERROR frozen       0 of 1 items passed, 63 s
            error run: .../frozen/start.v holds no cell in chenab_itx

The frozen check now starts from ``build/m256/frozen/compact_outline_srams.def``,
which ``make frozen-start`` writes: the outline file line for line, with a
COMPONENTS section of the eight SRAMs of the floorplan. The check keeps the
same four kinds (ports, pins, pin order, outline), and ``make signoff``
writes the file before the run. Run c50-3 (``--only frozen`` on c50-2's
layout) passed 4 of 4 items. The own check ``frozen_start_sram_lost`` (a
floorplan without one SRAM) must make the script fail.

.. list-table:: Figures of run c50-2
   :header-rows: 1

   * - figure
     - memory derivative (c50-2)
     - compact, release 4.0
   * - setup at SS, func and shift
     - +31.1 ps, +5,580.5 ps
     - +16.9 ps, +5,607 ps
   * - hold at FF, func and shift
     - +13.2 ps, +13.2 ps
     - +12.3 ps, +11.5 ps
   * - standard-cell power, workload at TT
     - 18.335 mW (goal 18.6)
     - 18.274 mW
   * - block power, workload at TT
     - 51.507 mW (goal 51.9), SRAMs 33.17 mW
     - 51.503 mW
   * - static IR drop
     - VDD 1.12% (7.86 mV at ``g_bank[0].g_macro[1]``), VSS 1.72% (12.1 mV
       at a clock buffer at 58.5, 69.1 um)
     - VDD 2.12%, VSS 1.74%
   * - clock ``clk_core``, sign-off
     - 256.0 ps insertion, 31.2 ps skew
     - 260.0 ps, 28.1 ps
   * - clock report at SS (own)
     - mean 250.2 ps, late max 285.2 ps, skew 32.7 ps
     - 269.5 ps, 32.4 ps
   * - die, cells
     - 14,782 um2; 37,157 synthesized, 41,028 placed, SLVT 5.72%
     - 14,782 um2; 36,865 synthesized, 40,857 placed
   * - wire length, vias
     - 274,536 um (M2 to M7), 434,477 vias, 0 DRC violations
     - 298,243 um
   * - function
     - bench 16 of 16, gate runs 24 of 24, coverage 100%, mutants 28 of 30
       and 19 of 20, faults 4 of 4, lockstep 12 of 12
     - bench 16 of 16, faults 1 of 1
   * - spares
     - 68 clusters, 952 cells, farthest logic cell 14.66 um
     - 67 clusters, 12.58 um

Every own check passed on c50-2's layout (floorplan check with the bank
row, four channel fences of 101 to 103 cells and the M7 straps at least
0.290 um inside each SRAM; clock report; SLVT, utilization 63.68%, spare
report, accumulator loop, hold paths, scan shift of 9 chains and 6,699
flops, reset simulations; path classes; lockstep against 2.2 on the
derivative's RTL). All 68 spare clusters are on ``clk_core``: no cluster's
eight nearest registers are on ``clk_fabric``, so a fix among the AHB-Lite
slave's registers has no spare flop on its clock. The own check
``spare_tie_vote``, which needs a cluster on ``clk_fabric``, therefore takes
a ``clk_core`` cluster on this product and turns its vote to ``clk_fabric``
by five of eight.

The mutant run left one survivor in the new bank half, the chip enable of
macro 3 of half B stuck at 1 (``rtl/m256/itx_bank.sv`` line 62). The formal
job ``bank_enable_m256`` proves it unobservable at the lanes' operand with
``scan_en`` low (Chenab-ITX verification, section Coverage and mutants).
