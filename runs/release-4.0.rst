Release 4.0
===========

Release 4.0 holds two products of the 1.2 GHz grade, laid out from one
synthesized netlist by the same stage scripts. The drop-in grade
``chenab_itx_g12`` keeps the outline and pins of release 1.0 and its layout is
byte for byte that of release 3.0. The compact derivative
``chenab_itx_g12_compact`` has the RTL, bench, clocks, port budgets and limits
of the grade in a die of 153.792 x 96.120 um (14,782 um2, 10.8% below
16,578 um2), with the same 252 signal pins on the same edges in the same
order. Its views are named ``chenab_itx_compact``. The release rests on
commit 3e24ce4.

In a clean clone of 3e24ce4, with ``build/`` linked under ``/var/cache`` and
8 threads, ``make signoff SIGNOFF_ARGS=--release`` (run release-4.0)
synthesized the RTL, laid out both products, streamed both GDS files, and
then ran the two sign-off runs one after the other, each followed by its own
checks. ``make handoff`` and ``make handoff-check-bad`` followed in the same
clone, and ``make own-checks-bad`` for each product.

Verdict
-------

The run took 134 min in all. The two sign-off runs, each timed by
``scripts/run_measured.sh``, ended so::

    signoff run chenab_itx_g12: 4835 s (80 min), exit 0, peak memory in use 33.4 GiB, 0.8 GiB before the run
    signoff run chenab_itx_g12_compact: 2883 s (48 min), exit 0, peak memory in use 16.6 GiB, 1.1 GiB before the run

The peak counts everything in use on the machine, sampled every five
seconds. The drop-in's run holds 18 faults, whose copies build and simulate
side by side, and the derivative's only one.

The drop-in's run ended::

    PASS  bench        16 of 16 items passed, 2097 s
    PASS  mutants      2 of 2 items passed, 2358 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       18 of 18 items passed, 2323 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chenab_itx_g12: 31 passed; not applicable: antenna, rebuilt, levels

The derivative's run ended::

    PASS  frozen       2 of 2 items passed, 67 s
    PASS  bench        16 of 16 items passed, 2400 s
    PASS  ir           2 of 2 items passed, 2484 s
    PASS  mutants      2 of 2 items passed, 2754 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 111 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chenab_itx_g12_compact: 31 passed; not applicable: antenna, rebuilt, levels

Its goals in the run's ``report.json``::

    pass die_area_um2: 14782 (at most 14900)
    pass cell_power_mw: 18.274 (at most 18.6)
    pass power_mw: 51.503 (at most 51.9)
    pass ir_drop_pct: 2.1177 (at most 2.48)

