Chenab-ITX verification
=======================

The block is verified against the bit-exact reference model in ``model/``,
which follows ITU-T H.266, clause 8.7.4, and the rules of Chenab-ITX
interface. The model's generator writes the vectors in ``tests/cases/``, and
the self-checking testbench ``tb/chenab_itx_tb.sv`` drives them through the
ports and compares every output beat. The sign-off command runs the testbench
on the RTL and on the netlists, measures coverage and draws mutants.

The 1.2 GHz grade has the function of release 1.1, and ``tb/`` holds exactly
the testbench of release 1.1, ERR_BLOCK included, with no patch step. The
sign-off command runs every testbench run with ``+period_ns=0.833``, the core
clock of the grade. Without that argument the testbench runs at 0.943 ns, the
core clock of releases 1.0 and 1.1.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it shows
   * - ``test=workload``
     - a continuous stream of 16x16 blocks over the three types and both bit
       depths. It prints the lane count from the ID register and the
       steady-state cycles between blocks, and it is the power workload.
   * - ``test=alternating``
     - 4x4, 32x32 DST-7 and 64x64 blocks, four times, with no input gap. It
       reads ARRAY_STALL_CYCLES, which must be 0.
   * - ``test=sizes``
     - all 25 sizes with every legal type, luma and chroma, both bit depths,
       and saturating blocks that clip in both passes
   * - ``test=random`` (seeds 1 to 3)
     - random mixes of sizes and header fields under random back-pressure on
       ``resid_ready`` and gaps on ``coef_valid``
   * - ``test=lfnst``
     - LFNST blocks on every size class, single and dual tree, including the
       blocks with one 4-sample side that need the 4-wide output group
   * - ``test=errors``
     - missing, early and late ``coef_last``, extra and stray beats,
       header-only beats that end open blocks, every header substitute, a
       bit-depth change, and a surplus beat that arrives after a gap, with
       the pipeline drained before its block so that the block's output
       header is ready to leave before the surplus beat
   * - ``test=drain``
     - streams that end after a large and after a small block, input gaps, a
       4x4 storm from empty with its restart stalls, collisions of pass 2
       with pass-1 writes from an empty pipeline, and a block that must
       leave while the next block's header is accepted and its data held,
       once from the header on and once after the first beat of a two-beat
       vector
   * - ``test=resets``
     - each reset alone in mid-traffic, accesses in the first cycle after each
       reset, both resets at their minimum length alone and together, a core
       reset started in each fabric cycle of a register transfer, and a core
       reset inside an open block. A read must keep its old value when every
       core reset during it fell within its last two fabric cycles plus one
       core cycle, because the core had answered it before. The fabric reset
       sweep writes IRQ_ENABLE from 0xC to 0x3, so a write that reaches the
       core with cleared data leaves a value the register never held.
   * - ``test=regs``
     - every register, W1C, the counters and their clear, STATUS, the
       interrupt pin, and every ERROR case of the AHB slave
   * - ``test=pipeline``
     - pipelined AHB-Lite transfers, each address phase offered in the data
       phase of the transfer before it: back-to-back NONSEQ transfers, writes
       and W1C writes followed at once by a read, refused transfers followed
       by the next transfer or by IDLE in either ERROR cycle, IDLE, BUSY and
       SEQ beats, a second slave that holds ``ahb_hready`` low, and a fabric
       or core reset started at every third fabric cycle of a sequence. A
       register model in the testbench checks every response and read value,
       and each transfer away from a reset must end within 10 wait states
       (8 was the most in seed 8 at 0.943 ns). The run then steps register
       accesses across stream events, one core cycle at a time, to reach the
       covers of the register unit.

The bank wrapper holds an assertion that no half, and so no macro, is read
and written in one cycle. Six proofs in ``tests/formal/`` run in
``make formal``. ``pad_write`` shows that zero padding of a short block never
meets a data write in the input buffer, ``bank_enable`` that a stuck chip
enable of a transpose SRAM stays unseen, and ``lane_operand`` that no lane's
accumulator reads the operand outside the cycle after an issue. These three
carry over to the grade unchanged. They read only modules that are the same
as in release 1.0, and the lane stages did not move. ``resid_entry_write``,
from release 4.0, shows that no output-buffer entry is written in a cycle
that pops it (below). ``bank_m256``, from release 5.0, shows the memory
derivative's bank half equal to release 4.0's, and ``bank_enable_m256``
shows a stuck chip enable of one of its SRAMs unseen, as ``bank_enable``
does for the 128x64 banks (below).

Coverage and mutants
--------------------

The runs together reach 100% of the RTL's lines and branches, and the bench
catches 29 of 30 mutants over all modules and 18 of 20 in control logic. These
are the counts of release 1.1 (run release-1.1) and, for the bench of release
1.0, of signoff-5. Sign-off runs g12-1, g12-2 and release-2.0 of the grade
gave the same counts, with the same three survivors:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - mutant
     - formal job
     - result
   * - ``itx_bank.sv`` line 48, chip enable of macro 3 of half B stuck at 1
     - ``bank_enable``
     - proved unobservable at the lanes' operand with ``scan_en`` low, under
       one assumption (below)
   * - ``itx_reg_bridge.sv`` line 145, ``capture`` stuck at 1 as the load
       condition of ``response_rdata``
     - ``bridge_capture``
     - observable only when a core reset is shorter than its minimum of 16
       core cycles; unproved (below)
   * - zero padding ignoring a data write in the same cycle
     - ``pad_write``
     - proved: the two never meet

