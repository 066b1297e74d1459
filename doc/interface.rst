Chenab-ITX interface
====================

``chenab_itx`` is seen from outside through two valid/ready streams on the
core clock, an AHB-Lite register slave on the fabric clock, an interrupt and
the scan ports. This document gives everything a user or a testbench can
observe at those ports. The arithmetic is the inverse transform of ITU-T H.266,
clause 8.7.4 (transformation process for scaled transform coefficients), and
is described in the specification.

This document describes the function of release 2.2 of the 1.2 GHz grade
``chenab_itx_g12``. The grade has the ports and pins of release 1.1 and runs
its core clock at 833 ps, against 943 ps in releases 1.0 and 1.1. Release 2.2
adds one mode bit, DONE_ON_IDLE in CTRL, which raises the BLOCK_DONE
interrupt once the block has drained instead of once for each block, and
reads version 3 in ID. Releases 1.1, 2.0 and 2.1 have the function of release
2.2 without that bit. Release 1.0 has another ID value and no ERR_BLOCK
register, and is otherwise the same as release 1.1. The text notes each place
where an earlier release differs.

Ports
-----

Every input is sampled on the rising edge of its clock. Every core-clock
output and the interrupt are driven straight from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 14 44

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 
     - southwest corner
     - core clock, 833 ps in the grade, 943 ps in releases 1.0 and 1.1
   * - ``rst_core_n``
     - in
     - ``clk_core``
     - west, south end
     - synchronous core reset, active low
   * - ``coef_valid``
     - in
     - ``clk_core``
     - west
     - a coefficient beat is offered
   * - ``coef_first``
     - in
     - ``clk_core``
     - west
     - the beat is a block header
   * - ``coef_last``
     - in
     - ``clk_core``
     - west
     - the beat is the last data beat of the block
   * - ``coef_data[63:0]``
     - in
     - ``clk_core``
     - west
     - header or four coefficients
   * - ``coef_ready``
     - out
     - ``clk_core``
     - west
     - the block accepts the beat
   * - ``resid_valid``
     - out
     - ``clk_core``
     - east
     - a residual beat is offered
   * - ``resid_last``
     - out
     - ``clk_core``
     - east
     - the beat is the last of an output block
   * - ``resid_data[63:0]``
     - out
     - ``clk_core``
     - east
     - output header or four residuals
   * - ``resid_ready``
     - in
     - ``clk_core``
     - east
     - downstream accepts the beat
   * - ``clk_fabric``
     - in
     - 
     - south
     - fabric clock, 2.5 ns, asynchronous to ``clk_core``
   * - ``rst_fabric_n``
     - in
     - ``clk_fabric``
     - south
     - synchronous fabric reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``clk_fabric``
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - ``clk_fabric``
     - south
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - ``clk_fabric``
     - south
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - both
     - north
     - scan shift enable
   * - ``scan_in[8:0]``
     - in
     - both
     - north
     - scan chain inputs, chains 0 to 7 on ``clk_core``, chain 8 on ``clk_fabric``
   * - ``scan_out[8:0]``
     - out
     - both
     - north
     - scan chain outputs

A beat is transferred on a rising edge of ``clk_core`` at which both ``valid``
and ``ready`` of its stream are high. Where this document counts core cycles,
a beat, a header included, is transferred or accepted in the cycle that starts
at the clock edge that transfers it. The source may drop ``coef_valid``, or
change its beat, before the beat is transferred. Once ``resid_valid`` is high,
it stays high, with ``resid_data`` and ``resid_last`` unchanged, until the
beat is transferred or a core reset. ``coef_ready`` and ``resid_valid`` are
low in every cycle that starts at a core clock edge that samples
``rst_core_n`` low. ``coef_ready`` can rise at the first edge that samples it
high, so the first beat can be transferred at the next edge. A beat
transferred at the first edge that samples ``rst_core_n`` low is lost with its
block. In the RTL, ``scan_out`` is driven low and ``scan_in`` is unread. The
chains are stitched in the layout, where each ``scan_out`` is gated by
``scan_en``, so it reads 0 while ``scan_en`` is low. ``scan_en`` must be low
in functional operation.

