Release 2.2
===========

Release 2.2 is release 2.1 with DONE_ON_IDLE, a mode bit in CTRL that raises
the BLOCK_DONE interrupt when the block drains, and ID version 3, made in
metal only on the routed layout of release 2.1 with 13 spare cells of the
register unit (eco2.rst). It rests on commit c44df4b. The tree's RTL,
testbench and model are those of release 2.1, and the release's changes are
``eco/rtl.patch``, ``eco/bench.patch`` and the change list
``eco/done_on_idle.eco``.

In a clean clone of c44df4b, with ``build/`` linked under ``/var/cache`` and 8
threads, ``make signoff SIGNOFF_ARGS=--release`` (run release-2.2) synthesized,
laid out and streamed release 2.1, applied the patches to a copy, synthesized
it, found the difference, ran the ECO stage, and then signed off both
configurations side by side with the release bars, each followed by its own
checks. It took 1 h 8 min. The final DEF, netlist, SPEF and GDS of release 2.1
were byte for byte those of g21-route-1, and those of the ECO byte for byte
those that runs eco2-1 and eco2-2 had judged. ``make eco2-handoff`` and ``make
handoff-check-bad`` on the ECO's views followed in the same clone, with
``HANDOFF_SOURCES=build/eco2/src`` on the command line, because the commit's
rule did not yet name the patched copy as the sources of the stall report
(the rule names it from commit 89139ba on).

Verdict
-------

The release run ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 86 s
    PASS  faults       9 of 9 items passed, 1027 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chenab_itx_g12: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 127 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       6 of 6 items passed, 782 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chenab_itx_g12-eco2: 31 passed; not applicable: antenna, rebuilt, levels

Nothing is pending in either. The own checks of both layouts passed: floorplan
check, clock report, SLVT share, utilization, spare report (for the ECO
against its change list), accumulator-loop report, hold at FF, scan shift
through all nine chains with the 96 spare flops, and four-state reset of the
RTL and the netlist (for the ECO, of the patched RTL and the ECO's netlist).

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 2.2
     - release 2.1
   * - core clock at SS
     - 833 ps, setup slack >= 0
     - +22.9 ps (func)
     - +22.9 ps
   * - hold at FF
     - slack >= 0
     - +12.9 ps func, +12.3 ps shift
     - +12.9 ps, +12.3 ps
   * - clock insertion and skew at SS (sign-off)
     - at most 350 and 80 ps
     - 220.5 and 24.3 ps
     - 220.4 and 24.3 ps
   * - static IR drop
     - at most 2.48%
     - 1.662%
     - 1.662%
   * - metal-only change
     - cells added, removed, moved, resized 0; nets rerouted as listed
     - 0, 0, 0, 0; 25 of 25; V7 to Pad unchanged
     -
   * - planted faults
     - every one caught
     - 6 of 6 (DONE_ON_IDLE)
     - 9 of 9 (design review)
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 100%; 29 of 30 and 18 of 20
     - the same
   * - rtl points on random cycles
     -
     - 807 of 20,506
     - 797 of 20,499
   * - power on the workload at TT (estimate)
     -
     - 57.95 mW
     - 57.95 mW
   * - placed cells
     - about 50,000
     - 45,339
     - 45,339

Hand-off
--------

``make eco2-handoff`` wrote the ECO's views from the release clone and passed
its checks. The LEF equals the LEF of release 1.0 byte for byte (SHA-256
a074d51dc5eda91f...), because the ECO stage now makes the supply pins again
after the signal pins, as the routed database has them. The netlist, SPEF
and GDS are the ECO's, and the Liberty views were written one corner and mode
a session. The top-level arc check made 28 comparisons of the views against
the flat block at SS and FF, the largest difference 0.52 ps. The SPEF is the
ECO stage's own extraction, which reads up to 5 ps more clock insertion than
the final stage's on the unchanged layout (eco2.rst).
``make handoff-check-bad`` at the release commit saw 35 of its 36 broken
inputs fail as they must. The 36th, an FF view whose early ``irq`` arc takes
the late arc's tables, could not be planted: in this FF view the two groups'
tables have other indexes, and the planting script stopped before writing the
view. Commit 4564683 makes the script copy the late group whole in that case,
and its run on the same views in a clone of that commit, with ``build/``
linked to the release clone's, saw all 36 fail (the planted one with ``FAIL
top irq early arrival at FF 98.38 ps equals the flat block's 93.68 ps``).

The SHA-256 of the delivered files, as ``make eco2-handoff`` printed them::

    4927fc3aaeaef125e5860c05c91b222614158955a1ea413cc0a0ff2b066bbcc6  chenab_itx.gds
    a074d51dc5eda91f4d467fd93940b8d53ccd880eb75c0e42246420376af455c7  chenab_itx.lef
    1bd6aa0fbe90a6b2426b75bc84681671c137764e0feb1ebb3dd22ce2025e91d0  chenab_itx.v
    7212e03070b6b41157e3535dfe27457e73bd68238d8d765354864712407a86ab  chenab_itx.spef
    1d162a589f1dcc41700ddd5b0a681b213837a2b3f0f97f67e60e6be6edce3c5e  chenab_itx_ss.lib
    ec75271ebd09e1ed4fbda66194c0de266cc294aea6d6071a353f7c026ac71be9  chenab_itx_tt.lib
    37f12433cdcdf2c38a6b5e087b308b26a4b2495ddb9cb7aefe1b48aef39423d1  chenab_itx_ff.lib
    adec306be42a1da3f6bc9c08ce85bd8b38121fb3147348bac0ab0ab55a8b29f1  chenab_itx_shift_ss.lib
    178badc9b8831c1d919df8dcf7bf51f2fce9d7032606b4b83e0c722bffbbd5bb  chenab_itx_shift_ff.lib
    de0135d8fa69033da710fb478af6bb0a79dfd0a3f77149f4cfce04e615fed0af  chenab_itx_func.sdc
    bf2bb2f4b234e73c6e17d7d89461638a6f11ac51faf777cdee252d44b4a14ee1  chenab_itx_shift.sdc
    53b675ee1d2b67748a6dcfea351def6789bb8d1962979a167078e856f5dea987  chenab_itx_acc_loop.rst
    4c71de4f6c9d568e35227952d24086c7ef213b1f5ec513060dd9f140bb1edb61  chenab_itx_stalls.rst

The continuous-integration command (``.ci/run``, ``make test THREADS=8``) passed
in a clean clone of commit 9cb2f46 with an empty home folder in 14 min 12 s.
