Spare clusters in the base layers
=================================

Release 2.1 adds spare cells to the 1.2 GHz grade. The stage `spares` makes
48 clusters of 14 cells after the scan swap and fixes them before global
placement. A trial placement (the flow's own global placement, run once
without the clusters) gives each cluster the clock of its eight nearest
registers. The spare flops join the chains of their clock in global
placement, like any other scan flop.

Placement
---------

The 9 by 5 grid over the core has 37 points outside the SRAM block. Two points
that fell just inside the block's west edge were moved out past it, and the
other eight points over the SRAMs were dropped. One cluster sits in each of
the two bank channels beside each SRAM row, and seven more sit at the
centroids of the trial placement's registers of the register unit (two),
the AHB-Lite slave, the header decode, the input buffer's control near its
pins, the sequencer and the residual port near its pins. That is 48 clusters
against the plan's "about 40". The grid accounts for the difference, because
the channel clusters are needed to reach the bank logic inside the channels.

.. image:: pictures/chenab_itx_g12_spares.png

The picture (run g21-route-1, `make spare-picture`) shows the clusters in red
(`clk_core`) and green (`clk_fabric`) over the routed logic. They keep out of
the SRAM halos, the clock trunk corridor from the southwest corner and a 3 um
band along each edge. The only fabric cluster, `spare_67_4`, stands among the
AHB-Lite slave's registers. The two register-unit clusters `spare_42_6` and
`spare_52_7` are on `clk_core`, with six core and two fabric registers among
the eight nearest of the second.

Results
-------

The layout g21-route-1 was built with `make route THREADS=8` at commit
15fdeb3. The later commits up to the record run changed only settings layout
and checks, and the DEF was byte for byte the same. The sign-off run g21-1
(`signoff run signoff/chenab_itx_g12.toml -j 8`) gave::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       9 of 9 items passed
    SIGNOFF PASS chenab_itx_g12: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table:: Release 2.0 against the spare layout
   :header-rows: 1

   * - figure
     - 2.0 (g12-2)
     - with spares (g21-1)
   * - setup at SS, func
     - +21.1 ps
     - +22.9 ps
   * - hold at FF, func and shift
     - +8.0 ps, +7.2 ps
     - +12.9 ps, +12.3 ps
   * - hold at FF from `scan_in[0]`, shift (own check)
     - +7.2 ps (sign-off's worst path)
     - +29.4 ps
   * - insertion and skew at SS (clock report)
     - 230.2 ps, 31.9 ps
     - 231.8 ps, 35.3 ps
   * - insertion and skew (sign-off)
     - 220.7 ps, 23.4 ps
     - 220.4 ps, 24.3 ps
   * - clock sinks of `clk_core` and `clk_fabric`
     - 6,492 and 73
     - 6,586 and 75
   * - placed cells
     - 44,365
     - 45,339
   * - utilization at the floorplan
     - 53.45%
     - 53.90%
   * - SLVT share
     - 7.0%
     - 5.5%
   * - power at TT on the workload, clock network
     - 57.64 mW, 4.67 mW
     - 57.95 mW, 4.87 mW
   * - static IR drop, VSS and VDD
     - 1.66%, 1.60%
     - 1.66%, 1.61%

The 96 spare flops cost 0.20 mW of clock power and 1.6 ps of insertion, and
skew at SS rose by 3.4 ps to 35.3 ps, well inside the 80 ps limit. The
thinnest hold path moved: the chains were stitched again with the spare flops
in them, and `scan_in[0]` now reaches `u_type_resolver.entry[0][54]` first,
with +29.4 ps at FF in shift by the own check (5% derate, no sign-off run
reports this path by name). The worst hold paths at FF are now
`ahb_hwdata[1]` to `u_reg_bridge.request_wdata[1]` in shift (+12.3 ps) and a
scan input of `g_lane[2]` in func (+12.9 ps).

The spare report found all 48 clusters whole and in their places, every input
and flop D on the cluster's low tie, and the flops of each cluster on the
clock of most of its eight nearest registers. The farthest logic cell,
`clkbuf_leaf_123_clock_trunk2859`, is 12.41 um from `spare_81_10` (straight
line to the cluster's box). The scan shift check shifted through all nine
chains with 8, 18, 13, 6, 11, 20, 10 and 8 spare flops in chains 0 to 7 and 2
in chain 8.

Unchecked
---------

The spare report measures distance in a straight line. Along right angles the
farthest placed cell is 17.4 um from a cluster. The report and the floorplan
check compare the layout with the cluster list that the same stage writes, so
a cluster that is listed where it was wrongly placed would pass, and nothing
checks that clusters stay out of the corridor and edge bands beyond the stage
itself.
