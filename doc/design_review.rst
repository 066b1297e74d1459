Chenab-ITX design review
========================

Each row is a fault that was shown on a concrete case worked through the
design. R1 to R12 were found before design work began, L1 to L4 were found
later in the schedule and the register bridge, ECO1 to ECO5 in the design of
the ECO that adds ERR_BLOCK for release 1.1, G1 to G5 in the design of the 1.2
GHz grade ``chenab_itx_g12``, S1 to S5 in the design of its spare cells and
metal-only ECO stage for release 2.1, D1 to D5 in the design of
DONE_ON_IDLE, the metal-only change of release 2.2, P1 to P5 in the
design of the power recovery of release 3.0, C1 to C5 in the design of
the compact derivative of release 4.0, and M1 to M3 in the design of the
memory derivative of release 5.0. The make targets that
rows ECO1 to ECO5 name exist only at the commit of release 1.1 (a831646).
The tests and runs that rows D1 to D5 name belong to release 2.2 (runs
rehearsal-1, eco2-1 and eco2-2). The failing cases
of G2 to G4 were estimates, which the trial of the grade did not reproduce,
and those rows give the measured outcome. The fixes are part of the Chenab-ITX
specification. A ``test=`` entry is a run of the testbench. A ``.patch`` entry
is the fault put back into the RTL from ``tests/faults/``, and the sign-off
faults check needs one of the listed runs to fail on it. The faults of rows
D2 and D3 are planted in the RTL patch of release 2.2 by the configuration
``chenab_itx_g12-eco2``, and each failed ``test=regs,seed=7`` in run eco2-1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - A 4x4, a 32x32 DST-7 and a 64x64 block, then no more input. The fixed
       pass order waited for P1(3), so pass 2 of the 64x64 block and its
       1,025 output beats never issued.
     - high
     - The next pass-1 vector is preferred only when its header has been
       accepted. Otherwise pass 2 of the earlier block issues.
     - ``test=drain``, ``test=alternating``,
       ``r1_pass1_always_preferred.patch``
   * - R2
     - A 32x32 DCT-2 then a 4x4 block from an empty pipeline. The last words of
       column 31 went into macro 3 of half 0 at t+7 and t+8, while the old rule
       released P2(0) from t+5 and pass 2 reads all four macros of the half.
     - high
     - P2(n) waits until the last pass-1 write of block n has retired, and
       issues no earlier than 8 cycles after the last pass-1 operation.
     - bank wrapper assertion that no half, and so no macro, is read and
       written in one cycle (all runs), ``test=drain``,
       ``r2_early_pass2_release.patch``
   * - R3
     - Three 4x4 blocks from an empty pipeline left the array idle for three
       cycles while P2 of the first block waited for its writes. The old stall
       definition counted zero.
     - medium
     - Scoreboard waits count as stalls. Waits after a restart (up to 3
       cycles) and before a block that drains alone (up to 7) are counted and
       documented.
     - ``test=alternating`` (zero stalls), ``test=drain`` (4x4 stream from
       an empty pipeline)
   * - R4
     - A 32x32 luma DCT-2 block with lfnst_idx 1 has an 8x8 nonzero region by
       ITU-T H.266, clause 8.7.4.1, which is 16 beats. 256 beats were expected,
       so each LFNST block from a standard upstream ended early with an error.
     - medium
     - With ApplyLfnstFlag the region is 4x4 when a side is 4 and 8x8
       otherwise. The header carries the tree type so the resolver can derive
       the flag.
     - ``test=lfnst``
   * - R5
     - A write in flight when ``rst_fabric_n`` fell. The core took the request
       through its synchronizer and wrote fields that the reset had just
       cleared. A core reset likewise cleared the read data after the fabric
       had seen the acknowledge, and a read returned 0 with OKAY.
     - high
     - The request fields and the read-data holding register have no reset
       and load only in their phase of the handshake. Each minimum reset
       length covers the synchronizers of the far side and its action.
     - ``test=resets``, ``r5_request_data_reset.patch``,
       ``r5_response_reset.patch``
   * - R6
     - ``rst_fabric_n`` low for three fabric cycles during a NONSEQ read. The
       cleared slave completed it with OKAY and reset-value data.
     - high
     - A transfer sampled during the fabric reset, or with its data phase
       open when the reset falls, gets the two-cycle ERROR response from a
       tracker that the reset does not clear.
     - ``test=resets``, ``r6_response_tracker_reset.patch``
   * - R7
     - The fabric saw the core reset status up to two fabric cycles late at
       both edges. An access just after the core reset ended got ERROR, one
       just after it began reached a core in reset, and the reset value of
       the synchronizer decided a third case.
     - medium
     - The response follows the synchronized status, with a window of one
       core cycle plus three fabric cycles at each edge in which either outcome
       is allowed. A waiting transfer gets ERROR and its request is withdrawn.
     - ``test=resets``
   * - R8
     - A 4x4 block whose last beat lacked ``coef_last``, then an 8x8 block.
       Dropping beats up to ``coef_last`` dropped the whole 8x8 block, and
       counting beats instead made a phantom header of a surplus beat.
     - medium
     - ``coef_first`` marks each header. A block ends at its ``coef_last``
       or the next ``coef_first``. Missing beats are zero and surplus beats
       are dropped.
     - ``test=errors``
   * - R9
     - An outline of 165 x 105 um starts at 45.5%, not 53%. At the 53% outline
       the 83 x 43 um bank block overlapped the centred array, and three of
       four macro columns faced the pinless back of a neighbour, so about 276
       nets crossed one macro row on M6 (82% of its tracks).
     - high
     - The outline follows from the synthesized area at 53% and 1.6:1. The
       two columns of each half face a shared channel that holds its bank
       logic, and the array sits west and southwest of the bank block.
     - CI floorplan check (``scripts/check_floorplan.py``), congestion map of
       the first placement (run record place-1)
   * - R10
     - Measured from the clock pin, an east-edge output flop at 350 ps
       insertion would leave 167 ps for the output path.
     - medium
     - No fault. Port budgets count from the mean clock arrival, so the
       insertion cancels. Each core-clock output is still driven straight from
       a flop at the pin.
     - sign-off clocks and timing checks
   * - R11
     - Fewer than 8 lanes were said to miss 4K60. At 7 lanes a 32x32 DCT-2
       takes 2.5 cycles a sample, under the 2.84 available. Only 6 lanes (3.0)
       miss, and 7 lanes fail the 16x16 limit instead (384 cycles against
       293).
     - low
     - The sizing rule was corrected.
     - first-synthesis run record in ``runs/``
   * - R12
     - The loop path runs from accumulator bit 0 to bit 29, two flops whose
       clock paths part below the clock gate of the lane, so OCV and local
       skew apply. It still closes, at about 300 ps needed against about
       750 ps available (estimates).
     - low
     - The loop budget includes local skew, and the loop report gives the
       earliest and latest clock arrival over the 30 accumulator flops of each
       lane at SS and FF.
     - accumulator-loop report (``make acc-loop``, run route-2)
   * - L1
     - A 4x16 block with LFNST has a 4x4 nonzero region. With groups of eight,
       each single-beat operation finished eight results of a column, which is
       two words for one single-port macro in each cycle. A 16x4 block made
       two output beats a cycle in pass 2. The same holds from 4x8 to 4x64 and
       from 8x4 to 64x4.
     - high
     - A vector with four inputs is computed in groups of four outputs on
       lanes 0 to 3, so an operation makes at most one bank word or one output
       beat.
     - ``test=lfnst``, bank wrapper assertion,
       ``l1_no_narrow_groups.patch``
   * - L2
     - A register request withdrawn just before the core left its reset was
       still high in the core's request synchronizer and was performed.
     - high
     - The core acts on a request only after seeing it low since its reset.
       The minimum core reset of 16 core cycles lets a withdrawn request be
       low for about 5 ns before the core leaves reset.
     - ``test=resets``, ``l2_request_unarmed.patch``
   * - L3
     - The input paused after the header of block n+1. P1(n+1) issued beat by
       beat and kept priority, so the finished block n waited for the input
       to resume.
     - high
     - A pass-1 vector starts only when all its beats are buffered. Otherwise
       pass-2 vectors issue, switching only at vector boundaries.
     - ``test=drain``, ``l3_pass1_beat_by_beat.patch``
   * - L4
     - Pass 2 of a block could start once its expected beats had arrived,
       while surplus beats were still coming. The output header then left
       before ERR_LONG was known.
     - medium
     - Pass 2 and the output header start only after the block has ended by
       framing.
     - ``test=errors``, ``l4_header_before_end.patch``
   * - ECO1
     - ERR_BLOCK written straight into ``rtl/itx_regs.sv``. ``make`` then
       synthesizes the new RTL for the release flow too, so the 1.0 database
       can no longer be rebuilt and its routed files no longer match the
       release list.
     - high
     - ``rtl/``, ``tb/`` and ``model/`` stay at 1.0. ``make eco-src`` applies
       ``eco/*.patch`` to a copy in ``build/eco1/src``, and only that copy is
       synthesized for the ECO.
     - ``make eco-start`` (the rebuilt 1.0 netlist, SPEF and LEF against the
       release list, before anything changes), ``make eco-start-bad``, the 1.0
       sign-off run of ``make signoff``
   * - ECO2
     - A second sign-off configuration of the same name, run with
       ``--record``, replaces the rows of 1.0 in ``runs/signoff.csv``, since
       the record keeps one set of rows for each name. 1.0's record check then
       compares against the ECO's figures.
     - medium
     - The ECO's configuration is named ``chenab_itx-eco1``, so its rows stand
       beside those of ``chenab_itx``.
     - the record check of both runs of ``make signoff``
   * - ECO3
     - The new registers stand 2 to 7 um from flops of chain 8, the
       ``clk_fabric`` chain of the AHB-Lite slave and the bridge's fabric half
       along the south edge. A join to the nearest chain that ignores the
       clock can take a core flop into chain 8, which then shifts across two
       clocks.
     - high
     - A new flop joins the nearest chain whose clock is its own clock's root,
       traced through the tree.
     - floorplan check of chain clocks and stitching on the ECO's DEF
       (``make eco-check-floorplan``), scan shift simulation of the ECO's
       netlist
   * - ECO4
     - The changed registers (``u_regs.core_rsp_rdata``,
       ``u_regs.core_rsp_error``) keep their names and places. A pattern such
       as ``u_regs.*`` under ``[frozen] except`` would also let a move, a new
       size or a new clock of any release register of the unit pass.
     - medium
     - ``except`` names the new registers by their own stems and each removed
       cell by name. ``make eco-except`` checks the list against what the ECO
       removed and added.
     - frozen check, ``make eco-except``, ``make eco-except-bad``
   * - ECO5
     - The register unit receives only the error events. The top folds a beat
       outside any block into ``ev_err_long``, the header's size is not wired
       to the unit, and in the cycle that a header ends the open block,
       ``header_data`` already holds the next block's size.
     - high
     - The top brings the beat outside any block as ``ev_stray_beat`` and the
       header's size fields to the unit, which holds the open block's size.
     - ``assert_err_two_errors``, ``assert_err_stray_beat``,
       ``test=errors``, ``test=pipeline`` and its covers
   * - G1
     - A storm of twelve 4x4 blocks from an empty pipeline gives exactly 4
       stall cycles a restart in release 1.0, one before P2(0) and three
       before the pass 2 of the last block, which the sequencer's retire wait
       of 7 cycles sets. With one pipeline cycle more the storm gives 6, and
       ``test=drain`` fails a segment with more than 4 stall cycles a restart.
     - high
     - The latency of release 1.0 is kept. The grade adds no pipeline cycle.
     - ``test=drain``, ``test=alternating``, the stall figure of every
       sign-off run
   * - G2
     - The ROM stage misses 833 ps. Two ROM endpoints already failed
       synthesis at 943 ps, and a register after the ROM adds a cycle, which
       G1 forbids.
     - high
     - The miss shows in synthesis only, at -55.9 ps before repair
       (g12-synth-1). After placement repair the ROM class keeps +64.7 ps
       placed (g12-place-1) and +40.9 ps routed (g12-route-1), and the RTL is
       not changed.
     - the grade's trial (runs g12-synth-1, g12-place-1 and g12-route-1),
       sign-off's slack check
   * - G3
     - ``resid_ready`` and ``coef_valid`` were estimated to miss their input
       budget at 833 ps, by about 55 ps for ``resid_ready``.
     - high
     - Not reproduced. After routing ``resid_ready`` keeps +19.0 ps,
       ``coef_valid`` +34.7 ps and ``rst_core_n`` +58.7 ps (g12-route-1), and
       neither the ports nor the RTL are changed.
     - sign-off's port budgets, with slack counted from the mean clock
       arrival, and the back-pressure of ``test=random``
   * - G4
     - An added stage of about 1,600 carry-save flops would push the
       utilization of the fixed outline out of its band of 53% within 1
       point.
     - high
     - No flop is added. The floorplan starts at 53.45% (g12-place-1).
     - floorplan check, die-area goal
   * - G5
     - About 14% more current in the same place takes the 0.52% of the 3%
       drop that the parent's grid keeps.
     - high
     - The grade's configuration holds ``ir_drop_pct`` to 2.48% by a goal.
       Sign-off run g12-1 read 2.80% on VSS with the 1.0 grid, and the M7
       straps are now at 9.6 um, on which sign-off run g12-2 read 1.66% on
       VSS and 1.60% on VDD (estimates, typical-only SRAM view).
     - sign-off's IR check and its goal, Chenab-ITX integration, section
       Power
   * - S1
     - The scan swap runs on the floorplan database and replaces every
       ``DFFHQN`` flop by an unplaced scan flop of the same name. Spare flops
       made with the floorplan lose their fixed places, and with open clock
       pins the stitcher stops at flops outside both clock domains. If the
       swap skipped them instead, the floorplan check would fail on flops
       without scan.
     - high
     - The clusters are made after the scan swap and fixed before global
       placement, with the clock pins of their flops on their domain's clock
       net from creation. The floorplan check names ``spare_*`` as the only
       cells that the swap did not make.
     - the place stage in CI with the clusters (``make flow-ci``), the
       place stage of run g21-route-1, and the floorplan check on a database
       with one spare cluster missing or moved, which must fail (``make
       own-checks-bad`` on the layout of g21-route-1, 15 of 15 bad inputs
       failed)
   * - S2
     - A later ECO turns a plain spare flop into a sticky status bit. The
       flop has no scan input and the base layers are frozen, so the bit can
       never join a chain and the block is no longer full scan.
     - high
     - The spare flops are ``SDFHx1``, the scan flop of the design, stitched
       into the chains of their clock domain with D tied low, so an ECO moves
       only D. This was planned at about 6 um2 over 80 flops, and costs
       about 7 um2 over the 96 spare flops of run g21-route-1.
     - the scan shift simulation through all nine chains with the spare
       flops in them, and its flop count against the chain file (layout of
       run g21-route-1)
   * - S3
     - ``itx_regs`` and the core side of the bridge run on ``clk_core``, and
       ECO 1 added its 33 registers there. With spare flops on ``clk_fabric``
       beside the register unit, the likeliest fix makes a crossing from the
       fabric to the core clock without a synchronizer, which the crossing
       check fails, or falls back to a cluster 20 um away.
     - high
     - Each cluster's flops take the clock of the registers around it. Only
       the clusters beside the AHB-Lite slave and the fabric half of the
       bridge are on ``clk_fabric``, and those at the register unit are on
       ``clk_core``.
     - the spare report, which lists each cluster's clock beside the clock
       of its nearest registers (layout of run g21-route-1), and the drill in
       cluster ``spare_52_7`` at the register unit (run drill-1)
   * - S4
     - A detailed route on a routed database also moves neighbouring nets and
       the clock trunks, which can shift slack by up to about 7 ps. Release
       2.0 has +7.2 ps of hold slack in shift and +8.0 ps in func at FF. A
       metal change could then fail hold where nothing was meant to change,
       and a drill on one slow net would not show it.
     - high
     - The ECO stage routes only the nets of its change list and holds every
       other net where it is. The goal on ``nets_rerouted`` in the change's
       sign-off configuration is the number of nets in the list.
     - the drill's sign-off run with the ``nets_rerouted`` goal, and its hold
       slack at FF against that of release 2.1 (run drill-1 against sign-off
       run g21-1)
   * - S5
     - A NAND2 used as an inverter, or an OAI22 used as an OR-AND of two
       inputs, needs its unused inputs high, but every spare input was tied
       low and the stage could only release a pin from its tie.
     - medium
     - Each cluster has a ``TIEHIx1``, and the change list can move an input
       to it. The drill does so once.
     - the drill's change list, which moves one input to the high tie, and
       the frozen and logic checks of its sign-off run (run drill-1)
   * - D1
     - Drained is not the end of a CTU. A 16x16 block takes about 280 cycles
       (estimate) from its header to ``resid_last``, and at the 4K60 pace the
       next block of the same instance can come hundreds of cycles later.
       BUSY then falls after each block, so an event taken as the end of a
       CTU comes for each block, and a driver that counts CTUs by it counts
       blocks.
     - high
     - The mode is an event on drain, not on a CTU. A burst whose every
       header is accepted before the previous block's ``resid_last``
       transfer gives one event, a gap inside it one more, and a paced
       stream one for each block. The specification and the integration
       notes say so, and the driver counts blocks with BLOCKS_OUT.
     - bench cases of a back-to-back burst (one event), the same burst with
       a gap (two events) and a paced stream (one for each block), in
       ``test=regs,seed=7`` of ``chenab_itx_g12-eco2``, which passed in run
       eco2-1, and the select stuck at ``ev_block_done`` and the idle term a
       cycle early, which failed the burst there
   * - D2
     - A CTRL write at a block's end loses or doubles the event. The two
       sources are a cycle apart, ``ev_block_done`` and then BUSY low. With a
       select that reads DONE_ON_IDLE in each cycle, a write from 1 to 0
       performed in the cycle of ``ev_block_done`` leaves both terms false
       and the block raises no event. A write from 0 to 1 there raises the
       per-block event and, a cycle later, the drain event.
     - high
     - The idle term takes DONE_ON_IDLE delayed by one core cycle, so both
       terms read the value of the cycle of ``ev_block_done``. The outcome of
       a write in each cycle from -1 to +2 is given in Chenab-ITX interface,
       section Where requests meet.
     - a sweep of CTRL writes landing in each cycle from 5 before to 5 after
       a block's end in both directions, in ``test=regs,seed=7`` of
       ``chenab_itx_g12-eco2``, and its fault with the undelayed select,
       which lost the event of a draining block in run eco2-1
   * - D3
     - Nothing in sign-off would fail if the new function were wrong. With
       ``logic`` dropped from the frozen check, the equivalence and rtl
       checks prove the metal netlist against the patched RTL only, so a
       wrong patch is seen by the bench alone. Sign-off draws its 30 mutants
       over the whole design, where they seldom land in the ten gates of
       the mode, and the nine planted faults of release 2.1 lie elsewhere.
     - high
     - ``chenab_itx_g12-eco2`` holds the base layers, ports, pins, pin order
       and outline to the routed 2.1 database with V7 to Pad frozen, proves
       the metal netlist against the patched synthesis and the patched RTL,
       holds the cell changes to 0 and ``nets_rerouted`` to the change
       list's count, and plants six faults of the mode: the select stuck at
       ``ev_block_done``, the idle term a cycle early, BLOCKS_OUT counting
       the selected event, no read-back of CTRL bit 1, the version left at 2
       and the undelayed select.
     - the faults check of the ``chenab_itx_g12-eco2`` sign-off, 6 of 6 in
       run eco2-1
   * - D4
     - The ECO stage reroutes long nets whole, and the drill never tried one.
       ``ev_block_done`` and ``status_busy`` run about 100 um from the
       residual port to the register unit, and both gain a load. The stage
       of release 2.1 takes the wires off each touched net and routes it
       anew, which changes the delay to the loads that the net already has.
       The drill's five nets lay within a few micrometres of one cluster.
     - medium
     - The stage keeps the existing wire of a net that gains or loses a pin,
       routes only the new branch from the nearest segment and trims a
       released branch. A rehearsal that leaves the function alone
       (``eco/rehearsal.eco``) adds a spare input as a load of one long net
       before the change is made.
     - the rehearsal's sign-off (run rehearsal-1 of
       ``chenab_itx_g12-rehearsal``, SIGNOFF PASS), where the three loads of
       ``net3118`` lost about 7 ps of setup at SS and gained about 3 ps of
       hold at FF against run g21-2, and the same comparison in
       ``runs/eco2.rst``, where 14 of the 15 existing nets kept their wire
       and the long nets' loads lost 2 to 4 ps of setup
   * - D5
     - A second set of function runs takes CI past its time. The bench,
       coverage and mutant runs each build a testbench of their own, which
       takes about 9 minutes. The same three runs for
       ``chenab_itx_g12-eco2`` beside those of the tree double these builds
       on the same threads and take ``make test`` past about 20 minutes
       (estimate).
     - medium
     - The tree's RTL and testbench are those of release 2.1, which is
       signed off, so CI's bench, coverage and mutant runs move to
       ``chenab_itx_g12-eco2``. The lock check and the flow lane stay on the
       tree, and ``make signoff`` runs both configurations.
     - ``make test`` from an empty ``build/`` in a clean clone: 15 min 45 s
       with a sign-off run beside it on the same machine
   * - P1
     - Gating the buffers takes utilization below the floorplan check's
       band. The hold selects of the 24 x 64 input-buffer entries, the 16 x 65
       output-buffer entries and about 900 more flops go, which takes 300 to
       350 um2 from the 16,011 um2 core, so the check's utilization falls
       from 53.45% to about 51.5%, under its floor of 52%, and CI fails on
       every landing.
     - high
     - The ranking table of the power breakdown gives each group's area
       change beside its saving. The outline was sized at 1.0's RTL freeze
       for a starting utilization of 53%, and the requirements fix it from
       then on, so a lower utilization inside it is no miss. From 3.0 the
       floorplan check holds die, core, rows and the 1.6:1 ratio to the
       frozen outline file and prints the utilization beside 2.2's. No cell
       is added to raise it.
     - ``make check-floorplan`` on the 3.0 placement (run release-3.0, 50.68%
       against 53.45%, passed), and the
       same check failing on a floorplan moved up one row
       (``make own-checks-bad``, ``FAIL floorplan core`` and ``FAIL
       floorplan rows``)
   * - P2
     - Gate enables driven from ports fail setup. With the core reset in the
       enable of each gated register of ``itx_regs``, ``rst_core_n`` reaches
       the gate's enable straight from the port. Such paths reached their
       flops' D pins at SS with 19.0 to 58.7 ps to spare at g12-route-1, and
       the gate's enable setup with the early gated clock takes 80 to 110 ps.
       Registering only the reset term in the enable would load a counter in
       the first cycle after the reset.
     - high
     - No gate's enable comes from a port. A port term stays in the load
       select and the gate takes only the flop-driven part (``finish`` for
       ``ahb_hrdata``, ``core_req_valid`` for the write decode, whose index is
       held on the fabric clock). The counters, the error capture and the
       open block size clear from ``reset_delayed``, a registered copy of the
       core reset, in both the gate's enable and the load, and leave reset
       one cycle after the port, within the 16-cycle minimum core reset.
     - ``tests/faults/p2_gate_reset_missing.patch`` (``test=resets,seed=6``),
       and ``assert_quiet_after_reset``, which checks in every run that no
       access or event reaches a gated register in the cycle after a core
       reset. ``test=resets`` starts an access in the first fabric cycle after
       each reset ends, but after a core reset such an access reaches the
       register unit only once the core reset status has crossed to the
       fabric side and the request back, about ten core cycles later or
       never (ERROR), so no run makes an access in the register unit's first
       cycle after a core reset
   * - P3
     - The planted faults ``r5_request_data_reset`` and
       ``r5_response_reset`` patch the ``if (start)`` and ``if (capture)``
       blocks of ``itx_reg_bridge``, whose registers move behind clock gates,
       so their hunks stop matching. The DONE_ON_IDLE faults of release 2.2
       patch lines of ``itx_regs`` that move.
     - medium
     - Both R5 faults are planted again on the gated form with the same
       meaning: each opens its gate during the reset and clears the request
       write data with the fabric reset or the holding register with the core
       reset. ``tests/faults/eco2_faults.py`` writes the six DONE_ON_IDLE
       faults again from the gated ``itx_regs``, whose faulted lines are
       unchanged.
     - sign-off's faults check on the gated RTL, each fault failing its
       named run (18 of 18 in run release-3.0)
   * - P4
     - The lockstep run cannot be built as written. The 2.2 and 3.0 RTL
       define the same sixteen modules, so one simulation of both stops at
       elaboration. After the fold the 2.2 RTL exists only in history, and
       the locked testbench holds one design whose drivers react to its
       outputs. A strict comparison of every port in every cycle would also
       flag data held while its valid is low, which the interface leaves
       free.
     - low
     - The 2.2 RTL is taken from release 2.2's commit with its module names
       prefixed (``tests/lockstep/release_2.2``, written by its generator and
       checked against the commit by ``make lockstep-src-check``). A wrapper
       named ``chenab_itx`` drives both designs from the testbench's inputs
       and gives the testbench the current design's outputs. Handshake,
       interrupt and AHB-Lite response outputs are compared in every cycle,
       data outputs where their valid or data phase defines them.
     - ``make lockstep`` on all 12 testbench runs (CI and ``make
       signoff``), and ``make lockstep-bad``, where a one-cycle delay of
       ``resid_valid`` and a data bit flipped under valid each fail all 12
       runs on their port
   * - P5
     - The 2.1 spare grid cannot reach 15 um. Its clusters sit about 18 by
       20 um apart and are about 2.8 by 0.54 um, so a cell in the middle of a
       grid cell lies about 17.3 um from a cluster along right angles, as the
       17.4 um measured on g21-route-1.
     - low
     - A denser grid of 10 by 7 points (pitches 16.07 and 14.23 um), with a
       cluster added wherever a free point is still beyond 15 um: 67 clusters
       in all, 19 more than in 2.1, a 10 by 6 grid having left points at 15.2
       to 15.3 um beside the tap columns. The spare report measures along
       right angles and fails above 15 um.
     - The spare report on the 3.0 layout (run release-3.0: every logic
       cell within 13.82 um and every cluster's clock vote passed, after the
       vote on the global placement; run g30-1 had failed on the vote of
       ``spare_67_4``), and its failure on a
       layout with the northwest cluster removed (``make own-checks-bad``,
       a cell 27.3 um from a cluster)
   * - C1
     - Nothing holds the drop-in's layout to release 3.0. Both products read
       ``flow/settings.tcl``, so a derivative's array centre of 0.35 of the
       core written there moves the drop-in's corridor end from (58.93,
       46.91) to (57.33, 46.91) um and changes its placement, tree, netlist
       and GDS, while the floorplan check, the frozen check, the record's
       band and the LEF comparison all still pass, and CI places only the
       derivative.
     - high
     - The derivative's values stand in ``flow/settings_compact.tcl``, read
       after the shared settings only for the derivative. ``make
       dropin-compare`` holds the drop-in's final DEF, netlist and GDS to the
       SHA-256 of release 3.0's files in ``make signoff``, and CI holds its
       floorplan DEF the same way. A change to the shared stage scripts for
       the derivative's sake is tried on the drop-in first.
     - the comparison in the clean-clone ``make signoff`` (run
       release-4.0, final DEF, netlist and GDS 3 of 3 equal), in CI (run
       ci-40, floorplan DEF), and on the drop-in rebuilt after the
       derivative's changes (run dropin-try, 4 of 4 files equal, after a
       first try that set
       ``dont_touch`` on the spare links from global placement on changed 6
       hold buffers and failed it), and its failure in ``make
       own-checks-bad`` on the floorplan built with ``array_centre_x`` moved
       by 0.01 and on final files with one byte changed
   * - C2
     - The first outline sits at the area cap. The planned die of 154.44 x
       96.39 um is 14,887 um2, 13 um2 under the goal, and one row more at
       1.6:1 is 14,949 um2, so a larger outline after an overflowing first
       route breaks a locked target.
     - medium
     - The first outline is one row smaller, 153.792 x 96.12 um (14,782 um2,
       core 14,247 um2, 56.96% at the floorplan), which leaves one step up.
       Inside it the bank channels can narrow from 6.0 to 5.0 um, and
       padding and density settle the rest. The step is taken only if the
       first global route overflows after those measures.
     - the first global route of run c40-1 (no overflow, 21.25% usage,
       setup +13.6 ps at SS after repair), so the first outline stands with
       6.0 um channels, and the floorplan check holding the die to
       ``flow/compact_outline.def`` and failing on an outline moved one row
       and on two pins swapped (``make own-checks-bad
       PRODUCT=chenab_itx_g12_compact``)
   * - C3
     - Two whole sign-off runs do not fit side by side. One release run took
       1 h 30 min on 8 threads, and one sign-off with a second set of bench
       builds beside it ran out of 48 GiB in g30-base. Run one after the
       other they take about 2 h 55 min, and 17 of the derivative's 18
       faults patch the RTL that the same bench judges.
     - medium
     - ``make signoff`` builds both layouts and then runs the two sign-off
       runs one after the other, each timed with its peak memory in use
       (``scripts/run_measured.sh``). The RTL faults are judged once, in the
       drop-in's configuration, and the derivative plants only the gate left
       closed in shift, which needs its own placement.
     - the clean-clone release run release-4.0 (134 min in all): the
       drop-in's sign-off run took 80 min with at most 33.4 GiB in use, the
       derivative's 48 min with at most 16.6 GiB, one after the other, and
       both gave SIGNOFF PASS
   * - C4
     - The derivative's own checks read the drop-in's files. The own checks
       fix their DEF, netlist and chain files to ``build/flow``, the SPEF
       path is ``build/flow/6_final.spef``, and the floorplan check takes
       release 1.0's outline file and 2.2's utilization, so the derivative's
       checks judge the drop-in, and its scan shift fails on the drop-in's
       chains with the derivative's cluster list.
     - medium
     - Every own check, the SPEF, the hand-off source, the floorplan check's
       outline file and reference utilization, the early sign-off and the
       equivalence folder take their files from ``PRODUCT``. The placed fault
       names the product in its build and its command.
     - the derivative's own checks on ``build/compact`` (runs c40-2 and
       release-4.0: die
       153.792 x 96.120 um, 67 clusters within 12.58 um, 9 chains shifted,
       SLVT 6.05%), and ``make own-checks-bad`` with a mixed product, the
       derivative's check given the drop-in's placement (``FAIL placed
       die``)
   * - C5
     - Both products hand off a cell named ``chenab_itx``, so the second
       overwrites the first's views, the view check holds the LEF to 1.0's
       outline, and a library that holds both binds one footprint to the
       other's layout.
     - medium
     - The derivative's views are named ``chenab_itx_compact`` (LEF macro,
       GDS top cell, Liberty cell and libraries, netlist module, SPEF design)
       in ``build/compact/handoff``, checked against its own outline and
       against the routed files with the name changed back. The RTL module
       stays ``chenab_itx``, and the drop-in's views keep their name.
     - ``make handoff`` for both products in the clone of run release-4.0,
       with the macros ``chenab_itx`` (LEF equal to 1.0's) and
       ``chenab_itx_compact`` (153.792 x 96.12 um), and ``make
       handoff-check-bad`` on the broken inputs of both
   * - M1
     - A second set of function runs and a synthesis take CI past 20
       minutes. Release 4.0's CI runs one set of bench, mutant and coverage
       builds, one synthesis and one placement. The derivative's bench
       compiles against its own RTL, and its placement needs a second
       synthesis of about 37,000 cells, a third floorplan and a second
       equivalence run, while finding D5 already showed that two sets of
       function runs overrun.
     - medium
     - CI keeps its function runs on the tree's configuration. For the
       derivative it runs the bank-half proof, its synthesis, placement,
       equivalence and early sign-off, and it compares the compact's
       floorplan with release 4.0's instead of placing it. The derivative's
       bench, gate runs, coverage, mutants and faults run in ``make
       signoff``.
     - the CI time of the landing that adds the derivative: ``.ci/run``
       passed in 14 min 58 s at commit c203795 (run ci-50 in
       ``runs/runs.csv``), with the derivative's proofs, synthesis,
       placement, equivalence and early check, and both floorplan
       comparisons
   * - M2
     - No room for the rotation between a half's two pairs. A half's two
       channels are 17.2 um apart across two macros, and the 0.48 um gap
       between them lies inside the halos. Column 4j comes from macros 0, 1
       and 2 for rows 0 to 5, so a rotation in the channels pulls 32 to 64
       nets across the macros, which no track count includes.
     - low
     - Each channel selects its two macros' words, and the four selected
       words are rotated into column order at the array, beside the half
       select. The specification counts a channel's tracks for 64 write
       bits, 32 selected read bits and two macros' addresses, enables and
       clock.
     - the placement of run c50-1 (four channel fences of 101 to 103
       cells, no overflow at 18.45% usage, ``runs/pictures``) and its placed
       SRAM read class at +128.0 ps at SS
   * - M3
     - The new wrapper would keep the name ``itx_sram_128x64``, so the
       netlist shows 128x64 wrappers holding 256x32 macros, and a formal job
       that loads both bank halves finds two modules of each name.
     - low
     - The wrapper is ``itx_sram_256x32`` in a file of that name. The bank
       half keeps the name ``itx_bank`` and release 4.0's ports, and the
       formal job reads 4.0's half and wrapper with their names prefixed
       ``rel40_``.
     - the formal job ``bank_m256`` in ``make formal`` (a proof at depth 4)
       and its bad task, the map without the skew, ending in a
       counterexample in ``make formal-bad``
