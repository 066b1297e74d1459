Release 1.1
===========

Release 1.1 is release 1.0 with the first-error capture register ERR_BLOCK
and ID version 2, made as ECO 1 on the routed 1.0 database (eco-1.rst). It
rests on commit a831646. In a clean clone of that commit, with 8 threads,
``make eco-route`` rebuilt the 1.0 layout, checked its netlist, SPEF and LEF
against the 1.0 release list, and built the ECO layout byte for byte equal to
eco1-route. ``signoff run signoff/chenab_itx_eco1.toml --release`` then ran
the whole sign-off of the ECO configuration with the release bars (about 53
minutes with 6 jobs). ``make handoff`` stopped at first on the stall document,
which matched the frozen check's 1.0 DEF by file name; after that fix
(commit c04e828, the same clone updated) it wrote and checked the 1.1 views.

In another clean clone of a831646, ``make signoff`` (run signoff-6) gave
``SIGNOFF PASS`` for 1.0 and for the ECO, and every own check of both
layouts passed (runs/signoff.rst).

Verdict
-------

The release run ended::

    PASS  frozen       10 of 10 items passed, 136 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       9 of 9 items passed, 942 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chenab_itx-eco1: 31 passed; not applicable: antenna, rebuilt, levels

The three checks not applicable have nothing to judge: the kit has no
antenna rules, no view is listed for rebuilding and the block holds no
hardened block. Nothing is pending. The rtl check rested 798 of 20,431
compare points on 20,000 random cycles.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification or ECO goal
     - release 1.1
   * - core clock at SS
     - 943 ps, setup slack >= 0
     - +23.6 ps (func), +5,527 ps (shift)
   * - hold at every corner
     - slack >= 0
     - +28.3 / +18.0 / +9.3 ps func, +28.3 / +16.7 / +8.5 ps shift (SS / TT / FF)
   * - lanes, 16x16 array time
     - 6 to 12, 2,048 / lanes
     - 8 lanes, 256 cycles
   * - stalls, alternating 4x4, 32x32 DST-7 and 64x64
     - 0
     - 0
   * - outline
     - 16,577 to 16,579 um2
     - 16,578 um2 (162.864 x 101.790 um), as 1.0
   * - core clock insertion and skew
     - at most 350 ps and 80 ps
     - 233.5 ps and 33.4 ps at SS (clock report), 216 ps and 15.5 ps (sign-off)
   * - clock slew at TT
     - at most 60 ps
     - 36.9 ps
   * - static IR drop
     - at most 3% a rail
     - 2.47% VSS, 1.95% VDD (estimate, typical-only SRAM view)
   * - power on test=workload at TT
     - recorded
     - 50.8 mW (estimate, 2.5 mW for each SRAM)
   * - SLVT share
     - at most 35%
     - 4.20% of 44,111 cells
   * - accumulator loop, every lane
     - slack >= 0 at SS and FF
     - worst +77.8 ps setup at SS, +45.7 ps hold at FF, both lane 0
   * - coverage
     - 90% of lines and branches
     - 100% and 100%
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 18 of 20
   * - design-review faults
     - every planted fault caught
     - 9 of 9
   * - cells added, removed, moved, resized
     - at most 400, 150, 0, 0
     - 363, 96, 0, 0
   * - nets rerouted
     - at most 1,000
     - 838

The hand-off's view checks passed: every view gives the die's area, both
delivered SDC files read the same as the working constraints, and the top
built on each of the SS and FF views matched the flat block for one input
and one output of each interface (``coef_valid``, ``coef_ready``,
``resid_ready``, ``resid_valid``, ``ahb_hsel``, ``ahb_hreadyout`` and
``irq``), 28 comparisons, the largest difference 0.26 ps.

Views
-----

SHA-256 of the files that ``make handoff`` wrote in the release clone::

    5ff9cd1c2fc497a9cea81c1a734012128c18e5393a64a459ea59a07c37c15d3d  chenab_itx.gds
    a074d51dc5eda91f4d467fd93940b8d53ccd880eb75c0e42246420376af455c7  chenab_itx.lef
    d33a905741c229aef680ad5bd0ec7e78bf44bb03f8bb2a88943919f08b9e3a41  chenab_itx.v
    28cc034ba771f042ccdfca2eac1a1c5bf07c8deca2a1c2a05169ca3850c90a66  chenab_itx.spef
    f69d4bcc20957bab82b72e7b2052e27e325f0833ed6cb605e8ac28d4163b61f2  chenab_itx_ss.lib
    0125641c53dc71d13b81036156819f7752dd342e0f087630e5a70f7794a72064  chenab_itx_tt.lib
    e6768dce48c430ab018b64a9741c3cda3023e31b89f0c7f8ce6bfe016a4cec6d  chenab_itx_ff.lib
    a50f7b1cb1d07f32cac8c25a5e970db0b32bf063555f65aafac4b7986c97f2db  chenab_itx_shift_ss.lib
    1d26f7e0030003999488d87bd6d1d631bf45e1ab3743a146c1ee1b99453477ca  chenab_itx_shift_ff.lib
    4a8fe0bc1fb024cbf6bfab4b79adb4bb784d43988ad3d30495c3bf288f25640d  chenab_itx_func.sdc
    604c3c2f082f975b238be6447db416dbadc0622979e566bb2b5ba2fb9e7071dd  chenab_itx_shift.sdc
    7d46e0043434f3224365bc13b4900b3ceca90957923f5806e98f62c775d96d0d  chenab_itx_acc_loop.rst
    e83d61df849d044a031e3607b487ab64aefd4b93ae8320e057a8876243c53d2d  chenab_itx_stalls.rst

The LEF equals that of release 1.0, since the ECO kept the outline, the pins
and the obstructions. The GDS is written with zeroed date fields, and three
builds of the ECO layout (the working tree and both clean clones) gave this
same GDS hash. It holds each SRAM as an empty cell of its name, to be merged
at the top.
