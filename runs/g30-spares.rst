Denser spare grid and outline check of release 3.0
===================================================

The spare grid of release 2.1 (9 by 5 points, about 18 x 20 um apart) left
logic cells more than 15 um from a cluster along x plus y. Release 3.0 lays
the clusters on a 10 by 7 grid, adds a cluster wherever a free point is still
beyond reach, and makes the spare report measure the reach along x plus y and
fail above 15 um. The floorplan check holds the outline to the frozen outline
file instead of judging utilization in a band, and the path classes follow
every clock gate's enable and fail where an input port reaches one.

Both runs were made on the tree before register-level clock gating lands,
with ``make place THREADS=4``, then ``make route THREADS=4``, in a build
folder of their own. Run g30-spares-1 rests on the flow of commit 67132c2 and
run g30-spares-2 on commit 6bd176a.

Cause
-----

The spare report of release 2.1 measured a straight line. The report of
release 3.0, run on the routed layout of g21-route-1 and its cluster list,
finds 807 logic cells beyond 15 um along x plus y::

    FAIL distance to the nearest cluster: 44667 logic cells, farthest _61024_ at 73.36 40.91 um
    is 17.39 um from spare_81_30 along x plus y, bound 15 um, 807 cells beyond it

A cell at the corner of a grid cell lies (pitch_x - 2.862) / 2 + (pitch_y -
0.54) / 2 from its clusters, 17.2 um on the 2.1 grid and 14.6 um on a 10 by 6
grid. A first spares stage with 10 by 6 points left free points 15.2 to
15.3 um away. Taps stand in every row at 21.06, 41.04 and so on up to
160.92 um, 19.98 um apart, and the grid points near 41 um and 121 um had to
move their clusters about 1.4 um aside. The trunk corridor pushed the grid
point at the southwest corner aside, which left a free point 16.8 um from a
cluster.

Fix
---