With the register clock gates of release 3.0, run gating-mutants (commit
594a1dd) caught 28 of 30 mutants over all modules and 18 of 20 in control
logic. Besides these three it left one new survivor, the clock input of the
gate of output-buffer entry 10 inverted (``itx_clock_gate.sv`` line 10).
That gate then opens in the high phase of the clock, and the entry loads the
same word half a cycle early. The early word could only be seen by a pop of
the same entry at the next edge, and a pop never meets a write of its own
entry, because a slot's credit returns to the sequencer only in the cycle
after its pop and a result reaches the buffer at least six cycles after its
issue. The locked testbench has no run that could show it.

From release 4.0 the ``resid_entry_write`` job proves the property that
makes this mutant unobservable. It takes the sequencer and the output buffer
as they are connected in the block, and proves by k-induction (depth 4,
about 1 s) that no entry's clock gate is enabled in a cycle that pops the
same entry, for all 16 entries and in reset cycles too. The proof holds three
invariants, which are asserted and so proved as well. The credits held by
the sequencer, the tag stages, the assembly register, the buffer and the
pending release never exceed 16. The assembly register holds at most two
items. The write pointer runs ahead of the read pointer by the buffer count.
The job assumes only a reset in the first cycle and ``scan_en`` low, and
leaves ``resid_ready`` and the block contexts free, so it covers functional
mode only. Returning a credit in the cycle of its pop would still be safe,
because a result reaches the buffer seven cycles after its issue. The job's
``bad`` task gives the sequencer one spare credit after reset and leaves the
invariants out, so that the buffer can take a write into the entry that is
being popped. It must end in a counterexample, and does after 26 cycles.

The ``bank_m256`` job reads release 4.0's bank half and SRAM wrapper, with
their module names prefixed ``rel40_`` by ``tests/formal/prefix_modules.py``,
beside the memory derivative's half, and drives both with the same inputs.
One intermediate, chosen by a free constant column and row, is watched. Each
SRAM of the proof stores only the word that holds it and returns a free value
at any other address, so the proof covers every word of the real macros. It
proves by k-induction (depth 4, about 2 s) that each row read that follows the
watched quad's write returns the watched intermediate equal in both halves,
and that each quad write enables exactly two macros, each with its own pair
and address. It assumes only that a half is never read and written in one
cycle, and leaves ``scan_en`` free. Rows that no quad has written are not
compared, because both halves return power-up contents there. A cover task,
outside ``make formal``, reaches a write followed by a read with rotation 2.

The memory derivative's sign-off run c50-2 caught 28 of 30 mutants over all
modules and 19 of 20 in control logic. Besides the output-buffer gate's
inverted clock and zero padding, it left one survivor in the new bank half:
the chip enable of macro 3 of half B stuck at 1 (``rtl/m256/itx_bank.sv``
line 62). That macro then reads in every cycle in which it is not written,
so its output changes outside the read's data cycle. The
``bank_enable_m256`` job is ``bank_enable`` on the derivative's half: the
same sequencer, transpose write and operand select, the abstract macro of
256 words of 32 bits, and the half's word select and rotation held equal in
place of the 128x64 half's row select. It proves by k-induction (depth 6,
about 2 s) that the lanes' operand is equal in the original and the mutant
whenever they take it, with ``scan_en`` low and under the same assumption
that a half is never read and written in one cycle. Its ``bad`` task, the
same enable stuck at 0, ends in a counterexample.

``make formal-bad`` runs the bank, bridge, lane, output-buffer and both
memory-derivative jobs each on a deliberately observable variant, which must
end in a counterexample. The bank job takes the same enable stuck at 0, the
bridge job one read-data bit inverted, the lane job an operand that is known
in the issue cycle instead of the cycle after it, the output-buffer job a
spare credit, the ``bank_m256`` job the memory map without the skew
(``tests/faults/m3_map_without_skew.patch``), and the ``bank_enable_m256``
job its enable stuck at 0.

The memory derivative's testbench runs, coverage, mutants, gate runs and
faults run in its sign-off run (``make signoff``), and CI runs only its proof,
synthesis, placement, equivalence and early check. Its three bank faults (an
unrotated read, the pairs of a quad swapped, the map without the skew) each
failed 11 of the 12 testbench runs.

The bank job is a miter of two copies of both bank halves with the operand
select, driven by one sequencer and one transpose write unit. It proves by
k-induction (depth 6, 3 s) that the operand is equal in both copies in every
cycle in which the lanes take it, the cycle after ``issue_valid``. That the
lanes use only that operand is the ``lane_operand`` job's proof. Each SRAM is
modelled by its read port. A read returns a value chosen freely in each cycle,
the same for both copies, and a write holds the output or takes that value.
This is sound with ``scan_en`` low, because both copies write the same words
at the same times, and the mutant macro's extra accesses are reads. The proof
assumes that a half is never read and written in one cycle, which the bank's
``read_write_exclusive`` assertion checks in simulation only. Shift mode, in
which the mutant macro can be written, is not covered.

The lane job takes the eight lanes with their ROM slices and clock gates and
makes the operand unknown in every cycle but the one after an issue. It
proves by k-induction that no unknown bit reaches an accumulator, and that
the operand registers, the products and the sums are known while they are
valid.

