Register clock gating of the datapath (release 3.0)
====================================================

Release 3.0 moves the registers of the datapath that hold on most workload
cycles behind clock gates of their own and removes their hold selects: the
24 entries of the input buffer, the 16 entries of the output buffer, the
input port register, the four entries of the context queue, the sequencer's
two block contexts and header word, the two slots of the transpose write, the
assembly register and the two pending output headers. That is 53 new gates
over 3,635 flops. The specification gives each gate in section Register clock
gating (release 3.0).

Every run below was made with ``make synth THREADS=4`` and ``make place
THREADS=4`` in the build folder of this work, with the flow of the tree at
the run's commit. One layout was routed and its power alone was signed
off. The sign-off timing of the gated design is not known yet.

Function
--------

Each gate was checked as it landed with ``make lockstep`` against release
2.2, which passed on all 12 testbench runs every time, and the input and
output buffers also with the locked testbench. On the last commit
(594a1dd) the function runs gave:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``signoff run ... --only lock,design,bench`` (gating-bench)
     - lock 3 of 3, design 14 of 14, bench 16 of 16 runs pass
   * - ``signoff run ... --only coverage`` (gating-coverage)
     - 100% of lines (2,072 of 2,072) and of branches (1,607 of 1,607)
   * - ``signoff run ... --only mutants`` (gating-mutants)
     - 28 of 30 over all modules (3 more proved equivalent) and 18 of 20 in control logic, both bars met
   * - ``signoff run ... --only faults`` (gating-faults)
     - 17 of 17 faults caught, the two gating faults among them (commit 60e0139)
   * - ``make lockstep``
     - 12 of 12 runs in lockstep with release 2.2
   * - ``make formal`` proofs of the padding and the bank enable
     - both pass, and the bank enable's bad variant fails

The first mutants run on commit eef0b9d failed its bar over all modules with
25 of 30 caught::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    note: survivors were not tried for equivalence: the design has a cell that cannot be modelled, $mem_v2