Nothing is pending. The own checks of both products passed after their runs:
floorplan check (each signal pin on release 1.0's edge in its order), clock
report, SLVT share, utilization, spare report, accumulator-loop report, hold
at FF, scan shift through all nine chains with the 134 spare flops, four-state
reset of the RTL and the netlist, and the path classes. With the drop-in they
also ran ``make dropin-compare`` (final DEF, netlist and GDS equal to release
3.0's, 3 of 3), the comparison of the committed copy of release 2.2 with its
commit, and the lockstep run against release 2.2 (12 of 12 testbench runs).
The derivative's final DEF, netlist, GDS and SPEF equal those of run c40-2,
whose sign-off had recorded its figures.

Figures
-------

The figures are those of the two runs' ``report.json`` and of the own checks.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - drop-in ``chenab_itx_g12``
     - compact ``chenab_itx_g12_compact``
   * - die
     - 1.0's outline (drop-in), at most 14,900 um2 (compact, goal)
     - 162.864 x 101.790 um, 16,578 um2
     - 153.792 x 96.120 um, 14,782 um2
   * - utilization at the floorplan, without spares
     - printed beside 2.2's 53.45% or the specification's 57.0%
     - 50.68%
     - 56.96%
   * - standard-cell power, workload at TT
     - at most 22.2 mW (drop-in), 18.6 mW (compact)
     - 18.255 mW
     - 18.274 mW
   * - whole block, workload at TT (estimate)
     - at most 55.5 mW (drop-in), 51.9 mW (compact)
     - 51.484 mW
     - 51.503 mW
   * - setup at SS
     - slack >= 0
     - +25.7 ps (func), +5,615.8 ps (shift)
     - +16.9 ps (func), +5,607.0 ps (shift)
   * - hold, worst of SS, TT and FF
     - slack >= 0
     - +13.8 ps func, +13.5 ps shift, at FF
     - +12.3 ps func, +11.5 ps shift, at FF
   * - clock tree (sign-off clocks check)
     - insertion at most 350 ps, skew at most 80 ps
     - 250.1 ps latency, 30.4 ps skew
     - 260.0 ps latency, 28.1 ps skew, 32.5 ps slew
   * - clock report of ``clk_core`` at SS (own check)
     - at most 350 and 80 ps
     - 259.4 ps latest pin, 32.5 ps skew
     - 269.5 ps latest pin, 32.4 ps skew
   * - static IR drop
     - at most 2.48% (goal)
     - 1.620% VSS, 1.576% VDD
     - 2.118% VDD, 1.741% VSS
   * - SLVT share
     - at most 35%
     - 6.80% of 40,766 cells
     - 6.05% of 40,857 cells
   * - function
     - release 2.2 cycle for cycle
     - bench 16 of 16, lockstep 12 of 12
     - bench 16 of 16 (same RTL)
   * - equivalence
     - netlist against the RTL
     - equiv 6 of 6, rtl 7 of 7
     - equiv 6 of 6, rtl 7 of 7
   * - coverage, mutants
     - 90%; 85% and 70%
     - 100% and 100%; 28 of 30 and 19 of 20
     - 100% and 100%; 28 of 30 and 19 of 20
   * - planted faults
     - every one caught
     - 18 of 18
     - 1 of 1 (``gate_scan_closed`` on its own placement)
   * - pins
     - 1.0's edges and order
     - frozen 4 of 4, LEF equal to 1.0's
     - frozen ports and pin order 2 of 2
   * - spare clusters
     - every logic cell within 15 um along x plus y
     - 67, farthest logic cell 13.82 um
     - 67, farthest logic cell 12.58 um
   * - wire length
     -
     - 291,286 um
     - 298,243 um

The derivative's wires are 2.4% longer than the drop-in's, and its
standard cells draw 0.1% more. The denser placement shortened no path that
mattered, and setup lost 8.8 ps at SS, most of it on the input buffer's
``coef_valid`` path. Its drop is 0.5 points above the drop-in's, worst at the
supply pins of an SRAM of half B, and was not analysed further, since the
goal holds. Post-route downsizing, which the plan allowed in the derivative,
was not used.

Hand-off
--------

``make handoff`` wrote the drop-in's views as ``chenab_itx`` into
``build/handoff`` and the derivative's as ``chenab_itx_compact`` into
``build/compact/handoff``, and checked each set (92 and 102 view checks
passed). The drop-in's GDS, LEF, netlist, SPEF, five Liberty views and two
SDC files are byte for byte release 3.0's, and its LEF equals release 1.0's
(SHA-256 a074d51d...). Only the two report documents differ, since they name
the commit and the run. The derivative's LEF macro, GDS top cell, Liberty
cells and libraries, netlist module and SPEF design are named
``chenab_itx_compact``. Its LEF has the die of its outline file, 153.792 x
96.12 um, and the 252 signal pins of that file. Its netlist equals the routed
one once the module is renamed back, and its SPEF differs in the ``*DESIGN``
line alone. The delivered SDC counts ``clk_fabric`` from a register 1.14 ps
from the mean clock arrival, within the hand-off's bound of 1 ps or 0.1% of
the period (2.5 ps). The first hand-off of the derivative had failed on a
bound of 1 ps.

.. list-table:: SHA-256 of the derivative's views (run release-4.0)
   :header-rows: 1

   * - file
     - SHA-256
   * - ``chenab_itx_compact.gds``
     - 1484f7b11eb42cb7a48b8f86619a4715971a26b48acd109afa486897baf2befc
   * - ``chenab_itx_compact.lef``
     - 932334ef6c2e8211f6a9d4fcdfbad213721627a779c4bb75016bc2e88ddffe95
   * - ``chenab_itx_compact.v``
     - 302f6102135a68a8fcbb9d1ae485eb8cb83bfcb99f38d12321bef9c8f8610ffd
   * - ``chenab_itx_compact.spef``
     - 9d74d8335ad61451db936c9ecac6d03e09ecf6ae343a03b8244dabd38266c909
   * - ``chenab_itx_compact_ss.lib``
     - 8077cdebbe735dfd620c6deb6819856b1b93cb5eba19786f5df45d0f556a0430
   * - ``chenab_itx_compact_tt.lib``
     - b52eb18c983a534f0e4452d4f3dd8e572f50bb619c4b934c2f096aef1c68dd18
   * - ``chenab_itx_compact_ff.lib``
     - 8204508674248fd296dab7a652ba34d0fb15385e88c90094db8ef581d6bac61f
   * - ``chenab_itx_compact_shift_ss.lib``
     - 027c5171680c85f1823dc693e7332b78f325d8111451971c651f416699c1fe99
   * - ``chenab_itx_compact_shift_ff.lib``
     - 867b8749a9b1e68fab4dd102137526f49ed22438c21224b0d9eaed163bef5e81
   * - ``chenab_itx_compact_func.sdc``
     - 65ec455ca7ea46e9901c1acda0610fd0dc2b00859fcf9f528c74331cf986cbe3
   * - ``chenab_itx_compact_shift.sdc``
     - 65a5c9852ff1e4c7559d69d3dd5b712d4f94f4af0d06a35367a5aee21b0924ad

``make handoff-check-bad`` saw 39 of 39 broken inputs of the drop-in and
49 of 49 of the derivative fail as they must, the derivative's among them
views left with the old name, a LEF with the drop-in's die, a GDS top cell
not renamed and a SPEF with another line changed. ``make own-checks-bad``
saw 22 of 22 cases of the drop-in fail, among them the floorplan built with
``array_centre_x`` moved by 0.01 and final files with one byte changed, which
``make dropin-compare`` rejects, and 21 of 21 of the derivative, among them
its outline moved one row, two pins swapped and the drop-in's placement
given to the derivative's checks.

Not run or open
---------------

* Post-route downsizing for area and power was not tried in the derivative,
  which met its goals without it.
* The derivative's setup margin (+16.9 ps) and its drop (2.12%) are worse
  than the drop-in's (+25.7 ps, 1.62%), and the cause of the drop was not
  analysed.
* The derivative's rows are compared with its outline file after cutting them
  at the layout's macros, so a moved macro is caught only by the macro checks.
* ``make dropin-compare``'s bad input with the moved array centre stops at the
  floorplan, which already differs. A full layout of that input was not run.