Coefficient stream
------------------

An input block is one header beat, marked by ``coef_first``, followed by data
beats. The data beats cover only the nonzero region of nonZeroW columns by
nonZeroH rows. They are sent in column order. Each beat holds four vertically
adjacent coefficients of one column:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[15:0]``
     - coefficient of row 4r, signed
   * - ``[31:16]``
     - row 4r + 1
   * - ``[47:32]``
     - row 4r + 2
   * - ``[63:48]``
     - row 4r + 3

Beat b of the block (counting from 0 after the header) holds column
x = b / (nonZeroH / 4) and row group r = b mod (nonZeroH / 4). A block
therefore has nonZeroW x nonZeroH / 4 data beats, and ``coef_last`` marks the
last of them.

Header beat
~~~~~~~~~~~

Field names follow the syntax elements and variables of ITU-T H.266. Bits not
listed are reserved and ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - legal values
   * - ``[2:0]``
     - ``LOG2_W``, log2 of nTbW
     - 2 to 6
   * - ``[6:4]``
     - ``LOG2_H``, log2 of nTbH
     - 2 to 6
   * - ``[9:8]``
     - ``CIDX``, colour component
     - 0 luma, 1 Cb, 2 Cr
   * - ``[11:10]``
     - ``TREE_TYPE``
     - 0 SINGLE_TREE, 1 DUAL_TREE_LUMA, 2 DUAL_TREE_CHROMA
   * - ``[12]``
     - ``INTRA``, CuPredMode is MODE_INTRA
     - 0, 1
   * - ``[13]``
     - ``MIP``, intra_mip_flag
     - 0, 1
   * - ``[15:14]``
     - ``ISP``, IntraSubPartitionsSplitType
     - 0 ISP_NO_SPLIT, 1 ISP_HOR_SPLIT, 2 ISP_VER_SPLIT
   * - ``[16]``
     - ``SBT``, cu_sbt_flag
     - 0, 1
   * - ``[17]``
     - ``SBT_HOR``, cu_sbt_horizontal_flag
     - 0, 1
   * - ``[18]``
     - ``SBT_POS``, cu_sbt_pos_flag
     - 0, 1
   * - ``[21:20]``
     - ``LFNST_IDX``, lfnst_idx
     - 0 to 2
   * - ``[26:24]``
     - ``MTS_IDX``, mts_idx
     - 0 to 4
   * - ``[28]``
     - ``MTS_EN``, sps_mts_enabled_flag
     - 0, 1
   * - ``[29]``
     - ``MTS_INTRA_EN``, sps_explicit_mts_intra_enabled_flag
     - 0, 1
   * - ``[30]``
     - ``MTS_INTER_EN``, sps_explicit_mts_inter_enabled_flag
     - 0, 1
   * - ``[63:48]``
     - ``TAG``, returned in the output header
     - any

``MTS_INTER_EN`` is carried for completeness. The transform-type derivation of
clause 8.7.4.1 does not read it, and neither does the block.

Header substitutes
~~~~~~~~~~~~~~~~~~

A header that the standard cannot produce is processed with the substitute
below. Each substitute sets ``ERR_HEADER`` in the output header and in
IRQ_STATUS.

.. list-table::
   :header-rows: 1

   * - header
     - processed as
   * - ``LOG2_W`` or ``LOG2_H`` of 7
     - 6 (64 samples)
   * - ``LOG2_W`` or ``LOG2_H`` of 0 or 1
     - 2 (4 samples)
   * - ``CIDX`` of 3
     - 2
   * - ``TREE_TYPE`` of 3
     - 0
   * - ``ISP`` of 3
     - 0
   * - ``LFNST_IDX`` of 3
     - 0
   * - ``MTS_IDX`` of 5 to 7
     - 0
   * - trTypeHor or trTypeVer of DST-7 or DCT-8 on a 64-sample direction
     - DCT-2 in that direction

The substitutes are applied in the order of the table: sizes and field codes
first, then the type derivation, then the 64-sample rule. The nonzero region
and the expected beat count follow the processed types, so a 64x8 block with
``MTS_IDX`` 1 is processed as DCT-2 across and expects 32 x 8 coefficients. All
other combinations are processed as given, without an error.