The register bank's response register loads only with a request, and
``capture`` follows the request by one cycle, so between captures the bridge
mutant reloads the same value. The two differ only after a core reset that
meets an issue or a capture. From release 3.0 the holding register sits behind
its own clock gate, enabled by ``capture``, and the mutant moves
``response_rdata`` from the gated clock to the core clock. The job models the
kit's clock gate with an enable latched while the clock is low, starts both
copies with equal latches, and holds ``scan_en`` low. The bridge job builds
the mutant from ``rtl/itx_reg_bridge.sv`` at run time
(``tests/formal/bridge_mutant.py``, which fails unless its edit matches
exactly once) and compares the AHB outputs of the original and the mutant with
both clocks and both resets free. Its induction ends undecided, so it is not
part of ``make formal``. A bounded run from reset shows ``ahb_hrdata``
different at step 26, on the gated RTL as before it. That trace uses core
resets of one or two core cycles and starts a transfer while ``ahb_hreadyout``
is low, which the interface does not allow. A directed sweep at 0.943 ns and
2.5 ns with every core reset 16 core cycles long, which placed the second
reset on an issue 46 to 48 times and on a capture 32 to 39 times in each of
seeds 9 to 12, gave the same responses for the original and the mutant and
never answered a read OKAY with another transfer's data. No such sweep at
0.833 ns is on record. The sweep is not in the bench, which already has the
twelve runs that sign-off allows, and no formal job with the minimum reset
lengths was run. The mutant therefore remains a survivor, unobservable by
reasoning and by that sweep.

On the gated register path of release 3.0, run regs-mutants (``--only
mutants``, default seed) drew a new sample. The bench caught 28 of 30 mutants
over all modules and 19 of 20 in control logic, above both bars. The three
survivors are the bank's stuck chip enable (``bank_enable``), zero padding
ignoring a data write (``pad_write``), and a new one, ``scan_en`` stuck at 1
at the SE pin of ``u_ahb_slave.u_read_data_gate``. That gate then never
closes, and ``ahb_hrdata`` loads the holding register in every fabric cycle
in which the synchronized acknowledge is high with no error. Outside a fabric
reset that reloads the value it already holds. After a fabric reset the
acknowledge synchronizer restarts at 1, so ``ahb_hrdata`` can take a response
that the core captured while the fabric side was in reset, outside any read
data phase, where the bench does not judge it. The interface leaves
``ahb_hrdata`` free there, but sign-off counts every cycle of an output. The
testbench is locked, and no extra bench that reads ``ahb_hrdata`` outside a
data phase has been written, so this survivor is a listed miss.

Register unit covers
--------------------

The register unit holds an assertion for each outcome of Chenab-ITX
interface, section "Where requests meet", that it decides, and a cover
property for each meeting of requests in one core cycle. ``assert_event_wins``
checks that an IRQ_STATUS bit stays set when a write of 1 meets a new event of
that bit. ``assert_blocks_in_clear`` and its three siblings check that a
counter reads 0 after every write, and ``assert_blocks_in_read`` and its
siblings that a counter read returns all 32 bits of the request cycle. Five
more assertions cover the ERR_BLOCK meetings of Chenab-ITX interface:
``assert_err_write_loses``, ``assert_err_two_errors``, ``assert_err_kept``,
``assert_err_stray_beat`` and ``assert_err_reset``.

``test=pipeline`` reaches every cover by stepping an access across an event,
one core cycle at a time. Events at the stream ports are stepped in three
passes, each at another phase of the fabric clock to the core clock, because
the core cycle in which an access acts moves with that phase.

``make covers`` counts all 17 covers at a core clock of 0.833 ns. The counts
below were made at 0.943 ns in ``test=pipeline`` (seed 8). The first twelve
come from the testbench of release 1.0, before ERR_BLOCK, and the last five
from the testbench of release 1.1. In the 1.1 testbench the first twelve
fired 2 to 9 times each. There ``cover_err_long_clear`` meets an ERR_LONG of
a long block, because a beat outside any block no longer drives
``ev_err_long``, and its count of 2 below is that of a dropped beat in the
1.0 testbench. The counts move with the clock phases, and no count at
0.833 ns is on record.

.. list-table::
   :header-rows: 1
   :widths: 32 52 16

   * - cover
     - requests in the same core cycle
     - count
   * - ``cover_block_done_clear``
     - IRQ_STATUS write of 1 to BLOCK_DONE, ``resid_last`` transferred
     - 5
   * - ``cover_err_header_clear``
     - IRQ_STATUS write of 1 to ERR_HEADER, a header with a substitute
       accepted
     - 4
   * - ``cover_err_short_clear``
     - IRQ_STATUS write of 1 to ERR_SHORT, a short block ended
     - 4
   * - ``cover_err_long_clear``
     - IRQ_STATUS write of 1 to ERR_LONG, an ERR_LONG of a long block
     - 2
   * - ``cover_blocks_in_write``
     - BLOCKS_IN write, a header accepted
     - 5
   * - ``cover_blocks_out_write``
     - BLOCKS_OUT write, an output block completed
     - 2
   * - ``cover_array_busy_write``
     - ARRAY_BUSY_CYCLES write, an array operation
     - 7
   * - ``cover_array_stall_write``
     - ARRAY_STALL_CYCLES write, an array stall
     - 6
   * - ``cover_blocks_in_read``
     - BLOCKS_IN read, a header accepted
     - 4
   * - ``cover_blocks_out_read``
     - BLOCKS_OUT read, an output block completed
     - 2
   * - ``cover_array_busy_read``
     - ARRAY_BUSY_CYCLES read, an array operation
     - 9
   * - ``cover_array_stall_read``
     - ARRAY_STALL_CYCLES read, an array stall
     - 5
   * - ``cover_err_write_error``
     - ERR_BLOCK write and an error
     - 4
   * - ``cover_err_two_errors``
     - ERR_HEADER and an end error captured in one cycle
     - 55
   * - ``cover_err_while_valid``
     - an error while VALID is set, no write
     - 191
   * - ``cover_err_stray_beat``
     - a beat outside any block
     - 54
   * - ``cover_err_reset``
     - core reset while VALID is set
     - 1

