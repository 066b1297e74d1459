Release 5.0
===========

Release 5.0 holds three products of the 1.2 GHz grade from one tree. The
drop-in grade ``chenab_itx_g12`` and the compact derivative
``chenab_itx_g12_compact`` are those of release 4.0, byte for byte. The new
memory derivative ``chenab_itx_g12_m256`` is the compact derivative with its
transpose banks in eight ``fakeram7_256x32`` SRAMs: the compact's die of
153.792 x 96.120 um (14,782 um2), its 252 signal pins at the same places, its
supply pins, and release 4.0's function cycle for cycle. Its views are named
``chenab_itx_m256``, and its LEF is the compact's with the macro name
changed. The release rests on commit 46dfa3e.

In a clean clone of 46dfa3e beside the project's lock, with ``build/``
linked under ``/var/cache`` and 8 threads, ``make signoff
SIGNOFF_ARGS=--release`` (run release-5.0) synthesized the RTL twice (the
tree's netlist for the drop-in and the compact, the memory derivative's
own), laid out the three products, streamed their GDS files, and then ran
the three sign-off runs one after the other, each followed by its own
checks. In the same clone, after each product's run, ``make handoff-product``,
``make handoff-check-bad-product`` and ``make own-checks-bad`` ran for that
product, which are the parts that ``make handoff`` and ``make
handoff-check-bad`` run for each product in turn. ``make handoff`` then
found every view in place and checked the three sets again (66 s, three
``PASS handoff``).

Verdict
-------

The run took 234 min (14,053 s) in all. The three sign-off runs, each timed by
``scripts/run_measured.sh``, ended so::

    signoff run chenab_itx_g12: 5651 s (94 min), exit 0, peak memory in use 32.7 GiB, 0.6 GiB before the run
    signoff run chenab_itx_g12_compact: 3173 s (52 min), exit 0, peak memory in use 15.1 GiB, 1.1 GiB before the run
    signoff run chenab_itx_g12_m256: 4710 s (78 min), exit 0, peak memory in use 17.0 GiB, 1.0 GiB before the run

The peak counts everything in use on the machine, sampled every five
seconds. The hand-off and bad-input runs of the product before ran beside
each of the second and third runs on 4 threads, so those two runs shared the
machine in their first minutes. The drop-in's run ended::

    PASS  bench        16 of 16 items passed, 1940 s
    PASS  mutants      2 of 2 items passed, 2934 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       18 of 18 items passed, 2699 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chenab_itx_g12: 31 passed; not applicable: antenna, rebuilt, levels

The compact derivative's run ended::

    PASS  frozen       2 of 2 items passed, 90 s
    PASS  bench        16 of 16 items passed, 2788 s
    PASS  ir           2 of 2 items passed, 2930 s
    PASS  mutants      2 of 2 items passed, 3055 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 93 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chenab_itx_g12_compact: 31 passed; not applicable: antenna, rebuilt, levels

The memory derivative's run ended::

    PASS  frozen       4 of 4 items passed, 82 s
    PASS  bench        16 of 16 items passed, 2171 s
    PASS  ir           2 of 2 items passed, 2242 s
    PASS  mutants      2 of 2 items passed, 3257 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       4 of 4 items passed, 1436 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chenab_itx_g12_m256: 31 passed; not applicable: antenna, rebuilt, levels

Its goals in the run's ``report.json``::

    pass die_area_um2: 14782 (at least 14781, at most 14784)
    pass cell_power_mw: 18.335 (at most 18.6)
    pass power_mw: 51.507 (at most 51.9)
    pass ir_drop_pct: 1.7233 (at most 2.48)

Nothing is pending. The own checks of each product passed after its run:
floorplan check, clock report, SLVT share, utilization, spare report,
accumulator-loop report, hold at FF, scan shift through all nine chains with
the spare flops, four-state reset of the RTL and the netlist, and the path
classes. ``make release-compare`` found the drop-in's final DEF, netlist and
GDS equal to release 3.0's (3 of 3), which release 4.0 reproduced, and the
compact derivative's equal to release 4.0's (3 of 3). The drop-in and the
memory derivative each ran the comparison of the committed copy of release
2.2 with its commit and the lockstep run against release 2.2 on their own
RTL (12 of 12 testbench runs each). The memory derivative's floorplan check
held its bank row of mirrored pairs, its four channel fences and a VDD and a
VSS strap on M7 at least 0.290 um inside each SRAM.

Figures
-------