Block framing
~~~~~~~~~~~~~

A block starts at a beat with ``coef_first`` and ends at its first beat with
``coef_last`` or at the next beat with ``coef_first``, whichever comes first.
The beat with the next ``coef_first`` is that block's header. A header beat
that also carries ``coef_last`` ends its block at once, with every data beat
missing.

* Missing data beats (the block ends before its expected count) are taken as
  zero and set ``ERR_SHORT``.
* Data beats past the expected count, up to and including the one with
  ``coef_last``, are dropped and set ``ERR_LONG``.
* Data beats outside any block (after ``coef_last`` and before the next
  ``coef_first``, or before the first header after reset) are dropped. They
  set ``ERR_LONG`` in IRQ_STATUS only, because no output block belongs to
  them.

A block that has all its data beats and is ended by the next ``coef_first``
instead of ``coef_last`` has no error.

The output header of a block is sent only after the block has ended, so its
error flags never depend on input timing. Note that a block that never ends
(no ``coef_last`` and no further header) is never output.

Each input block gives exactly one output block.

Residual stream
---------------

An output block is one header beat followed by nTbW x nTbH / 4 residual beats
in row order, with ``resid_last`` on the last beat. Output blocks leave in the
order of their input blocks. The first beat after reset and the first beat
after each ``resid_last`` is a header.

Residual beat m of a block holds row y = m / (nTbW / 4) and columns
x = 4c to 4c + 3 with c = m mod (nTbW / 4):

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[15:0]``
     - residual of column 4c, signed
   * - ``[31:16]``
     - column 4c + 1
   * - ``[47:32]``
     - column 4c + 2
   * - ``[63:48]``
     - column 4c + 3

Output header
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - ``TAG`` of the input header
   * - ``[18:16]``
     - log2 of nTbW as processed
   * - ``[22:20]``
     - log2 of nTbH as processed
   * - ``[25:24]``
     - trTypeHor as processed: 0 DCT-2, 1 DST-7, 2 DCT-8
   * - ``[27:26]``
     - trTypeVer as processed
   * - ``[28]``
     - ApplyLfnstFlag
   * - ``[29]``
     - bit depth of the block: 0 for 8 bits, 1 for 10 bits
   * - ``[32]``
     - ``ERROR``, the OR of bits 33 to 35
   * - ``[33]``
     - ``ERR_HEADER``
   * - ``[34]``
     - ``ERR_SHORT``
   * - ``[35]``
     - ``ERR_LONG``

All other bits are zero.

Register map
------------

The registers are 32 bits wide and live in the core clock domain. Each AHB
transfer is carried to them over a request and acknowledge handshake, so every
access inserts wait states (``ahb_hreadyout`` low), at most 10 fabric cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 18 38

   * - offset
     - name
     - access
     - reset value
     - content
   * - 0x000
     - ID
     - RO
     - 0x4954_0308
     - ``[31:16]`` block code 0x4954, ``[15:8]`` version 3, ``[7:0]`` LANES.
       Releases 1.1, 2.0 and 2.1 read 0x4954_0208 (version 2). Release 1.0
       reads 0x4954_0108 (version 1) and has no ERR_BLOCK, so an access to
       0x024 gets ERROR there.
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0000
     - ``[0]`` BIT_DEPTH: 0 for 8 bits, 1 for 10 bits. ``[1]`` DONE_ON_IDLE:
       0 raises the BLOCK_DONE event for each output block, 1 raises it when
       the block drains. Bit 1 reads back as written. Releases before 2.2
       read it as 0 and ignore a write to it.
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - ``[0]`` BUSY, a block is accepted and not yet output. ``[1]`` OPEN,
       a block has started and not yet ended
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - ``[3:0]``, one enable for each IRQ_STATUS bit
   * - 0x010
     - IRQ_STATUS
     - W1C
     - 0x0000_0000
     - ``[0]`` BLOCK_DONE, ``[1]`` ERR_HEADER, ``[2]`` ERR_SHORT,
       ``[3]`` ERR_LONG
   * - 0x014
     - BLOCKS_IN
     - RO, write clears
     - 0x0000_0000
     - headers accepted
   * - 0x018
     - BLOCKS_OUT
     - RO, write clears
     - 0x0000_0000
     - output blocks completed (``resid_last`` transferred)
   * - 0x01C
     - ARRAY_BUSY_CYCLES
     - RO, write clears
     - 0x0000_0000
     - cycles in which the kernel array issued an operation
   * - 0x020
     - ARRAY_STALL_CYCLES
     - RO, write clears
     - 0x0000_0000
     - array stall cycles, as defined in the specification
   * - 0x024
     - ERR_BLOCK
     - RO, write clears
     - 0x0000_0000
     - first error since the core reset or the last write, fields below