``make covers`` builds the testbench with Verilator's cover counting, runs
``+test=pipeline +seed=8`` and ``+test=regs +seed=7`` (``COVER_RUNS``), and
adds up the count of every cover of the register unit from the two coverage
files. The four DONE_ON_IDLE covers (``cover_idle_event``,
``cover_mode_set_at_end``, ``cover_mode_clear_at_end`` and
``cover_busy_after_end``) are reached only in the register run, so from
release 3.0, whose RTL holds them, the target runs both. It fails when a run
does not pass, when a count is missing or when a count is zero, and it
writes the sums to ``COVER_DIR/counts.txt``. With ``+steps=0`` added to both
runs they take no step, and the target fails. The simulator prints no cover
counts, so the target uses Verilator.

ERR_BLOCK
---------

The testbench works out the expected ERR_BLOCK itself. One process follows
every accepted beat at its transfer cycle, with the framing and the BLOCKS_IN
count, and takes short and long blocks from the data beats counted against the
size in the expected output header, cross-checked with that header's error
flags. The model's ``run_stream`` gives the same value for a stream. It
assumes that the late ERR_SHORT of a header-only block inside an open block
has a core cycle of its own, which ``coef_ready`` ensures, since it is low at
the clock edge after every header transfer. The testbench counted that meeting
in every run and never saw it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - ERR_BLOCK checks
   * - every run
     - ID reads 0x4954_0208. Every run that reads registers after a stream
       reads ERR_BLOCK against the worked-out value, 0 in ``test=workload``,
       ``test=alternating``, ``test=sizes``, ``test=random``, ``test=lfnst``
       and ``test=drain``.
   * - ``test=errors``
     - 0x0004_0335 at the drain point (block 4, short, 8x8), then a clear,
       then 0x0049_0229 at the end (block 73, long, the surplus beat after the
       gap)
   * - ``test=regs``
     - the reset value, a clear by any write, 0x024 legal and 0x028 and up
       refused, and 16 directed cases, each against the worked-out value and
       a value worked by hand: short and long blocks ended by ``coef_last``,
       a short block ended by a header, a header with a substitute that ends
       a short and a long block, ERR_HEADER alone with a size code of 7,
       header-only blocks with and without a substitute, with no block open
       and inside a complete, a short and a long block, beats outside any
       block, later errors, a write and a new capture, and a BLOCKS_IN clear
       inside a block
   * - ``test=resets``
     - a capture cleared by a core reset and kept through a fabric reset,
       beats outside any block after a core reset not captured
   * - ``test=pipeline``
     - ERR_BLOCK in the register model, in the back-to-back, refused, burst
       and reset sequences, and two stepped sweeps. One is an ERR_BLOCK write
       across an ERR_HEADER with an ERR_SHORT, which accepts the capture or
       0 as the port times allow (at 0.943 ns the capture stayed 26 times and
       was cleared 22). The other is an IRQ_STATUS write across an ERR_LONG
       of a long block.

The model's tests (``model/test_model.py``) are 29, nine of them on
ERR_BLOCK. The testbench takes about 9 minutes to build, against about 4 for
that of release 1.0, which makes every bench, coverage and mutant stage of
sign-off slower.

Not run for ERR_BLOCK: a wrap of the 16-bit BLOCK field (65,536 headers), a
BLOCKS_IN write in the cycle of a capturing header with a count above 0, and
an ERR_BLOCK read in the cycle of a capture. The stepped ERR_BLOCK write
sweep never placed the error after the write had acted (0 of 48 at
0.943 ns), so that outcome rests on the directed cases. ``cover_err_reset``
fired once in seed 8 at 0.943 ns. The ERR_BLOCK meetings are checked by
assertions in RTL runs only.

Sign-off of the grade
---------------------

Sign-off run g12-1 was the first whole run of ``chenab_itx_g12``, on the
layout of run g12-route-1 with the power grid of release 1.0. Twenty-eight
checks passed and three failed. Run g12-2, with ``--record``, ran on the
layout with the M7 straps at 9.6 um (g12-route-2), and run release-2.0 rebuilt
that layout byte for byte in a clean checkout and ran with the release bars.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure or check
     - g12-1
     - g12-2
     - release-2.0
   * - verdict
     - FAIL, 28 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed, lock compared
   * - setup slack at SS
     - +18.6 ps
     - +21.1 ps
     - +21.1 ps
   * - hold slack
     - +13.4 ps
     - +7.2 ps (shift, FF)
     - +7.2 ps (shift, FF)
   * - power (estimate, 2.83 mW for each SRAM)
     - 57.73 mW
     - 57.64 mW
     - 57.64 mW
   * - lanes, 16x16 array time, stalls on the alternating run
     - 8, 256 cycles, 0
     - 8, 256 cycles, 0
     - 8, 256 cycles, 0
   * - planted design-review faults caught
     - 9 of 9
     - 9 of 9
     - 9 of 9
   * - coverage, mutants
     - 100%, 29 of 30 and 18 of 20
     - 100%, 29 of 30 and 18 of 20
     - 100%, 29 of 30 and 18 of 20
   * - rtl check, points on random cycles
     - 803 of 20,431
     - 807 of 20,431
     - 807 of 20,431
   * - frozen
     - failed, the outline file then held no cells
     - passed (ports, pins, pin order, outline)
     - passed
   * - goals
     - failed on ``ir_drop_pct``, 2.80% against 2.48%
     - passed, 1.66%
     - passed, 1.66%
   * - record
     - failed, no rows for ``chenab_itx_g12`` yet
     - wrote the 17 rows
     - 19 of 19 within 2%

