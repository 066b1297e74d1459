Release 1.0
===========

Release 1.0 is commit cf2af95. In a clean clone of that commit, with 8
threads, ``make signoff SIGNOFF_ARGS=--release`` synthesized and laid out the
block again (the final DEF and netlist byte for byte equal to route-2), ran
the whole sign-off with the release bars and then the own checks, and
``make handoff`` wrote and checked the views. The sign-off run took 35
minutes, the hand-off 1 minute.

Verdict
-------

The sign-off run ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 601 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chenab_itx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four checks not applicable have nothing to judge: nothing is frozen, the
kit has no antenna rules, no view is listed for rebuilding and the block holds
no hardened block. Nothing is pending. The own checks that followed all
passed::

    PASS aspect: die 162.864 x 101.790 um is 1.6000:1, target 1.6 +- 0.01
    PASS utilization: 8500.5 um2 of synthesized cells and macros in 16010.9 um2 of core is 53.09%, target 53% +- 1 points
    PASS clock-report: build/flow/reports/clock_final
    PASS slvt: 4.03% of 43844 standard cells are SLVT, limit 35%
    PASS acc-loop: build/own/acc_loop/acc_loop.txt
    PASS scan shift: 9 chains, 6524 flops, every bit out intact
    PASS reset sim: no control output unknown after reset

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
   * - core clock at SS
     - 943 ps, setup slack >= 0
     - +23.4 ps (func), +5,528 ps (shift)
   * - hold at every corner
     - slack >= 0
     - +28.4 / +18.0 / +9.2 ps func, +28.4 / +16.7 / +8.5 ps shift (SS / TT / FF)
   * - lanes, 16x16 array time
     - 6 to 12, 2,048 / lanes
     - 8 lanes, 256 cycles
   * - stalls, alternating 4x4, 32x32 DST-7 and 64x64
     - 0
     - 0
   * - outline
     - 16,577 to 16,579 um2
     - 16,578 um2 (162.864 x 101.790 um)
   * - clock port skew at SS
     - at most 47.15 ps
     - 4.2 ps (clk_core)
   * - clock slew at TT
     - at most 60 ps
     - 33.0 ps
   * - static IR drop
     - at most 3% a rail
     - 2.48% VSS, 1.95% VDD (estimate, typical-only SRAM view)
   * - power on test=workload at TT
     - recorded
     - 50.8 mW (estimate, 2.5 mW for each SRAM)
   * - SLVT share
     - at most 35%
     - 4.03%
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

The hand-off's view checks passed: the LEF size equals the die, every view
gives the 16,577.9266 um2 outline, both delivered SDC files read the same as
the working constraints in the timer, and the top-level arc check on the SS
view with the block's check derates exempted gave resid_valid late
arrival 396.39 ps against the flat block's 396.26 ps, early arrival 327.71 ps
against 327.85 ps, and coef_valid setup slack 762.66 ps against 762.66 ps.

Views
-----

SHA-256 of the files that ``make handoff`` wrote in the release clone::

    64def672b7dddb5d5e851b7c50d825288d17fa3d5dead2480e5e3ce849d788c9  chenab_itx.gds
    a074d51dc5eda91f4d467fd93940b8d53ccd880eb75c0e42246420376af455c7  chenab_itx.lef
    801b0047dd6073e36cd35e87619df6a6d0bc13524dd9b2fe490dbad98b695b9a  chenab_itx.v
    7ad8a3fa8c49164a51992db4bc176dc23726d9e952bdf0ba164620adb29e25e4  chenab_itx.spef
    bd1b5898396e061e366816e4fc989ee7a483ddc71d7c564238ee44783693deb0  chenab_itx_ss.lib
    729896e5be748daf628ccf2eefa4f059f139ee95f911c09d587f19a3d69860ef  chenab_itx_tt.lib
    b49154ee4aa4fc717b4d2f10c668f3052b3e0576b74831a6177b1bc007661f34  chenab_itx_ff.lib
    f1c2da38e9c4527cdff3f267ac9a07c7ebc3ff56c66f95c3cf1007be0afa5acd  chenab_itx_shift_ss.lib
    e801d1f9df183b52061cae5b4a88cc1a1c3686e174b3ddc1650b06ce12ec6704  chenab_itx_shift_ff.lib
    ba6cbc940cae8544a654de05b73e9f0c92159c6c24bc9225f9725ea992cf9309  chenab_itx_func.sdc
    af7802963b8d799dbb6a1ec297a9487b88670d95eb4fd192c639505df4af2e19  chenab_itx_shift.sdc
    e3b852134868b5b592d44e50cb88bc98b929e74625c57f9e2897bf59fae5b224  chenab_itx_acc_loop.rst
    e1b05b2d5f69932367017d0976d5176ede025f5a198918ddf403d8b120e0ca82  chenab_itx_stalls.rst

The GDS holds each SRAM as an empty cell of its name, to be merged at the
top.

The GDS hash above, and the two report documents that quote it
(``chenab_itx_acc_loop.rst`` and ``chenab_itx_stalls.rst``, which list the
SHA-256 of every routed file they rest on), cannot be reproduced. The GDS
writer of commit cf2af95 put the time of writing into the library and
structure records, so a rebuild of the same layout gives another file. A
rebuild after the release, whose netlist, SPEF and LEF equal the list (the
start check of ECO 1, ``make eco-start``), gave another GDS hash. The GDS is now
written with zeroed date fields (commit 15e81e4), so from then on one layout
gives one GDS file.

Sign-off's rtl check leaves the compare points that its proof does not close
to 20,000 random cycles, and how many it leaves varies between runs of the same
layout and RTL. Runs of this layout left 241 of 20,332 points (signoff-5), 819
(release-1.0, and a working run of the same commit) and 822 (another working
run, not recorded). Every run passed.