The input buffer, the output buffer, the context queue and the pending
headers were then arrays whose entries each loaded on the clock of their own
gate, which Yosys keeps as a memory with one write port for each clock. The
mutant prover cannot model that memory, so three survivors that the run
before gating had proved equivalent (the stray-beat header condition, the
issue condition of ``vector_pass`` and the bridge's withdraw term) stayed
survivors. From commit 7fbd053 each entry is a register of its own, read
through a packed vector, and no memory is left but the single-clock arrays
that release 2.2 also had.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 20 12 32 12 8 8 8

   * - run
     - commit
     - content
     - standard cells
     - flops
     - clock gates
     - area (um2)
   * - g30-gating-synth-0
     - a0e8b64
     - before gating
     - 41,594
     - 6,560
     - 10
     - 8,425.3
   * - g30-gating-synth-1
     - 9a1e576
     - input buffer
     - 38,522
     - 6,560
     - 34
     - 
   * - g30-gating-synth-2
     - 0000a3e
     - both buffers
     - 38,037
     - 6,560
     - 50
     - 
   * - g30-gating-synth-3
     - 594a1dd
     - every gate
     - 36,692
     - 6,560
     - 63
     - 7,970.9

The areas include the eight SRAMs. The flop count does not move, because
only the hold selects go. Synthesis reported, before repair at SS with ideal
clocks, a worst slack of -38.3 ps in g30-gating-synth-0 and -46.8 ps in
g30-gating-synth-3, both in the lanes' Booth products. In
g30-gating-synth-1 the worst was -115.4 ps into ``u_sequencer.end_count``,
which the input buffer does not touch. Synthesis restructured that path, and
it met after placement repair.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - figure
     - g30-spares-2 (before gating)
     - g30-gating-place-1 (buffers)
     - g30-gating-place-3 (every gate)
   * - commit
     - 6bd176a
     - 0000a3e
     - 594a1dd
   * - placed cells
     - 44,468
     - 40,074
     - 39,446
   * - cell area (um2)
     - 6,420.6
     - 6,027.0
     - 5,961.4
   * - setup WNS at SS, ideal clocks (ps)
     - +36.4
     - +28.1
     - +25.4
   * - clock-gate enables (ps)
     - +399.5
     - +271.7
     - +265.4

Run g30-gating-place-1 used the spare grid of release 2.1, and run
g30-gating-place-3 the grid of release 3.0, as g30-spares-2 did. In
g30-gating-place-3 the path classes report::

    clock-gate enables                265.4  u_type_resolver.g_entry[1].u_clock_gate.u_cell/ENA
    clock-gate enables                    -  none of 63 from a port
    S3 Booth products                  30.6  g_lane[1].u_lane.product[2][17]$_DFF_P_/D
    S4 four-product sum                25.3  g_lane[1].u_lane.sum_reg[25]$_SDFF_PP0_/D

The floorplan check passes on the outline of release 1.0 with a utilization
of 50.64%, 2.81 points below the 53.45% of release 2.2, and 51.28% with the
spares. The scan shift passes through 9 chains of 6,694 flops. A copy of the
placed netlist of g30-gating-place-1 with the SE pin of one input-buffer
gate tied low failed the scan shift, as the planted fault
``gate_scan_closed`` must.

Routing
-------

Run g30-gating-route-1 continued g30-gating-place-3 with ``make route
THREADS=2`` (commit 08e6846, the RTL of 594a1dd). The tree, the router and
the flow's timer close it, but the tree and its hold repair cost far more
buffers than before gating:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - g30-spares-2 (before gating)
     - g30-gating-route-1
   * - hold buffers after global route
     - 740
     - 3,458
   * - router DRC
     - 0
     - 0
   * - setup WNS at SS and hold WNS at FF, final (flow's timer)
     - +18.7 ps, +10.2 ps
     - +16.0 ps, +10.6 ps

The clock report (``make clock-report``) passes at every corner::

    clock report: SS clk_core: 6625 pins (8 SRAM), latency min 226.1 mean 240.0 max 261.9 ps, late max 281.7 ps, skew 35.8 ps

Of the hold buffers, 2,203 sit in front of the scan inputs (SI) of gated
entries, 1,437 in the input buffer, 691 in the output buffer and 75 in the
pending headers. About 230 sit in front of D pins, and the rest in front of
other scan inputs.
The chains are stitched by place after global placement, so a gated flop
often follows a flop on another branch of the tree, and the shift mode's
hold at FF then needs a delay on a path with no logic. The gates themselves
are not at fault, but the saving and the area that they bring are partly
spent there. A stitch that keeps each gate's flops together, or a tree that
balances the gated branches against their chain neighbours, is the next work
on the flow. It is not part of this work.

Power
-----

A partial sign-off run, gating-power (``signoff run
signoff/chenab_itx_g12.toml --only power -j 2``), on the routed layout of
g30-gating-route-1 ran the workload on the final netlist and gave::

    PASS  power        4 of 4 items passed, 1184 s
    figures: power_mw=51.973

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (mW, workload at TT)
     - g21-2 (release 2.2's power)
     - gating-power
     - change
   * - flops (``sequential_power_mw``)
     - 11.24
     - 6.81
     - -4.44
   * - combinational (``combinational_power_mw``)
     - 8.61
     - 8.56
     - -0.05
   * - clock network (``clock_power_mw``)
     - 4.87
     - 3.38
     - -1.49
   * - standard cells
     - 24.72
     - 18.74
     - -5.98 (-24.2%)
   * - whole block (``power_mw``)
     - 57.95
     - 51.97
     - -5.98

Run g30-base-power, on the layout of the folded tree before gating, gave
24.74 mW of standard cells, within 0.1% of g21-2. The standard cells draw
18.74 mW against the goal of at most 22.2 mW, and
the whole block 51.97 mW against at most 55.5 mW. The SRAM figure is the
configuration's estimate, as before. The 3,458 hold buffers are in the
combinational figure, which is why it hardly falls although the hold selects
went. No other sign-off check was run on this layout, so the figures are
not signed off.

Expected saving
---------------

The net savings of the ranking rows of the gated groups add up to about
5.8 mW (G1 to G4, G6 to G12 and G15, with G12 less its hold select, which
stays), in the record Power breakdown of release 2.1's layout. This is an
upper bound measured on sign-off run g21-2 at TT, whose standard-cell power is
that of release 2.2, before the clock tree is built again, against the
2.52 mW that release 3.0 needs. The fall measured in run gating-power is
5.98 mW (section Power).

Not run
-------

* The whole sign-off but the power check, so the gating check at SS has not
  judged the gated design, and the power figures are not signed off.
* Equivalence of the placed netlist with the RTL.
* The register unit, the bridge and the slave are gated on another branch
  and are not part of these runs.