The outline file now holds the eight SRAMs, and the M7 straps are at 9.6 um
(Chenab-ITX specification, section Routing and power grid).

Sign-off of release 2.1
-----------------------

Runs g21-1 and g21-2 (with ``--record``) judged the layout of run
g21-route-1, which holds the 48 spare clusters, under ``chenab_itx_g12``. Run
drill-1 judged the metal-only ECO drill on that layout under
``chenab_itx_g12-drill``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure or check
     - g21-1
     - g21-2
     - drill-1
   * - verdict
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed
   * - setup slack at SS
     - +22.9 ps
     - +22.9 ps
     - +22.9 ps
   * - hold slack at FF, func / shift
     - +12.9 / +12.3 ps
     - +12.9 / +12.3 ps
     - +12.9 / +12.3 ps
   * - planted design-review faults caught
     - 9 of 9
     - 9 of 9
     - not listed for the drill
   * - coverage, mutants
     - 100%, 29 of 30 and 18 of 20
     - 100%, 29 of 30 and 18 of 20
     - 100%, 29 of 30 and 18 of 20
   * - rtl check, points on random cycles
     - 797 of 20,499
     - 797 of 20,499
     - 797 of 20,499
   * - frozen
     - passed (ports, pins, pin order, outline)
     - passed
     - passed, 12 of 12 (base layers, logic, ports, pins, pin order, outline, V7 to Pad)
   * - goals
     - passed
     - passed
     - passed, cells added, removed, moved and resized 0, nets rerouted 5

The own checks on g21-route-1 count the spare cells and check them. The spare
report (``make spare-report``) found 48 clusters of 14 cells, each in its
listed place with every input on its low tie, and the flops of each cluster
on the clock of most of its eight nearest registers. The floorplan check found
the 96 spare flops to be the only scan flops that the scan swap did not make,
and every cluster in its place. The scan shift check shifted through all nine
chains with the spare flops in them, and counted them against the chain file
and the cluster list. ``make hold-paths`` read +29.4 ps of hold at FF in shift
from ``scan_in[0]``. ``make own-checks-bad`` saw all 15 of its bad inputs
fail, among them a missing cluster, a moved cluster, a spare flop on the
wrong clock, a spare flop in the other clock's chain and a hold uncertainty
of 100 ps.

Release 2.2
-----------

The testbench of release 2.2 is the testbench of release 2.1 with
``eco/bench.patch`` applied, written from the specification apart from the
RTL patch. At commit c44df4b it runs on the patched copy in
``build/eco2/src``. From release 3.0 the patch is folded into the tree's
testbench, which is the locked one, and the six faults below are patches of
``rtl/itx_regs.sv`` in the grade's configuration. The patch changes three
expectations of release 2.1: ID reads 0x4954_0308, a CTRL write of all ones
reads back 0x3 and one of all ones but bit 0 reads 0x2 (followed by a write of
0xFFFF_FFFC so that the later checks run in mode 0), and the pipelined
register model keeps CTRL bits 1 and 0. The new cases run in
``test=regs,seed=7``:

* read-back of both CTRL bits and of ID, and DONE_ON_IDLE set before a core
  reset and read as 0 after it, with a burst that must then give one event
  for each block,
* a back-to-back burst, the same burst with a gap and a paced stream, each in
  both modes. Each block end is checked on its own: the output is held until
  the next header is accepted or a drain follows, then IRQ_STATUS is read, the
  rises of ``irq`` are counted with IRQ_ENABLE at 1, and BLOCK_DONE is
  cleared. BLOCKS_OUT is read after each sequence,
* CTRL written from 0 to 1 and from 1 to 0 so that the write lands in each
  core cycle from 5 before to 5 after the last output transfer, once with the
  next block in flight, where the first block's BLOCK_DONE shows which mode
  held at its end, and once with the block draining, where each trial must
  give exactly one event,
* a clear of BLOCK_DONE swept across the event in both modes, and the next
  header swept across a block's end in mode 1, where a header taken in the
  cycle of the last output transfer must leave no event.

65 named cover counters count these cases, and a case never reached fails the
run. The regs run grew from 90,043 to 125,454 core cycles, and the 12 runs
together from 2.6 to 3.5 s of simulation. Coverage stays at 100% of lines
and branches, and the mutants catch 29 of 30 and 18 of 20, the survivors
being those of release 2.1. None of the 50 mutants of the default draw lands
in the new logic, which is why the plan's faults are planted in the RTL
patch (``tests/faults/eco2_*.patch``, written by
``tests/faults/eco2_faults.py``). In run eco2-1 each of the six failed
``test=regs,seed=7`` with its first error as below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - fault
     - first error
   * - select stuck at ``ev_block_done``
     - burst in mode 1: block 0 ended with 4 headers accepted and set
       BLOCK_DONE
   * - idle term a cycle early
     - the same
   * - BLOCKS_OUT counting the selected event
     - burst: BLOCKS_OUT read 1, 4 expected
   * - no read-back of CTRL bit 1
     - CTRL after writing ones read 0x1, 0x3 expected
   * - version left at 2
     - ID read 0x4954_0208
   * - undelayed select
     - CTRL from 1 to 0 while the block drains: no BLOCK_DONE for a block
       that drained