The figures are those of the three runs' ``report.json`` and of the own
checks. The drop-in's and the compact's equal those of release 4.0.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - drop-in ``chenab_itx_g12``
     - compact ``chenab_itx_g12_compact``
     - memory ``chenab_itx_g12_m256``
   * - die
     - 1.0's outline (drop-in); at most 14,900 um2 (compact); the compact's
       outline, 14,781 to 14,784 um2 (memory)
     - 162.864 x 101.790 um, 16,578 um2
     - 153.792 x 96.120 um, 14,782 um2
     - 153.792 x 96.120 um, 14,782 um2
   * - utilization at the floorplan, without spares
     - printed beside 2.2's 53.45% or the specification's 57.0% and 56.6%
     - 50.68%
     - 56.96%
     - 56.65%
   * - standard-cell power, workload at TT
     - at most 22.2, 18.6 and 18.6 mW
     - 18.255 mW
     - 18.274 mW
     - 18.335 mW
   * - whole block, workload at TT (estimate)
     - at most 55.5, 51.9 and 51.9 mW
     - 51.484 mW
     - 51.503 mW
     - 51.507 mW, of which 33.17 mW the SRAMs
   * - setup at SS
     - slack >= 0
     - +25.7 ps (func), +5,615.8 ps (shift)
     - +16.9 ps (func), +5,607.0 ps (shift)
     - +31.1 ps (func), +5,580.5 ps (shift)
   * - hold, worst of SS, TT and FF
     - slack >= 0
     - +13.8 ps func, +13.5 ps shift, at FF
     - +12.3 ps func, +11.5 ps shift, at FF
     - +13.2 ps func and shift, at FF
   * - clock tree (sign-off clocks check)
     - insertion at most 350 ps, skew at most 80 ps
     - 250.1 ps latency, 30.4 ps skew
     - 260.0 ps latency, 28.1 ps skew
     - 256.0 ps latency, 31.2 ps skew, 30.7 ps slew
   * - clock report of ``clk_core`` at SS (own check)
     - at most 350 and 80 ps
     - 259.4 ps latest pin, 32.5 ps skew
     - 269.5 ps latest pin, 32.4 ps skew
     - 263.8 ps latest pin, 32.7 ps skew
   * - static IR drop
     - at most 2.48% (goal)
     - 1.620% VSS, 1.576% VDD
     - 2.118% VDD, 1.741% VSS
     - 1.723% VSS (at a clock buffer), 1.123% VDD (at ``g_bank[0].g_macro[1]``)
   * - SLVT share
     - at most 35%
     - 6.80% of 40,766 cells
     - 6.05% of 40,857 cells
     - 5.72% of 41,028 cells
   * - function
     - release 2.2 cycle for cycle
     - bench 16 of 16, lockstep 12 of 12
     - bench 16 of 16 (the drop-in's RTL)
     - bench 16 of 16 and lockstep 12 of 12 on its own RTL
   * - equivalence
     - netlist against the RTL
     - equiv 6 of 6, rtl 7 of 7
     - equiv 6 of 6, rtl 7 of 7
     - equiv 6 of 6, rtl 7 of 7
   * - coverage, mutants
     - 90%; 85% and 70%
     - 100% and 100%; 28 of 30 and 19 of 20
     - 100% and 100%; 28 of 30 and 19 of 20
     - 100% and 100%; 28 of 30 and 19 of 20
   * - planted faults
     - every one caught
     - 18 of 18
     - 1 of 1 (``gate_scan_closed``)
     - 4 of 4 (``gate_scan_closed`` and the three bank faults)
   * - pins
     - 1.0's edges and order; the compact's pins (memory)
     - frozen 4 of 4, LEF equal to 1.0's
     - frozen ports and pin order 2 of 2
     - frozen ports, pins, pin order and outline against the compact's
       outline file, 4 of 4
   * - spare clusters
     - every logic cell within 15 um along x plus y
     - 67, farthest logic cell 13.82 um
     - 67, farthest logic cell 12.58 um
     - 68, farthest logic cell 14.66 um
   * - wire length
     -
     - 291,286 um
     - 298,243 um
     - 274,536 um

The memory derivative's figures equal those of its recording run c50-2,
whose layout the release rebuilt. Against the compact, its standard cells
draw 0.3% more, its whole block the same within 0.01%, its wires are 7.9%
shorter, its setup margin is 14.2 ps larger and its drop 0.39 points lower.
The mutant run's one survivor in the new bank half, the chip enable of macro
3 of half B stuck at 1, is proved unseen at the lanes' operand by the formal
job ``bank_enable_m256``.

Hand-off
--------

``make handoff-product`` wrote the drop-in's views as ``chenab_itx`` into
``build/handoff``, the compact's as ``chenab_itx_compact`` into
``build/compact/handoff`` and the memory derivative's as ``chenab_itx_m256``
into ``build/m256/handoff``, and checked each set. The drop-in's GDS, LEF,
netlist, SPEF and five Liberty views are byte for byte release 3.0's, and
its LEF equals release 1.0's (SHA-256 a074d51d...). The compact's GDS, LEF,
netlist, SPEF and five Liberty views are byte for byte release 4.0's. In
both, the two SDC files differ from the release before in one pair of lines:
the derate of the SRAMs' typical-only view now names
``[get_lib_cells */fakeram7_*]`` instead of ``*/fakeram7_128x64``, so that
the shared constraints serve the 256x32 macro too. It selects the same
cells in both products, which hold no other SRAM. The two report documents
differ, since they name the commit and the run.

The memory derivative's LEF macro, GDS top cell, Liberty cells and
libraries, netlist module and SPEF design are named ``chenab_itx_m256``. Its
LEF equals the compact's LEF of release 4.0 with the name changed (SHA-256
95d3a025... of that renamed file), so it has the compact's die and the 252
signal pins and supply pins of the compact. Its netlist equals the routed
one once the module is renamed back, and its SPEF differs in the
``*DESIGN`` line alone. The delivered SDC counts ``clk_fabric`` from a
register 1.47 ps from the mean clock arrival, within the hand-off's
bound of 1 ps or 0.1% of the period (2.5 ps).

