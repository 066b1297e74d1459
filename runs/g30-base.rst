g30-base: the folded tree through the 2.1 flow
==============================================

Release 3.0 starts from the tree with release 2.2 folded in (commit
a0e8b64): DONE_ON_IDLE and ID version 3 are ordinary RTL in
``rtl/itx_regs.sv``, and the testbench equals the locked one. This tree was
taken through the layout flow of release 2.1 unchanged (``make route
THREADS=8``) and signed off with ``signoff run signoff/chenab_itx_g12.toml -j 4
--out build/signoff/g30-base``. Its standard-cell power is the baseline of
release 3.0.

Result
------

Every check that ran passed except the two power goals, which the tree does
not yet meet. The run was stopped after the goals check, because a second
set of testbench builds beside it ran the machine out of memory (a first
start of the run had already been killed by the kernel for that reason). The
faults and record checks therefore did not run on g30-base, and the run
wrote no ``report.json``. Its power check was run again alone on the same
layout (``--only power``, run g30-base-power), which gave the same figures
and the report that the power breakdown reads.

::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  goals        7 of 9 items passed
            fail cell_power_mw: 24.743 (at most 22.2)
            fail power_mw: 57.968 (at most 55.5)

The flow's own timer read +11.1 ps of setup at SS and +10.3 ps of hold at
FF. The DONE_ON_IDLE logic, now in ordinary cells, adds 0.02 mW to the
standard cells of release 2.2.

.. list-table:: Power on the workload at TT in mW
   :header-rows: 1

   * - figure
     - g21-2 (2.2)
     - g30-base
   * - flops (``sequential_power_mw``)
     - 11.244
     - 11.284
   * - combinational
     - 8.606
     - 8.645
   * - clock network
     - 4.870
     - 4.813
   * - standard cells (``cell_power_mw``)
     - 24.72
     - 24.74
   * - SRAM group (estimate)
     - 33.23
     - 33.23
   * - whole block (``power_mw``)
     - 57.95
     - 57.97

The breakdown of g30-base by unit, class and register group is the record
Power breakdown of the 3.0 baseline.
