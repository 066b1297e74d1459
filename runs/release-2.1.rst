Release 2.1
===========

Release 2.1 is the 1.2 GHz grade ``chenab_itx_g12`` with spare cells in its
base layers: the function, bench, limits, die, pin shapes and pin order of
release 2.0, and 48 clusters of 14 spare cells, fixed before global placement,
whose 96 scan flops sit in the chains of their clock (g21-spares.rst). It
rests on commit b9e5643. The metal-only ECO stage that uses the spares was
tried on a drill (eco-drill.rst), which is not part of the release.

In a clean clone of b9e5643, with ``build/`` linked under ``/var/cache`` and 8
threads, ``make signoff SIGNOFF_ARGS=--release`` (run release-2.1)
synthesized, laid out and streamed the block, ran the whole sign-off with the
release bars and then every own check. The final DEF, netlist, SPEF and GDS,
the cluster list and the chain file were byte for byte those of g21-route-1,
which run g21-2 had recorded. ``make handoff`` and ``make handoff-check-bad``
followed in the same clone.

Verdict
-------

The release run ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 94 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 998 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chenab_itx_g12: 31 passed; not applicable: antenna, rebuilt, levels

Nothing is pending. The three checks not applicable have nothing to judge: the
kit has no antenna rules, no view is listed for rebuilding and the block holds
no hardened block. The own checks that followed in the same ``make signoff``
all passed: floorplan check (with the spare clusters), clock report, SLVT
share, utilization, spare report, accumulator-loop report, hold at FF from
``scan_in[0]``, scan shift through all nine chains with the 96 spare flops,
and four-state reset of the RTL and the netlist.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 2.1
     - release 2.0
   * - core clock at SS
     - 833 ps, setup slack >= 0
     - +22.9 ps (func), +5,602 ps (shift)
     - +21.1 ps, +5,569 ps
   * - hold at every corner
     - slack >= 0
     - +23.8 / +18.0 / +12.9 ps func, +21.9 / +16.6 / +12.3 ps shift (SS / TT / FF)
     - +14.8 / +12.7 / +8.0 ps func, +12.8 / +11.3 / +7.2 ps shift
   * - hold at FF from ``scan_in[0]``, shift
     - slack >= 0
     - +29.4 ps to ``u_type_resolver.entry[0][54]`` (own check)
     - +7.2 ps to ``u_type_resolver.entry[2][5]`` (sign-off's worst path)
   * - outline, pins
     - the 1.0 die and its pins
     - frozen check passed, LEF equal to 1.0's
     - the same
   * - utilization at the floorplan
     - 53% +- 1 point
     - 53.90% with spares, 53.45% without
     - 53.45%
   * - spare clusters
     - about 40 of 14 cells, every logic cell within about 15 um
     - 48 (672 cells, 72.8 um2), farthest logic cell 12.4 um
     - none
   * - core clock insertion and skew
     - at most 350 ps and 80 ps
     - 231.8 ps and 35.3 ps at SS (clock report), 220.4 ps and 24.3 ps (sign-off)
     - 230.2 ps and 31.9 ps, 220.7 ps and 23.4 ps
   * - static IR drop
     - at most 3% a rail, 2.48% for the grade
     - 1.66% VSS, 1.61% VDD (estimate)
     - 1.66%, 1.60%
   * - power on test=workload at TT
     - recorded
     - 57.95 mW, clock network 4.87 mW (estimate)
     - 57.64 mW, 4.67 mW
   * - SLVT share
     - at most 35%
     - 5.51% of 45,339 cells
     - 7.00% of 44,365 cells
   * - accumulator loop, every lane
     - slack >= 0 at SS and FF
     - worst +90.7 ps setup at SS, +45.7 ps hold at FF
     - +64.3 ps, +47.4 ps
   * - coverage, mutants
     - 90%; 26 of 30, 14 of 20 in control
     - 100% and 100%; 29 of 30, 18 of 20
     - the same
   * - design-review faults
     - every planted fault caught
     - 9 of 9
     - 9 of 9

The thinnest hold path of release 2.0, ``scan_in[0]`` to the first flop of
chain 0 at +7.2 ps, is gone: with the spare flops in them, the chains were
stitched again, and that port now reaches ``u_type_resolver.entry[0][54]``
with +29.4 ps at FF in shift (+30.2 ps in func) by ``make hold-paths``, which
derates by 5% as sign-off does. The thinnest hold paths of 2.1 are
``ahb_hwdata[1]`` to ``u_reg_bridge.request_wdata[1]`` in shift (+12.3 ps)
and ``u_transpose_write.queued_word[60]`` to a scan input of ``g_lane[2]`` in
func (+12.9 ps), both at FF.

Views
-----

SHA-256 of the files that ``make handoff`` wrote in the release clone::

    00bf18c5f6fce55c1f9e824bc341a228308e4fe08fc1fa2e6183d2ed5b5361ea  chenab_itx.gds
    a074d51dc5eda91f4d467fd93940b8d53ccd880eb75c0e42246420376af455c7  chenab_itx.lef
    ff5489de821bd1075bf367bcdaf8e52ef825e4630cd7595828f57f016e8da0eb  chenab_itx.v
    c5bbbbb97f980e54fb87dddf046d83609d4a5c62f17f05a391351f147c6df191  chenab_itx.spef
    22d0abdb9199528abbaa68fcd08de75977acfae1d753c6000aec3be575310126  chenab_itx_ss.lib
    15349914b5a7e1a942fbcf77866d5601f5555eee26402cba7b084fb39db960f7  chenab_itx_tt.lib
    10156b1f5f9dec2bfaefbe27acf26c7eb8e8a1fb4b93ad1e3db5f6baeecd8cdb  chenab_itx_ff.lib
    91432743a4571f18c61ef981dfc57cbcfb824be2941e7fe508520b375541c692  chenab_itx_shift_ss.lib
    72594e4d96d5c37c3e61aa806189618e4a1e704c6e79beba251bed9a00c6ad97  chenab_itx_shift_ff.lib
    f9be1241d3b73b25c585b5045b058073d4782e59c97f78e0eb2c81b752da7d3a  chenab_itx_func.sdc
    7e01a448313a27f609861e34c3b42db0fa16bbbda7cd3aa453b5745a24b8b5e7  chenab_itx_shift.sdc
    2de11011ea5589c823159cade9d635b68729b732013e496f38f0e1dd00b729be  chenab_itx_acc_loop.rst
    9c95ee12ee4caa0467a12878c50ab0a4f08e22aa75f72e883313c750c1d0ea77  chenab_itx_stalls.rst

The LEF equals that of releases 1.0 and 2.0 byte for byte (hash a074d51...),
so the spare cells change nothing that the parent sees of the block's
outline, pins or obstructions. The view check held the LEF's size and all 254
pin shapes to ``flow/release_1.0_outline.def``, both delivered SDC files read
the same as the working constraints, and the top built on each of the SS and
FF views matched the flat block for one input and one output of each
interface, 28 comparisons with the largest difference 0.51 ps. The delivered
SDC files differ from 2.0's only in the register from which the port budgets
count, the one nearest the mean clock arrival of the new tree.
``make handoff-check-bad`` then saw all 36 broken inputs fail as they must.

Open
----

- Estimates. Power, IR drop and the paths into and out of the SRAMs rest on
  the typical-only view of ``fakeram7_128x64``.
- The rtl check's 797 random-cycle points, the assumptions of the bank enable
  proof, and the bridge survivor, as in release 2.0.
- The spare checks compare the layout with the list that the spare stage
  writes, and the distance to a cluster is measured in a straight line
  (12.4 um; 17.4 um along right angles).
- The ECO stage was tried on one drill that changes five nets near one
  cluster. No functional change has been made with it yet.