Unused bits read as zero and ignore writes. The counters are 32 bits and wrap.
IRQ_STATUS bits are sticky. BLOCK_DONE sets when ``resid_last`` is
transferred, or with DONE_ON_IDLE at 1 when the block drains, as described
below. ERR_HEADER sets when a header with a substitute is accepted, ERR_SHORT
and ERR_LONG when the block that has them ends (or, for ERR_LONG, when a beat
outside any block is dropped). ``irq`` is high while any bit is set in both
IRQ_STATUS and IRQ_ENABLE. It follows the register through a synchronizer, so
it rises and falls one core cycle plus 1 to 3 fabric cycles after the register
changes. At a core reset ``irq`` falls 1 to 3 fabric cycles after the first
core clock edge that samples ``rst_core_n`` low. ``irq`` is low while
``rst_fabric_n`` is low and for up to three fabric cycles after it rises,
until the synchronizer has refilled.

BLOCK_DONE on drain
~~~~~~~~~~~~~~~~~~~

With DONE_ON_IDLE at 1 the block raises BLOCK_DONE when it has drained, that
is when no accepted block is left to output, instead of once for each output
block. The times below count core cycles from cycle 0, the cycle in which an
output block is done. That is the cycle in which its ``resid_last`` is
transferred. BLOCKS_OUT counts the block in cycle 0 and reads the new count
from cycle +1. An event raised in a cycle sets its IRQ_STATUS bit at the end
of that cycle, so the bit reads 1 from the next cycle.

STATUS.BUSY is high while the count of blocks accepted and not yet done is
above zero. A header accepted in a cycle is counted from the next cycle, and
a block done in cycle 0 leaves the count from cycle +1. BUSY therefore falls
at the end of cycle 0 when the block done there is the only block counted and
no header is accepted in cycle 0. A block whose header is accepted keeps BUSY
high until it is done, also while its data beats are still to come.

.. list-table::
   :header-rows: 1
   :widths: 22 38 16 24

   * - DONE_ON_IDLE in cycle 0
     - BLOCK_DONE event
     - raised in cycle
     - BLOCK_DONE reads 1 from cycle
   * - 0
     - for each block done
     - 0
     - +1
   * - 1
     - for a block done in cycle 0 after which BUSY falls, none for a block
       after which BUSY stays high
     - +1, the core cycle after BUSY falls
     - +2

With DONE_ON_IDLE at 1 one event is therefore raised each time BUSY falls
outside a core reset, and BLOCKS_OUT gives the number of blocks done. ``irq`` rises one core cycle
later than it would for the same block with the bit at 0. BLOCKS_OUT, the
error bits of IRQ_STATUS and ERR_BLOCK take their events in the same cycles
in both modes.

The event of a block is decided by the value that DONE_ON_IDLE holds in
cycle 0. A CTRL write that the register unit performs in a cycle changes the
bit from the next cycle on, so the last CTRL write performed in cycle -1 or
earlier decides. A write in any cycle around the block's end neither loses
the event nor raises a second one. The cases are given under "Where requests
meet".

ERR_BLOCK
~~~~~~~~~