The grid is 10 by 7 (16.07 x 14.23 um, 13.5 um at a grid cell's corner), so a
cluster moved aside by a tap still reaches. The spares stage samples every
row every 0.5 um outside the SRAM halos and adds a cluster (purpose
``reach``) at the farthest free point while it lies beyond 14.75 um. It
added one, ``spare_12_4``, at the southwest corner::

    spares: grid of 10 by 7 at 16.07 by 14.23 um, 55 points outside the SRAM block
    spares: farthest free point 14.33 1.22 um is 15.99 um from a cluster
    spares: spare_12_4 at 12.852 4.320 on clk_core (reach)
    spares: farthest free point 33.33 15.79 um is 14.19 um from a cluster
    spares: 67 clusters (66 on clk_core, 1 on clk_fabric), 101.6 um2 of cells

In a first placement with this grid the AHB-Lite slave's cluster landed at
70.5 4.3 um, among the bridge's core registers, on ``clk_core`` by the trial
vote (8 of 8) and with 5 of its 8 nearest placed registers on ``clk_fabric``,
so the spare report failed its clock. Run g30-spares-1 placed it by a majority
of the module's clock, and its routed layout still failed::

    FAIL cluster spare_72_5 clock: 8 nearest registers on clk_core (4), clk_fabric (4), a tie that goes to clk_core

From commit 6bd176a a module's cluster goes to the nearest free place whose
eight nearest trial registers are all on the module's clock. In run
g30-spares-2 ``spare_76_4`` has 8 of 8 on ``clk_fabric`` at placement and
after routing.

.. image:: pictures/chenab_itx_g12_spares_g30.png

The picture (run g30-spares-2, ``make spare-picture``) shows the clusters in
red (``clk_core``) and green (``clk_fabric``) over the routed logic, the
corridor from the southwest corner free of clusters, and one cluster beside
each SRAM row in each bank channel.

Results
-------

.. list-table:: Spares and reach
   :header-rows: 1

   * - figure
     - release 2.1 (g21-route-1)
     - release 3.0 (g30-spares-2)
   * - grid
     - 9 by 5, 17.86 x 19.93 um
     - 10 by 7, 16.07 x 14.23 um
   * - clusters
     - 48
     - 67 (55 grid, 4 channel, 7 by module, 1 reach)
   * - spare cells, area
     - 672, 72.8 um2
     - 938, 101.6 um2
   * - spare flops on ``clk_core`` and ``clk_fabric``
     - 94 and 2
     - 132 and 2
   * - farthest logic cell along x plus y, placed
     - not measured
     - 14.17 um (``_66446_`` from ``spare_41_64``)
   * - farthest logic cell along x plus y, routed
     - 17.39 um, 807 cells beyond 15 um
     - 14.17 um
   * - utilization at the floorplan, without and with spares
     - 53.45% and 53.90%
     - 53.48% and 54.11%

The 19 added clusters hold 266 cells (28.8 um2) and 38 flops. Their clock
power was not measured, because no sign-off power check was run. Scaled from
the 0.20 mW that the 96 spare flops of release 2.1 added (sign-off runs g12-2
and g21-1), the 38 flops would draw about 0.08 mW, where the plan counted
0.05 mW for about ten clusters.

.. list-table:: Placement and routing
   :header-rows: 1

   * - figure
     - g30-spares-1
     - g30-spares-2
   * - setup WNS at SS, placement (flow's timer)
     - +23.9 ps
     - +36.4 ps
   * - global route usage, overflow
     - 18.00%, 0
     - 17.89%, 0
   * - setup WNS at SS, global route after repair
     - +8.6 ps
     - +14.6 ps
   * - hold buffers after global route
     - not read
     - 740
   * - router DRC
     - 0
     - 0
   * - setup WNS at SS and hold WNS at FF, final (flow's timer)
     - +12.6 ps, +10.4 ps
     - +18.7 ps, +10.2 ps
   * - spare report, routed
     - failed (clock of ``spare_72_5``)
     - passed

``make path-classes CLASS_STAGE=place`` on g30-spares-2 gave::

    S3 Booth products                  36.3  g_lane[1].u_lane.product[3][22]$_DFF_P_/D
    S4 four-product sum                44.7  g_lane[0].u_lane.sum_reg[25]$_SDFF_PP0_/D
    clock-gate enables                399.5  g_lane[4].u_lane.u_clock_gate.u_cell/ENA
    clock-gate enables                    -  none of 10 from a port

A partial sign-off run, spares-try (``signoff run signoff/chenab_itx_g12.toml
--only slack,electrical -j 4``), on the routed layout of g30-spares-2 gave::

    PASS  electrical   13 of 13 items passed, 232 s
    PASS  slack        36 of 36 items passed, 232 s
    figures: period_ns=0.833 setup_slack_ns=0.023986 hold_slack_ns=0.010324

Setup at SS has +24.0 ps and hold +10.3 ps, against +22.9 ps and +12.3 ps in
sign-off run g21-1 on the layout of release 2.1.

The clock report of g30-spares-2 (``make clock-report``) gives 6,627 sinks of
``clk_core`` with an insertion delay of 229.9 ps and a skew of 33.0 ps at SS,
against 231.8 ps and 35.3 ps for g21-route-1. ``make own-checks OWN_STAGE=6_final
OWN_SPEF=build/flow/6_final.spef`` passed every check, and the scan shift
check shifted through all nine chains with the 134 spare flops in them.
``make equivalence NETLIST=build/flow/3_place.v`` proved the placed netlist
of g30-spares-2 equal to the RTL. The early sign-off run of ``make flow-ci``
was not run.

The floorplan check passed on the floorplan and on the routed DEF
(``CHECK_PLACED_DEF=build/flow/6_final.def CHECK_AFTER_TREE=1``), with die,
core and 701 rows equal to the frozen outline::

    utilization: 8562.6 um2 of synthesized cells and macros in 16010.9 um2 of core is 53.48%,
    +0.03 points from release 2.2's 53.45%

Bad inputs
----------

``make own-checks-bad`` on the layout of run g30-spares-2 saw all 19 of its
bad inputs fail. The three new cases failed as they must:

* the placed layout and cluster list without ``spare_7_93``, the grid cluster
  at the northwest corner, ``FAIL distance to the nearest cluster``, with
  ``input2148`` 27.32 um from ``spare_7_79`` and 56 cells beyond 15 um (a
  cluster inside the grid, ``spare_71_36``, was tried first on the placement
  of g30-spares-1, and its neighbours still reached its place within
  14.2 um),
* the floorplan with every row one row higher, ``FAIL floorplan core`` and
  ``FAIL floorplan rows``,
* the placement with the enable of the bank gate
  ``g_bank[0].u_bank.u_clock_gate.u_cell`` taken from ``coef_valid``,
  ``FAIL clock-gate enable from a port``.

Unchecked
---------

Sign-off ran only its slack and electrical checks, so the clock power of
the added clusters is an estimate, and the clock tree limits were not judged
by sign-off. The gated RTL was not in the tree, so the utilization of about
51.5% and the enables of the new gates were not seen. The integration notes'
spare table and cluster list still describe release 2.1's 48 clusters and
are written again from the final layout of release 3.0.