The unpatched testbench of release 2.1 fails on the patched RTL in all 12
runs, and only where release 2.2 changes the answer. Ten runs stop at the ID
read of their start. The regs run has 7 errors: three ID reads and four CTRL
reads that see bit 1 (0x3 and 0x2 where 0x1 and 0x0 were expected, the last
two because bit 1 stays set from a write of 0xFFFF_FFFE). The pipeline run
has 49: one ID read at its start, 47 pipelined ID reads and one CTRL read
of 3 after a random write set bit 1.

Weaknesses of these cases:

* A per-block event and a drain event in adjacent core cycles set
  IRQ_STATUS once and raise ``irq`` once, so a doubled event is seen only
  when its second half comes after the clear.
* In the sweep with the block draining, the landing cycle of each trial is
  derived from the bridge latency that the in-flight sweep measures (12 core
  edges from the anchoring fabric edge), not observed trial by trial.
* The header sweep requires only that no event comes for a header in the
  cycle of the last transfer, and prints the boundary that it observes (0).
* The control words of the bit-depth cases write CTRL with bit 1 low, so no
  case set runs with the mode on.

Lockstep run against release 2.2
--------------------------------

Release 3.0 must keep the function of release 2.2 cycle for cycle at every
port while its registers move behind clock gates. ``make lockstep`` shows this
by simulating the current RTL and the RTL of release 2.2 side by side on every
stimulus of the testbench.

The RTL of release 2.2 is that of commit c44df4b with its ``eco/rtl.patch``
applied. Both releases define the same sixteen modules, so
``tests/lockstep/release_2_2.py`` writes a copy of release 2.2 with every
module name prefixed ``r22_`` into ``tests/lockstep/release_2.2/``. The copy is
committed, because a clone with a shallow history may lack that commit. You
write it again with ``make lockstep-src``. ``make lockstep-src-check`` writes
it under ``build/lockstep/`` and fails when it differs from the committed copy,
or when the commit is missing from the clone.

The testbench instantiates ``chenab_itx``, and in the lockstep run that name
belongs to ``tests/lockstep/chenab_itx_lockstep.sv``. It holds the current top,
copied into ``build/lockstep/`` and renamed ``current_chenab_itx``, and
``r22_chenab_itx``. Both take the testbench's inputs, and the testbench sees
the outputs of the current design, so it checks that design as usual and both
designs get the same drivers. Each output is sampled as it stands at the rising
edge of its clock and compared in four states, so an unknown value in one
design alone is a difference.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - ports
     - clock
     - compared in
   * - ``coef_ready``, ``resid_valid``
     - ``clk_core``
     - every cycle
   * - ``resid_last``, ``resid_data``
     - ``clk_core``
     - every cycle in which ``resid_valid`` of release 2.2 is high
   * - ``scan_out``
     - ``clk_core``
     - every cycle
   * - ``irq``
     - ``clk_fabric``
     - every cycle
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - ``clk_fabric``
     - every cycle
   * - ``ahb_hrdata``
     - ``clk_fabric``
     - the last cycle of the data phase of a read with an OKAY response

