First full-size synthesis
=========================

The first synthesis of ``chenab_itx`` at ``LANES = 8`` gave 79,854 cells,
60% above the planned 50,000 and outside the 20% band in which the lane count
stays. The lane count was not the cause. Every lane's coefficient ROM slice
held the whole table, and once the slices were folded the count fell to 42,279.
The runs are timed at SS (0.63 V, 100 C) with ideal clocks against
``constraints/func.sdc``.

Cause
-----

The lane registered its coefficient index with the two low position bits,
which are the lane's own constant (``LANE_INDEX``). Synthesis keeps every
register as written, constant ones included, so that the sign-off RTL check can
pair them. Those two kept flops hid the constant from the ROM, and each lane
built the full 13-bit table instead of its own rows. A trial with the
hierarchy kept showed the cost:

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - instances
   * - ``itx_coef_rom``
     - 5,873
     - 8
   * - ``itx_lane`` without its ROM
     - 1,722 to 1,860
     - 8
   * - ``itx_coef_in``
     - 6,240
     - 1
   * - ``itx_resid_out``
     - 4,817
     - 1

A second trial without ``set_keep_registers`` gave 42,397 cells. It dropped
171 registers, 16 of them ``g_lane[*].u_lane.index_position[1:0]``, and most of
the rest were equal copies across lanes.

Fix
---

``itx_lane`` now registers only the varying part of the index and joins the
lane constant after the register, so the keep-registers policy stays and each
ROM slice folds to its lane's rows. The lane count stays at 8.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - registers
     - area (um2)
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - synth-1
     - constant index bits registered
     - 79,854
     - 6,252
     - 11,795.8
     - 7.6%
     - -217.5
     - -16,139.5
   * - synth-2
     - lane constant after the register
     - 42,279
     - 6,412
     - 8,362.6
     - 5.7%
     - -82.9
     - not kept
   * - synth-3
     - same, later lane pipeline
     - 40,988
     - 6,524
     - 8,363.2
     - 2.6%
     - -33.9
     - -693.2

Areas include the eight SRAMs (2,753.4 um2). The cell counts include them too.
WNS and TNS are those of the netlist before any repair, with fan-out wire loads
and the high-fan-out trees that synthesis leaves to the layout still unbuilt.
The layout estimate of synthesis, which builds those trees, met the clock in
all three runs (by 3, 4 and 2 ps).

synth-1 failed worst from ``u_sequencer.first_valid`` to
``u_sequencer.end_count[3]``, through an unbuffered net of 21 loads.
synth-2 failed worst from the input ``resid_ready`` to
``u_resid_out.count[4]``. The estimate had let input paths borrow the depth of
the clock tree, although the port budgets count from the mean arrival at the
registers. synth-3 takes the tree as zero for that reason, aims 5% beyond the
constraints' derate and uses the higher effort. Its 62 failing endpoints all
lie in the lanes:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
   * - ``coefficient_reg``
     - ``product`` (Booth partial products and compression)
     - 52
   * - ``product``
     - ``sum_reg`` (four-product sum)
     - 8
   * - ``index_log2_size``
     - ``coefficient_reg`` (ROM lookup)
     - 2

The worst is ``g_lane[4].u_lane.coefficient_reg[1][10]`` to
``g_lane[4].u_lane.product[1][22]`` at -33.9 ps. The multiply stage has about
2 ps of margin by the estimate, so it is the first place to look if placement
cannot close it. Timed in OpenSTA with the same constraints, ideal clocks and
no wire load, the synth-3 netlist meets setup by 107.8 ps (worst at
``g_lane[3].u_lane.sum_reg[25]``) and misses hold by 6.2 ps at
``u_ahb_slave.refill[0]``, and ``check_setup`` reports nothing.

Unchecked
---------

Hold is not timed by synthesis. The equivalence check passed on the synth-2
and synth-3 netlists (``make equivalence-synth``, 42 s and 38 s) with an x of the
RTL taken as any value, because the reference holds x values, one of them from
a read past the end of the 24-entry input buffer (``itx_coef_in.sv``, line
207). The same check with x taken literally gave no verdict within 15 minutes.
