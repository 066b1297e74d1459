c40: first layouts of the compact derivative
============================================

Runs c40-1 and c40-2 lay out ``chenab_itx_g12_compact`` with ``make route
PRODUCT=chenab_itx_g12_compact THREADS=8``, from the synthesized netlist of
release 3.0, in the first outline of the specification (section Compact
derivative): a die of 153.792 x 96.120 um (14,782 um2) and a core of 151.632
x 93.960 um, with 6.0 um bank channels and the array centre at 0.34 and 0.44
of the core.

Outline decision (c40-1)
------------------------

The floorplan measured 56.96% utilization (36,865 cells of 5,225.7 um2 and
eight macros of 2,889.2 um2 over 14,247.3 um2). Placement and the first
global route gave these figures, beside the drop-in's layout of release 3.0:

.. list-table::
   :header-rows: 1

   * - figure
     - drop-in (release 3.0)
     - c40-1
   * - placed setup slack at SS, estimated wires
     - +25.8 ps
     - +31.6 ps
   * - placement's routing estimate
     - 17.36%
     - 20.07%
   * - global route usage, overflow
     - 18.27%, 0
     - 21.25%, 0
   * - setup and hold at SS after global-route repair
     - +14.7 ps, +35.9 ps
     - +13.6 ps, +32.8 ps

Placed timing at SS by path class (``make path-classes CLASS_STAGE=place``):
SRAM read +175.1 ps, ROM and recoding +73.1 ps, Booth products +31.5 ps,
four-product sum +36.1 ps, accumulator loop +55.2 ps, and none of the 71 clock
gate enables fed from a port. The congestion estimate peaks in the lane
clusters and stays below overflow. The committed pictures
(``runs/pictures/chenab_itx_g12_compact_placed.png`` and
``chenab_itx_g12_compact_placed_rudy.png``) are of c40-2's placement, which
differs from c40-1's only by the setup repair around the spare links
(placed setup +29.0 ps, 39,701 cells against 39,700). The first global route did not overflow,
so the outline stands and the bank channels keep 6.0 um. The step up to
154.440 x 96.390 um was not needed.

Spare link (c40-1 to c40-2)
---------------------------

c40-1 routed clean (setup +18.4 ps at SS, hold +14.3 ps at FF in the final
stage), but its spare report failed::

    FAIL cluster spare_131_83 ties: dff0 QN drives scan_link_2_718 with 1 loads such as rebuffer2266/A, one scan load expected with no change list

The channel cluster ``spare_131_83`` has its next chain flop about 35 um
away, below the bank block, and setup repair at placement put two inverters
on that link. A metal-only ECO takes a spare flop's output from its one scan
load, which may be a flop or a hold buffer. ``flow/place.tcl`` now sets
``dont_touch`` on the spare flops' scan links around setup repair only. A
first try set it from global placement on and left it there. That removed 6
hold buffers from the drop-in's clock-tree stage and changed its layout, so
it was withdrawn. With the mark around setup repair alone, the drop-in
rebuilt into a scratch folder (run dropin-try) gave a floorplan DEF, final
DEF, netlist and GDS equal to release 3.0's (``make dropin-compare``, 4 of
4).

c40-2
-----

c40-2 is the layout with that change (commit caf365b). A scratch build of the
same commit (compact-try) gave the same final DEF, netlist and GDS byte for
byte. Global route usage was 21.41% with no overflow, and the router reported
0 violations. Its own checks all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check
     - die 153.792 x 96.120 um, 680 rows, 252 pins in release 1.0's order,
       56.96% beside the specification's 57.0%
   * - spare report
     - 67 clusters, every logic cell within 12.58 um along x plus y
   * - clock report, ``clk_core`` at SS
     - insertion 269.5 ps at most, skew 32.4 ps
   * - path classes at SS with parasitics
     - Booth products +10.9 ps, four-product sum +23.6 ps, ROM and recoding
       +27.2 ps, accumulator loop +35.3 ps
   * - SLVT share, utilization
     - 6.05%, 64.06% with spares
   * - scan shift, reset simulations, hold paths, accumulator loop
     - passed (9 chains, 6,695 flops, 134 of them spare)

Sign-off run c40-2 (``signoff run signoff/chenab_itx_g12_compact.toml -j 8
--record``, 42 min, peak memory in use 15.3 GiB) passed 29 checks and wrote
the 18 recorded figures of ``chenab_itx_g12_compact`` to
``runs/signoff.csv``::

    PASS  goals        8 of 8 items passed, 0 s
    ERROR faults       0 of 1 items passed, 1 s
            error gate_scan_closed: the command fails without the fault: make: *** [scripts/own_checks.mk:95: scan-shift] Error 1
            note: the project is over 3 GB, so its copies lack 187 built files of over 1 MB; a fault's needs = [paths] adds some
    SIGNOFF FAIL chenab_itx_g12_compact (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

.. list-table:: Goals of c40-2
   :header-rows: 1

   * - goal
     - value
     - bound
   * - die area
     - 14,782 um2
     - at most 14,900 um2
   * - standard-cell power on the workload at TT
     - 18.274 mW
     - at most 18.6 mW
   * - whole block on the workload at TT (estimate)
     - 51.503 mW
     - at most 51.9 mW
   * - static IR drop
     - 2.12% (VDD), 1.74% (VSS)
     - at most 2.48%

Setup slack was +16.9 ps at SS (``coef_valid`` to the input buffer) and hold
+11.5 ps at FF in shift mode. The clean copy of the fault shifts through the
placed netlist, which a copy of a project over 3 GB leaves out. Both
configurations now name it under ``needs``, and the faults check of the
derivative was run again alone (run c40-faults).

The drop is 0.5 points above the grade's 1.62%, with the worst point at the
supply pins of SRAM ``g_bank[1].g_macro[1]``, where the plan expected the
unchanged SRAM current to keep the drop near the grade's. The cause was not
analysed further, since the goal holds.