ERR_BLOCK records the first error after the core reset or after the last
write to ERR_BLOCK, together with the number and size of the block it belongs
to. Bits 1 to 3 have the positions they have in IRQ_STATUS.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - content
   * - ``[0]``
     - VALID
     - an error has been captured
   * - ``[1]``
     - ERR_HEADER
     - ERR_HEADER was raised in the captured cycle
   * - ``[2]``
     - ERR_SHORT
     - ERR_SHORT was raised in the captured cycle
   * - ``[3]``
     - ERR_LONG
     - ERR_LONG was raised in the captured cycle
   * - ``[6:4]``
     - LOG2_W
     - header bits ``[2:0]`` of the block, as received
   * - ``[10:8]``
     - LOG2_H
     - header bits ``[6:4]`` of the block, as received
   * - ``[31:16]``
     - BLOCK
     - low 16 bits of the number of the block in the BLOCKS_IN count

ERR_BLOCK captures in the first core cycle in which an ERR_HEADER, ERR_SHORT
or ERR_LONG event of a block is raised. This is the cycle in which the event
also sets its bit in IRQ_STATUS. VALID is set, bits 1 to 3 show each of the
three events raised in that cycle, and the other fields describe one block.
LOG2_W and LOG2_H are taken before any substitute, so a header with
``LOG2_W`` of 7 reads 7 there. BLOCK numbers the blocks as BLOCKS_IN counts
their headers, so the first block after the core reset is block 1 unless
BLOCKS_IN has been written. A header accepted in a cycle is counted by
BLOCKS_IN only from the next cycle.

* An ERR_SHORT or ERR_LONG belongs to the block that ends. BLOCK is the value
  that BLOCKS_IN holds in that cycle, which counts the header of the ending
  block, and LOG2_W and LOG2_H come from that header.
* An ERR_HEADER belongs to the header accepted in that cycle. BLOCK is the
  value that BLOCKS_IN holds in that cycle plus 1, and LOG2_W and LOG2_H come
  from this header.

The block that is captured when errors of two blocks are raised in one cycle
is given under "Where requests meet". After the capture, ERR_BLOCK keeps its
value through later errors until you write it. Any write, whatever its data,
clears every field to 0, and the next error is captured again.

A data beat outside any block sets ERR_LONG in IRQ_STATUS only. It never
changes ERR_BLOCK, because no block belongs to it.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

A transfer starts when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high at a rising edge of ``clk_fabric``. IDLE and BUSY transfers get a
zero-wait OKAY response, except in the cycles after a fabric reset in which
``ahb_hreadyout`` is held low. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so a
burst is a sequence of single transfers.

The slave gives the two-cycle ERROR response (``ahb_hresp`` high with
``ahb_hreadyout`` low for one cycle, then high for one cycle) to:

* an access whose ``ahb_hsize`` is not 2 (word) or whose ``ahb_haddr[1:0]`` is
  not zero,
* an offset above 0x024 (above 0x020 in release 1.0),
* every transfer while the core is in reset, as described below,
* every transfer whose address phase is sampled while ``rst_fabric_n`` is low,
  and a transfer whose data phase is open when ``rst_fabric_n`` falls.

The slave takes the address phase of the next transfer in the cycle in which
``ahb_hreadyout`` rises, so a master can place it on the bus during the data
phase of the transfer before it, as AHB-Lite masters do. The write data is
taken in the data phase. Transfers reach the registers in bus order, and each
one is performed in the core before the next one is started, so back-to-back
transfers have the same effect as the same transfers with IDLE cycles between
them. Each one waits for the handshake of the one before to finish, so it can
take more wait states than a lone transfer, within the limit given above.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bus sequence
     - outcome
   * - a write followed at once by a read of the same register
     - The read returns the register after the write, for IRQ_STATUS the bits
       that the write left set.
   * - an ERROR response, with the next transfer left on the bus
     - The next transfer is taken at the end of the second ERROR cycle and
       performed as usual.
   * - an ERROR response, with the next transfer replaced by IDLE in the first
       or the second ERROR cycle
     - The replaced transfer is never started and has no effect.
   * - ``ahb_hready`` low while another slave holds its data phase
     - No transfer starts. A transfer offered to this slave waits in its
       address phase until ``ahb_hready`` is high. ``ahb_hreadyout`` stays
       high, apart from the cycles after a fabric reset.

The ERROR rules above and the reset outcomes under "Where requests meet" apply
to each transfer of a pipelined sequence on its own.