.. list-table:: SHA-256 of the memory derivative's views (run release-5.0)
   :header-rows: 1

   * - file
     - SHA-256
   * - ``chenab_itx_m256.gds``
     - e0a97c180a922251f87333aec978e6f3cf92bcc858edeaed32c3ef09aa614d55
   * - ``chenab_itx_m256.lef``
     - 95d3a025b5532adadc0adddda5ac2d61c238a90ab728159ff7e669c1a45e3256
   * - ``chenab_itx_m256.v``
     - ef367f564fb173368ed895bafe93504b8e71955a1eff6631a77c40e5bed289d5
   * - ``chenab_itx_m256.spef``
     - 66112b609376f06ccc6633493fdc586578d3f1f66f396b6af18b3ef9d23b8cf3
   * - ``chenab_itx_m256_ss.lib``
     - d83e65a48db3742ac36740f8b1e999e8564baae311a3d6ad5288891c9ff442b5
   * - ``chenab_itx_m256_tt.lib``
     - 1cbe07e4a087fe7a8019372f9b1e14463062ac7d95d1aa3e908e11e1971c88a1
   * - ``chenab_itx_m256_ff.lib``
     - fada52e80e6e3563bb1b2af501cbf0e3b2bac19d7ddff1343d2ce9b0d7689f5d
   * - ``chenab_itx_m256_shift_ss.lib``
     - cb179006c5fdd0be360f6c2d0e2aa9d53384bcba4fec2ea9b9e1ea1952515e81
   * - ``chenab_itx_m256_shift_ff.lib``
     - 297c1053e9503fa1122cada4a850fbc2f1e2e8ebce4804f9a3334896a40c77cc
   * - ``chenab_itx_m256_func.sdc``
     - c376fbf9ae8d87a6d89b1d0586a9dc95542408b6d924234033e8f36630ed6761
   * - ``chenab_itx_m256_shift.sdc``
     - 1f370ae759db3dc13ad33f3e94c0cb4e50c0edfa387652f7aee9e5229a22ced7

``make handoff-check-bad-product`` passed 40, 51 and 51 cases (drop-in,
compact, memory derivative): each broken input failed as it must, and the
unbroken report passed. New in this release is ``rtl_unread``, a sign-off report that did not
read one file of the product's design file, which the stall document must
reject; it was added after the memory derivative's first hand-off stopped
because that check required every ``rtl/*.sv`` among the run's inputs.
``make own-checks-bad`` saw 23, 24 and 23 cases fail, 0 missed. New in this release are
``floorplan_m7_vss`` (the VSS straps moved from M7 to M6, which the SRAM M7
strap check rejects), ``frozen_start_sram_lost`` (a floorplan without one
SRAM, from which the frozen start must not be made, memory derivative only)
and, for the memory derivative, whose 68 clusters are all on ``clk_core``,
a spare vote turned to ``clk_fabric`` by five of eight in place of the tie.

Not run or open
---------------

* The memory derivative has no spare cluster on ``clk_fabric``: no
  cluster's eight nearest registers are on that clock, so a metal fix among
  the AHB-Lite slave's registers has spare gates but no spare flop on its
  clock.
* The frozen check of the memory derivative starts from a file that ``make
  frozen-start`` writes, the compact's outline file with the eight SRAMs of
  the product's floorplan added, because the check stops on a start that
  holds no cell. The ports, pins, pin order and outline that it keeps are
  those of the outline file line for line.
* The ``bank_m256`` proof compares only rows that a quad write has written,
  and, like ``bank_enable_m256``, assumes that a half is never read and
  written in one cycle, which the bank's assertion checks in simulation
  only. ``bank_enable_m256`` holds ``scan_en`` low.
* The track counts of the bank channels in the specification are computed
  from the nets, not read from the router.
* In the build of the fault ``gate_scan_closed`` the fabric cluster took
  ``clk_core`` by its vote, which the spare report of a released layout
  would fail; the released layouts were not affected.
* Post-route downsizing for power was not tried in either derivative, which
  met their goals without it.
* The compact derivative's drop (2.12%) stays above the drop-in's (1.62%):
  its cause, the M8 straps' phase against the lower SRAM row, was found in
  run c50-drop, and the compact's layout stays as released.