A transfer is taken at an edge with ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` high, and its data phase ends at the first later edge with
``ahb_hreadyout`` high. AHB-Lite defines the read data only there, and not
with an ERROR response. The testbench holds ``scan_en`` and ``scan_in`` at 0,
and both releases drive ``scan_out`` low in the RTL, so the comparison of
``scan_out`` shows only that it is still driven low. The chains exist in the
layout alone, where the scan shift simulation of the netlist checks them.

A difference is reported with ``$error``, which gives the time, the port and
both values. The first 20 of each port are printed and the rest are counted.
When the testbench finishes, the top prints the compared cycles of each class
and the differences of each port. It fails the run on any difference, and
when a class compared no cycle. ``tests/lockstep/lockstep_run.py`` runs the 12
runs of ``design.json`` with ``+period_ns=0.833``, ``THREADS`` of them at a
time (``LOCKSTEP_JOBS``). A run passes only when the simulator exits 0 within
``LOCKSTEP_TIMEOUT_S`` (300 s), the testbench ends with BENCH PASS and the top
prints LOCKSTEP PASS.

The current RTL equals release 2.2 today. In run lockstep-1 (``make lockstep
THREADS=4`` at commit 54cb309) all 12 runs passed in 6.0 s of wall time, with
these counts of compared cycles:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - core cycles
     - fabric cycles
     - residual data
     - read data
   * - ``test=workload``
     - 12,588
     - 4,194
     - 3,120
     - 7
   * - ``test=alternating``
     - 28,005
     - 9,331
     - 5,148
     - 8
   * - ``test=sizes``
     - 43,041
     - 14,341
     - 8,295
     - 7
   * - ``test=random,set=random1,seed=1``
     - 21,829
     - 7,273
     - 12,955
     - 7
   * - ``test=random,set=random2,seed=2``
     - 27,166
     - 9,051
     - 6,234
     - 7
   * - ``test=random,set=random3,seed=3``
     - 23,569
     - 7,853
     - 10,619
     - 7
   * - ``test=lfnst,seed=4``
     - 13,152
     - 4,382
     - 5,401
     - 7
   * - ``test=errors,seed=5``
     - 9,930
     - 3,308
     - 7,492
     - 8
   * - ``test=drain``
     - 13,131
     - 4,375
     - 2,193
     - 17
   * - ``test=resets,seed=6``
     - 67,548
     - 22,507
     - 11,029
     - 254
   * - ``test=regs,seed=7``
     - 125,454
     - 41,801
     - 18,886
     - 3,614
   * - ``test=pipeline,seed=8``
     - 126,536
     - 42,161
     - 12,028
     - 1,893

The core cycles are those of the handshake and ``scan_out``, and the fabric
cycles those of ``irq`` and the AHB-Lite response.

``make lockstep-bad`` plants two faults in the copy of the current top. One
passes ``resid_valid`` through one more flop, reset to 0, and the other
inverts bit 0 of ``resid_data`` while ``resid_valid`` is high. For each fault
every one of the 12 runs must end with LOCKSTEP FAIL and its first difference
on that port. A time-out, a crash, or a testbench failure without a lockstep
difference fails the target. In run lockstep-bad-1 (same commit, 7.2 s) both
faults were caught in 12 of 12 runs, first at the first output beat of each
run (301.130 ns in ``test=workload``). Two probes, not kept in the tree, showed
the checks failing. With the ``resid_data`` comparison taken out of the top,
the data fault was missed in all 12 runs, although the testbench failed each
of them. With ``LOCKSTEP_TIMEOUT_S=1``, 10 of the 12 runs of ``make lockstep``
failed on time. ``make lockstep-src-check`` failed on a committed copy with the
ID of release 2.1 in ``itx_regs.sv``, and in a clone of depth 1 it failed on
the missing commit while ``make lockstep`` passed there.

Limits of the lockstep run:

* Only the testbench's stimuli are compared, and the testbench reacts to the
  outputs of the current design. After a first difference the two designs may
  see a stimulus that release 2.2 alone would not have received, so only the
  first difference of a run is meaningful.
* Outputs are compared at the rising edges of their clocks. The RTL
  simulation has no delays, so a glitch of a gated clock between edges is not
  seen here.
* Data held while its valid is low, and ``ahb_hrdata`` outside the last cycle
  of an OKAY read, are not compared, as the interface leaves them free.
* The run uses the simulator's four-state mode. The lockstep top has not been
  built with Verilator, which sign-off uses for the testbench.
* The faults are planted by exact edits of the top (the connections
  ``.resid_valid(resid_valid)`` and ``.resid_data(resid_data)`` and the line
  that closes the port list). If the top of release 3.0 changes these lines,
  ``make lockstep-bad`` fails with the edit that no longer matches, and the
  faults must be placed again.
* ``make lockstep`` is not part of ``make test``.

Sign-off of release 3.0
-----------------------

The release run release-3.0 (``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of commit 5ec9fbb) ran the bench, coverage and mutant checks on
the gated RTL and the gate-level runs on its routed netlist, and all passed:
bench 16 of 16 items (the 12 runs, the design's instance, both clocks and the
reset), coverage 3 of 3 with 100% of 2,082 lines and 1,608 branches, mutants
28 of 30 and 19 of 20 in control, gatesim 24 of 24, equiv 6 of 6 and rtl 7
of 7. Its faults check caught all 18 faults: the nine of the design review,
the six of release 2.2 and the three of the clock gates
(``gate_entry_late`` in ``test=workload``, ``p2_gate_reset_missing`` in
``test=resets,seed=6`` and ``gate_scan_closed`` in ``make scan-shift``). The
two surviving mutants were an inverted clock at one output-buffer gate and
``!data_write`` stuck at 1 in the input buffer's padding write. The first
gated layout's run g30-1 (commit aeb61b2) had passed the same function
checks, and its faults check had not finished when it was stopped.

Known weaknesses
----------------

These rules are tested only in part:

* The meetings at the register unit are lined up from the ports, where the
  core cycle of an access cannot be seen, so the testbench itself checks only
  the outcomes that the port times bracket. The assertions check the meeting,
  and they are in the RTL only, so the gate-level runs of ``test=pipeline``
  check the brackets alone.
* The pipelined master and the second slave are models written for the
  testbench, so a misreading of AHB-Lite that they share with the slave would
  pass. A withdrawn transfer is always replaced with IDLE, never with a
  transfer to another slave.
* The scan ports are not driven by the testbench. A shift simulation of the
  final netlist covers the chains (``make scan-shift``).
* The spare report and the floorplan check compare the layout with the
  cluster list that the spare stage writes, so a cluster listed where it was
  wrongly placed would pass. From release 3.0 the spare report measures the
  distance to a cluster along x plus y and fails above 15 um (14.17 um at
  most in run g30-spares-2, 17.39 um on the layout of g21-route-1).
  A clock vote of four against four goes to ``clk_core``, the clock name that
  sorts first, because the spare stage breaks a tie so. The nearest register
  plays no part in it. Global placement votes again on its placed registers
  and moves a cluster with fewer than seven of eight on one clock to where all
  eight agree, but detailed placement, the clock tree and timing repair still
  move registers after that vote, and only the spare report on the routed
  layout checks the result.
* The ECO drill changed connections near one cluster only, and a plain route
  of its five nets would not have moved any other net, so it does not show
  the held wiring at work where the router would move neighbours.
* Core resets shorter than the minimum of 16 core cycles are not run. In the
  directed bridge sweep described under "Coverage and mutants", core resets
  of one or two cycles made the register handshake stop, which lies outside
  the interface's rules and was not looked into further.
* The gated registers of the register unit leave reset a cycle after
  ``rst_core_n``. That is exact only while nothing can load them in the
  first core cycle after a core reset. ``assert_quiet_after_reset`` checks
  this in the twelve runs, and no proof covers other stimuli. ``test=resets``
  starts an access in the first fabric cycle after each reset, but an access
  reaches the register unit only after the core reset status and the request
  have crossed the clocks, so no run makes an access in that core cycle.

Sign-off's rtl check leaves part of its compare points to random cycles, 803
of 20,431 in run g12-1 and 797 of 20,499 in run g21-2. The cover counts and the stepped sweeps given above
were made at 0.943 ns.

The case in ``test=drain`` in which a block must leave while the next header
is accepted and none of its data has come has not been run against a design
that holds the block back, so it has not been seen to fail. Its variant with
the first beat of a vector buffered fails on the L3 fault below.

Design-review faults
--------------------

The high findings of the design review that the testbench must catch, and
L4, are kept as patches in ``tests/faults/`` that put each fault back into
the RTL. The sign-off faults check applies each patch to a copy of the
project and needs the listed run to fail. You apply one by hand with
``patch -p1`` from the top of the repository. In the faults check run after
the patches were added, all nine were caught as the table shows, and every
run passed without them. The whole sign-off run signoff-5 repeated that,
9 of 9, and so did run g12-1 of the grade. The patches apply to the grade
unchanged, because the modules they touch (``itx_sequencer``,
``itx_type_resolver``, ``itx_reg_bridge`` and ``itx_ahb_slave``) are those
of release 1.0. R1 and L3 are caught only by the watchdog after 100,000 core
cycles. The medium findings R3, R4, R7 and R8 are not planted, and neither
are the grade's findings G1 to G5.

.. list-table::
   :header-rows: 1
   :widths: 10 32 20 38

   * - finding
     - patch
     - run
     - how the run fails
   * - R1
     - ``r1_pass1_always_preferred.patch``
     - ``test=drain``
     - The 64x64 block before the first drain point never leaves, and the
       watchdog stops the run. Every other run hangs the same way.
   * - R2
     - ``r2_early_pass2_release.patch``
     - ``test=drain``
     - The bank wrapper assertion fails, a half being read and written in
       one cycle. All runs but ``test=workload`` fail.
   * - R5
     - ``r5_request_data_reset.patch``
     - ``test=resets``
     - IRQ_ENABLE reads 0, which it never held, after a fabric reset met a
       write of 0x3 in the fabric reset sweep.
   * - R5
     - ``r5_response_reset.patch``
     - ``test=resets``
     - A read of CTRL returns 0 with OKAY in the core reset sweep, although
       the core reset fell after the core had answered it.
   * - R6
     - ``r6_response_tracker_reset.patch``
     - ``test=resets``
     - The read that is open when ``rst_fabric_n`` falls gets OKAY.
   * - L1
     - ``l1_no_narrow_groups.patch``
     - ``test=lfnst``
     - The transpose write assertion that a half never takes two words in
       one cycle fails. The random runs fail too, with the assertion or with
       wrong residuals.
   * - L2
     - ``l2_request_unarmed.patch``
     - ``test=resets``
     - CTRL reads 1 where only 0 is possible, because after a core reset
       the core performs a request it has not seen low.
   * - L3
     - ``l3_pass1_beat_by_beat.patch``
     - ``test=drain``
     - The 16x16 block before the last drain point never leaves while the
       next 8x8 block holds one beat, and the watchdog stops the run.
   * - L4
     - ``l4_header_before_end.patch``
     - ``test=errors``
     - The header of the block with the late surplus beat lacks ERR_LONG.
   * - P2
     - ``p2_gate_reset_missing.patch``
     - ``test=resets``
     - BLOCKS_IN reads 0x1A where 0x06 is expected after the short set that
       follows the core reset in mid-traffic, because the counter kept its
       count through the reset. ``test=pipeline`` fails too.

R5 on the request side is planted as the write data alone cleared by the
fabric reset. Clearing the write flag or the index as well turns the request
into a read of ID, which changes nothing that the ports show. R9 is not
planted, because its fault lies in the floorplan and only a new synthesis
and placement in the copy would show it to the floorplan check.

Clock-gating faults
-------------------

Run gating-faults (``signoff run signoff/chenab_itx_g12.toml --only
faults -j 4``, commit 60e0139, 4,346 s) caught all 17 faults of the
configuration, the nine of the design review, the six of release 2.2 and the
two below, and the testbench passed without them.

Two hazards of the register clock gates of release 3.0 are planted as
patches of the input buffer in ``tests/faults/``, in the same way as the
design-review faults. The testbench holds ``scan_en`` low, so a gate that
never sees it changes nothing that a testbench run can show. That fault is
therefore judged by the scan shift simulation instead. Its entry in the
configuration synthesizes and places the patched RTL in the copy
(``make place THREADS=1``) and needs ``make scan-shift`` to print
``FAIL scan shift``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - patch
     - check
     - how it fails
   * - ``gate_entry_late.patch``
     - ``test=workload``
     - Each entry's gate takes its write condition through a flop, so the
       entry loads the write word of the cycle after its write. In run
       gating-faults the workload failed at its first output block:
       ``expected last=0 data=fffe00000003fffa, got last=0
       data=00030003fffcfff5``.
   * - ``gate_scan_closed.patch``
     - ``make scan-shift``
     - The 24 entry gates are tied closed in shift, so an entry holds while
       the chains shift. In run
       gating-faults the build placed the patched RTL and the shift failed:
       ``spare flops not seen holding their bits: chain 0: (0, 19) of 19``.

Before the patch was written, the same fault was tried by hand on the placed
netlist of run g30-gating-place-1, with the SE pin of one entry gate tied
low, and the shift failed on the spare flops of three chains that hold their
bits::

    FAIL scan shift: the simulator exited with 1, see build/own/trial/scan/sim.log
    FAIL scan shift: spare flops not seen holding their bits: chain 0: (0, 10) of 10, chain 1: (3, 14) of 14, chain 5: (9, 12) of 12

A gate whose enable follows a port, which review finding P2 of release 3.0
rules out, is not planted as a fault.