A write that gets ERROR for its size, alignment or offset, or during a core
reset, changes no register. A write whose transfer is cut off by a fabric
reset may still complete in the core, as described under "Where requests
meet". A write to a read-only
register with no clear action (ID, STATUS) completes with OKAY and changes
nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - CTRL write and a header accepted in the same core cycle
     - The header takes the old BIT_DEPTH. A block's bit depth is fixed when
       its header is accepted, so a CTRL write never changes a block already
       accepted.
   * - IRQ_STATUS write of 1 and a new event of the same bit in the same core
       cycle
     - The bit stays set. The new event wins.
   * - IRQ_STATUS write of 1 to BLOCK_DONE around a block's end, with
       DONE_ON_IDLE at 1 and BUSY falling at the end of cycle 0
     - A write in cycle +1 meets the event, and BLOCK_DONE stays set. A
       write in cycle 0 clears the bit, and the event sets it again in cycle
       +1, so it reads 1 from cycle +2.
   * - CTRL write that changes DONE_ON_IDLE in a cycle from -1 to +2 around
       a block's end
     - One BLOCK_DONE event for the block, in the mode that DONE_ON_IDLE
       holds in cycle 0, as the table below gives.
   * - Header accepted in cycle 0, with DONE_ON_IDLE at 1
     - The header is counted from cycle +1, so BUSY stays high and the block
       done in cycle 0 raises no event. A header accepted in cycle +1 comes
       after BUSY has fallen. The event is then raised in cycle +1, and BUSY
       reads 1 again from cycle +2.
   * - Counter write and a count in the same core cycle
     - The counter reads 0 afterwards. The write wins and that event is not
       counted.
   * - Counter read while counting
     - The value is taken in one core cycle, with all 32 bits from the same
       cycle. It is not defined which cycle within the wait states of the
       transfer.
   * - ERR_BLOCK write and a new error in the same core cycle
     - The new error is captured and VALID reads 1. The error wins over the
       clear, as a new event does in IRQ_STATUS.
   * - A new error while VALID is set, with no ERR_BLOCK write in that cycle
     - ERR_BLOCK is unchanged. The error still sets its bit in IRQ_STATUS.
   * - A header with a substitute that ends a block with ERR_SHORT or
       ERR_LONG
     - Both errors are captured from that cycle. BLOCK, LOG2_W and LOG2_H are
       those of the ending block, with BLOCK the value that BLOCKS_IN holds in
       that cycle. ERR_HEADER belongs to the header's own block, whose number
       is BLOCK + 1.
   * - A header with ``coef_last`` while no block is open
     - The header's own block ends at once with ERR_SHORT, together with
       ERR_HEADER if the header has a substitute. Both belong to this block,
       so BLOCK is the value that BLOCKS_IN holds in that cycle plus 1, and
       LOG2_W and LOG2_H come from this header.
   * - A header with ``coef_last`` while a block is open
     - The open block ends in the header's cycle, and errors in that cycle
       are captured as for any header that ends a block. The header's own
       block ends one cycle later with ERR_SHORT. That error belongs to the
       header's block, with BLOCK the value that BLOCKS_IN holds in the later
       cycle (which counts the header) and LOG2_W and LOG2_H from the header.
       It is captured only if VALID is still 0 or ERR_BLOCK is written in
       that cycle. VALID is still 0 there if it was 0 before the header, the
       open block had every data beat and the header had no substitute.
       ``coef_ready`` is low at the clock edge after every header transfer,
       so no other beat is accepted in the cycle of this later ERR_SHORT.
   * - A data beat outside any block
     - ERR_LONG sets in IRQ_STATUS. ERR_BLOCK is not changed, even while
       VALID is 0. An ERR_BLOCK write in the same cycle clears it as usual.
   * - BLOCKS_IN write while a block is open
     - An end error of that block takes BLOCK from the value that BLOCKS_IN
       holds in the cycle of the end, so the count starts again at the write.
       BLOCK reads 0 if no header was accepted between the write and the end.
       A write in the cycle of the end is too late to change BLOCK.
   * - BLOCKS_IN write and a header in the same core cycle
     - The header is not counted, as for any counter write. An ERR_HEADER
       captured in that cycle still takes the count before the write plus 1,
       and an end error captured in that cycle takes the count before the
       write.
   * - ``rst_core_n`` low while VALID is set
     - ERR_BLOCK reads 0x0000_0000 after the reset, like every register. A
       fabric reset alone leaves ERR_BLOCK unchanged.
   * - ``rst_core_n`` low with DONE_ON_IDLE at 1 or blocks in flight
     - DONE_ON_IDLE reads 0 after the reset. The blocks lost in the reset
       raise no BLOCK_DONE event after it, and the next event is that of the
       first block done after the reset. A
       fabric reset alone leaves DONE_ON_IDLE unchanged.
   * - AHB transfer and ``rst_core_n`` low
     - The transfer gets ERROR once the fabric side has seen the core reset.
       Within a window from one core cycle before to one core cycle plus three
       fabric cycles after each edge of ``rst_core_n``, either outcome is
       allowed: ERROR with no
       effect, or OKAY with the normal effect on the register (a read returns
       a value the register held in that window). Outside the window, a
       transfer during core reset gets ERROR, and any other gets OKAY.
   * - A transfer waiting on the bridge when the core reset is seen
     - It gets ERROR, and its request is withdrawn. The core never performs a
       withdrawn request after its reset.
   * - AHB transfer and ``rst_fabric_n``
     - ERROR, as listed above. After ``rst_fabric_n`` rises,
       ``ahb_hreadyout`` stays low for up to four fabric cycles while the
       core reset status synchronizer refills. A fabric reset alone leaves the
       core processing blocks and the registers unchanged, except that a
       request pending in the bridge may complete in the core.

The table below gives the BLOCK_DONE event of a block done in cycle 0 after
which BUSY falls, for a CTRL write that changes DONE_ON_IDLE and that the
register unit performs in each cycle from -1 to +2. A per-block event, that
of DONE_ON_IDLE at 0, is raised in cycle 0, and a drain event in cycle +1.
For a block after which BUSY stays high, each drain event of the table is
replaced by no event. Two blocks
are done at least five core cycles apart, because the smallest output block
has five beats, so no other block is done in these cycles.

.. list-table:: DONE_ON_IDLE written around a block's end
   :header-rows: 1
   :widths: 24 38 38

   * - write performed in cycle
     - DONE_ON_IDLE written from 0 to 1
     - DONE_ON_IDLE written from 1 to 0
   * - -1
     - drain event in cycle +1
     - per-block event in cycle 0
   * - 0
     - per-block event in cycle 0, no drain event
     - no per-block event, drain event in cycle +1
   * - +1
     - per-block event in cycle 0
     - drain event in cycle +1
   * - +2
     - per-block event in cycle 0
     - drain event in cycle +1

Every entry of the table is one event. Note the two writes in cycle 0. After
a write from 0 to 1 there, an IRQ_STATUS write of 1 to BLOCK_DONE performed
in cycle +1 clears the bit, and no drain event sets it again. After a write
from 1 to 0 there, BLOCK_DONE reads 1 from cycle +2. BLOCKS_OUT counts the
block in cycle 0 in all cases.

Resets
------

Both resets are synchronous and active low, and both clocks must run while a
reset is low. Each reset must stay low for at least its minimum length.
Outside reset either clock may stop and start again, and the block goes on
where it stopped. Stop ``clk_core`` only while no AHB-Lite transfer to the
block is in its data phase, and start none until it runs again.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles, which are 13.3 ns (5.3 ``clk_fabric`` cycles)
       at 833 ps and 15.1 ns (6.0) at 943 ps
     - every block in flight, the input and output buffers, all registers
       (reset values as above)
   * - ``rst_fabric_n``
     - 4 ``clk_fabric`` cycles (10 ns), which are 12.0 ``clk_core`` cycles at
       833 ps and 10.6 at 943 ps
     - the AHB slave and the fabric half of the bridge

Blocks in flight when ``rst_core_n`` falls are lost, partly transferred
output blocks included. After the core reset the first output beat is a header
and the first input beat that is accepted must be a header (other beats are
dropped as described under block framing).
