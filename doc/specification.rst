Chenab-ITX specification
========================

``chenab_itx`` is the inverse-transform engine of a VVC decoder in a 4K60
media SoC. It receives the dequantized coefficients of one transform block at
a time, after LFNST, applies the two-pass inverse transform of ITU-T H.266,
clause 8.7.4 (transformation process for scaled transform coefficients), and
passes the residual block on to reconstruction. The decoder contains two
instances, which take alternate CTUs.

This tree builds the 1.2 GHz speed grade of the block, sign-off level
``chenab_itx_g12``, hardened as one flat ASAP7 macro for a core clock of 833
ps. The grade replaces the 1.06 GHz block of releases 1.0 and 1.1 (943 ps) in
its parent. It keeps that block's die, pin shapes and pin order, and up to
release 2.1 it has the function and register map of release 1.1, bit-exact
against the same reference model. The top module is ``chenab_itx`` with 8
lanes. The block contains about 45,000 standard cells and eight
``fakeram7_128x64`` SRAMs. You feed it through a coefficient stream on the
west edge and take residuals from a stream on the east edge, both on the core
clock. The registers are reached over AHB-Lite on the fabric clock. The
ports, the beat and header formats, the register map and the outcome where
requests meet are given in Chenab-ITX interface and are not repeated here.

Release 2.1 of the grade adds clusters of spare cells to the base layers, so
that a later fix can be made in the metal layers alone, and a stage that makes
such a fix on the routed layout (sections Spare cells and Metal-only ECO
stage). Release 2.2 adds DONE_ON_IDLE, a mode that raises the BLOCK_DONE
interrupt when the block drains, as a metal-only change of the routed layout
of release 2.1 (section Release 2.2).

Function
--------

Transform
~~~~~~~~~

A block of nTbW x nTbH samples (4 to 64 on a side) passes the kernel array
twice. The first pass is vertical. Each column x < nonZeroW is transformed
from its nonZeroH coefficients into nTbH intermediates, and each result e is
rounded and clipped to 16 bits:

::

   g = Clip3(-32768, 32767, (e + 64) >> 7)

The second pass is horizontal. Each row y < nTbH is transformed from its
nonZeroW intermediates into nTbW residuals, and each result s becomes:

::

   r = (s + (1 << (bdShift - 1))) >> bdShift      bdShift = 20 - bitDepth

bdShift is 12 at 8 bits and 10 at 10 bits. r is then clipped to 16 bits, as
the reference decoder stores residuals. Both shifts are arithmetic, so
rounding is half up. The bit depth is taken from CTRL.BIT_DEPTH when the
header of the block is accepted. The residuals must match the reference model
of the inverse transform bit for bit.

Transform types
~~~~~~~~~~~~~~~

The resolver derives trTypeHor, trTypeVer and ApplyLfnstFlag from the header
as ITU-T H.266, clause 8.7.4.1 (transformation process for scaled transform
coefficients, general) does. Its inputs are the block size, the colour
component and tree type, the intra, MIP, ISP and SBT fields, the LFNST and MTS
indices and the SPS MTS enables. A header that the standard cannot produce is
processed with the substitutes of Chenab-ITX interface, section Header
substitutes. As a result no 64-point direction is ever given DST-7 or DCT-8.

Nonzero region
~~~~~~~~~~~~~~

Only the top-left nonZeroW x nonZeroH coefficients of a block can be nonzero,
and only these are sent.

.. list-table::
   :header-rows: 1

   * - case
     - nonZeroW
     - nonZeroH
   * - ApplyLfnstFlag = 1, nTbW = 4 or nTbH = 4
     - 4
     - 4
   * - ApplyLfnstFlag = 1, both sides 8 or more
     - 8
     - 8
   * - ApplyLfnstFlag = 0
     - Min(nTbW, trTypeHor > 0 ? 16 : 32)
     - Min(nTbH, trTypeVer > 0 ? 16 : 32)

A vector therefore has at most 32 inputs, even in a 64-point transform.

DCT-8 and the ROM
~~~~~~~~~~~~~~~~~

The coefficient ROM holds the 64-point DCT-2 matrix and the DST-7 matrices at
4, 8, 16 and 32 points. A smaller DCT-2 uses a subsampled set of rows of the
64-point one. DCT-8 reuses the DST-7 entries:

::

   C8[k][n] = (-1)^k * S7[k][N-1-n]

k is the input (frequency) index and n the output position. The ROM slice
negates the entry for odd k. A lane that computes DST-7 output m then delivers
DCT-8 output N-1-m. The sequencer runs the output groups of a DCT-8 vector in
descending order, and the transpose write (pass 1) or the output assembly
(pass 2) reverses the lane order within each group. The outputs then leave in
ascending order and no row buffer is needed.

Arithmetic widths
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - largest magnitude
   * - input coefficient, intermediate g
     - 16 bits signed
     - 32,768
   * - matrix entry
     - 8 bits signed
     - 90
   * - one product
     - 23 bits signed
     - 32,768 x 90 = 2,949,120 < 2^22
   * - sum of four products (S4)
     - 26 bits signed
     - 4 x 2,949,120 = 11,796,480 < 2^24
   * - dot product (accumulator)
     - 30 bits signed
     - 32 x 2,949,120 = 94,371,840 < 2^27

The accumulator cannot wrap. A dot product has at most 32 terms because no
vector has more than 32 inputs, and both passes take 16-bit inputs because
pass 1 clips its results. The sum therefore stays below 2^27 in magnitude and
fits in 28 signed bits. The 30-bit accumulator has two bits to spare, which
also cover the rounding offsets (at most 2^11).

Units and data flow
-------------------

Coefficients enter on the west edge, pass the kernel array twice and leave as
residuals on the east edge. Each unit is one module in one file.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - unit
     - module
     - function
   * - input buffer
     - ``itx_coef_in``
     - 24-beat buffer with a registered ready, block framing by ``coef_first``
       and ``coef_last``, replay of the beats of the current vector
   * - header decode and type resolver
     - ``itx_type_resolver``
     - checks the header, derives the transform types and the nonzero region,
       queues a block context
   * - sequencer
     - ``itx_sequencer``
     - issues one array operation a cycle, interleaves the passes, keeps the
       bank scoreboard
   * - coefficient ROM
     - ``itx_coef_rom``
     - one slice per lane, addressed by a per-lane copy of the matrix index
   * - kernel array
     - ``itx_lane`` (LANES copies)
     - four signed 16x8 multipliers, an adder tree and a 30-bit accumulator
       per lane
   * - round and clip
     - ``itx_round_clip``
     - pass-1 and pass-2 shifts and the 16-bit clip, per lane
   * - transpose write
     - ``itx_transpose_write``
     - packs pass-1 results into bank words, mirrors DCT-8 outputs
   * - transpose banks
     - ``itx_bank``, ``itx_sram_128x64``
     - eight macros in two halves of four
   * - residual output
     - ``itx_resid_out``
     - assembles four residuals a beat, 16-beat output buffer, output header
   * - register slave
     - ``itx_ahb_slave``, ``itx_reg_bridge``, ``itx_regs``
     - AHB-Lite on the fabric clock, registers on the core clock
   * - wrappers
     - ``itx_clock_gate``, ``itx_sync``, ``itx_sram_128x64``
     - clock gate, two-flop synchronizer, SRAM

The top module ``chenab_itx`` only connects these. Its one parameter is
``LANES``, default 8. The figures in this document are for 8 lanes.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - S0
     - sequencer issue of the buffer or bank read address, matrix index, first
       and last flags, lane enables
   * - S1
     - SRAM or buffer read, per-lane copies of the matrix index
   * - S2
     - ROM lookup and Booth recoding of the matrix entries, operand and
       matrix-entry registers at each lane
   * - S3
     - the four products, built from the Booth digits
   * - S4
     - four-product sum (26 bits), with the rounding offset of the pass added
       on the first beat of a group
   * - S5
     - accumulate, a 30-bit add with the feedback operand gated to zero by
       the load flag
   * - S6
     - shift and clip
   * - S7
     - transpose-write register or output assembly

The accumulator loop is S5 alone. The load flag gates the feedback input to
zero instead of selecting after the adder. The loop is therefore one AND gate,
a 30-bit parallel-prefix adder and the flop. The matrix index is registered
once per lane in S1, so the index that changes every cycle drives eight local
copies and no wire crosses the array with 32 matrix entries. Only the group
bits of the index are registered, and the lane's own number joins them after
the register, so each ROM slice holds only the rows of its lane. Adding the
rounding offset in S4 keeps a carry chain out of S6.

Lane mapping and schedule
-------------------------

Operations and output groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A vector is a column in pass 1 and a row in pass 2. All lanes work on the same
vector. One array operation delivers one beat of four inputs to all lanes.
The N outputs of a vector are computed in groups of G, where

* G = 4 when the vector has nz = 4 inputs,
* G = LANES (8) otherwise.

Lane j computes output k = g x G + j of group g over nz / 4 consecutive
operations. It loads its accumulator on the first and passes the result to
round and clip on the last. A lane with j >= G or k >= N is idle, and its
clock gate is off.

A group makes G / 4 bank words in pass 1 or G / 4 output beats in pass 2, and
takes nz / 4 operations. Since G / 4 is at most nz / 4 in both cases above,
an operation adds at most one bank word or one output beat. With G = 8 and
nz = 8, the two words of a group come from its second operation and the second
word waits one cycle for its macro. The narrow group matters only with LFNST
on a block with one side of 4 samples and a longer other side (4x8 to 4x64 and
8x4 to 64x4). There, eight-wide groups would make two bank words or two output
beats in each cycle.

A pass of V vectors takes

::

   V x ceil(N / G) x nz / 4 cycles

with V = nonZeroW, N = nTbH and nz = nonZeroH in pass 1, and V = nTbH,
N = nTbW and nz = nonZeroW in pass 2.

Pass order
~~~~~~~~~~

Block n uses bank half n mod 2. P1(n) and P2(n) denote its two passes. In a
continuous stream the sequencer runs pass 1 of the next block between the two
passes of the current one: P1(0), P1(1), P2(0), P1(2), P2(1) and so on. The
header of the next block is decoded while the current one runs, and a block
boundary costs no cycle.

A vector of a pass may start only when all conditions in its row hold.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pass
     - conditions
   * - P1(n)
     - The header of block n is accepted. P2(n-2) is complete, which frees half
       n mod 2. All beats of the vector (nz / 4, at most eight) are in the
       input buffer.
   * - P2(n)
     - Block n has ended by the framing rule. The last pass-1 write of block n
       has retired. P2(n-1) is complete. The output buffer has room for the
       results of the vector, counting beats still in the pipeline.

A pass is complete when its last operation has issued. The sequencer prefers
the next pass-1 vector when its header is accepted and its half is free, and
otherwise the next pass-2 vector. If the preferred pass-1 vector cannot start
because its beats have not all arrived, pass-2 vectors of the earlier block
issue instead. The sequencer switches only at vector boundaries. A finished
block therefore drains even when the input pauses after the next header.

Pass 2 of a block, and with it the output header, starts only after the block
has ended by framing (Chenab-ITX interface, section Block framing). The error
flags of the output header then do not depend on input timing.

The last bank write of an operation issued in cycle t retires at the end of
cycle t + 8. The word leaves the transpose-write register of S7, and a second
word of the same group waits one cycle for the same macro. The scoreboard
therefore releases P2(n) in cycle t + 8 at the earliest, where t is the cycle
of the last operation of P1(n). A read issued then reaches the macros at the
end of cycle t + 9, after the last write. In a continuous stream, P2(n-1) and
P1(n+1) run between the last operation of P1(n) and the first of P2(n). The
shortest pass takes 4 cycles, so these take at least 4 + 4 = 8 cycles and the
scoreboard does not hold P2(n).

Schedule
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - block
     - nonzero
     - pass 1
     - pass 2
     - total
     - input beats
     - output beats
     - cycles a sample
   * - 4x4 DCT-2
     - 4x4
     - 4
     - 4
     - 8
     - 1 + 4
     - 1 + 4
     - 0.50
   * - 8x8 DCT-2
     - 8x8
     - 16
     - 16
     - 32
     - 1 + 16
     - 1 + 16
     - 0.50
   * - 16x16 DCT-2
     - 16x16
     - 128
     - 128
     - 256
     - 1 + 64
     - 1 + 64
     - 1.00
   * - 32x32 DST-7
     - 16x16
     - 256
     - 512
     - 768
     - 1 + 64
     - 1 + 256
     - 0.75
   * - 32x32 DCT-2
     - 32x32
     - 1,024
     - 1,024
     - 2,048
     - 1 + 256
     - 1 + 256
     - 2.00
   * - 64x64 DCT-2
     - 32x32
     - 2,048
     - 4,096
     - 6,144
     - 1 + 256
     - 1 + 1,024
     - 1.50
   * - 4x16 with LFNST
     - 4x4
     - 16
     - 16
     - 32
     - 1 + 4
     - 1 + 16
     - 0.50
   * - 16x4 with LFNST
     - 4x4
     - 4
     - 16
     - 20
     - 1 + 4
     - 1 + 16
     - 0.31
   * - 4x64 with LFNST
     - 4x4
     - 64
     - 64
     - 128
     - 1 + 4
     - 1 + 64
     - 0.50
   * - 64x4 with LFNST
     - 4x4
     - 4
     - 64
     - 68
     - 1 + 4
     - 1 + 64
     - 0.27
   * - 8x8 with LFNST
     - 8x8
     - 16
     - 16
     - 32
     - 1 + 16
     - 1 + 16
     - 0.50
   * - 16x16 with LFNST
     - 8x8
     - 32
     - 64
     - 96
     - 1 + 16
     - 1 + 64
     - 0.38
   * - 32x32 with LFNST
     - 8x8
     - 64
     - 256
     - 320
     - 1 + 16
     - 1 + 256
     - 0.31

Each block takes at least as many array cycles as it has input or output
beats, and no operation consumes or produces more than one beat. In steady
state the array therefore sets the rate, and the streams keep up at one beat
a cycle.

Throughput
~~~~~~~~~~

Each output of a pass costs nz / (4G) cycles. That is at most 32 / 32 = 1
cycle with G = 8, and 4 / 16 cycle with G = 4. A pass produces at most
nTbW x nTbH results, and no block therefore takes more than 2.0 cycles a
sample. The 32x32 and 32x64 DCT-2 blocks reach that bound.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - samples at 4K60, 4:2:0
     - 3840 x 2160 x 1.5 x 60
     - 746.5 Msamples/s
   * - load on one of two instances
     - 746.5 / 2
     - 373.2 Msamples/s
   * - cycles available a sample
     - 1,200.5 MHz / 373.2 Msamples/s
     - 3.22
   * - worst block
     - 32x32 DCT-2, 2,048 cycles for 1,024 samples
     - 2.00
   * - margin
     - 3.22 / 2.00
     - 1.61

The 1.06 GHz block of releases 1.0 and 1.1 has 2.84 cycles a sample, a
margin of 1.42.

A 16x16 block takes 256 array cycles. At other lane counts its time is
2,048 / LANES only where LANES divides 16, and the specification's limit is
that the cycles of a 16x16 block times the lane count do not exceed 2,048.

Array stalls
~~~~~~~~~~~~

ARRAY_STALL_CYCLES counts the array stalls. A cycle in which the array issues
nothing is a stall unless the preferred operation is held only by one of the
following:

* input beats that have not arrived,
* a block that has not ended by framing,
* a full output buffer.

The preferred operation is the next pass-1 vector if its header is accepted
and its half is free, and otherwise the next pass-2 vector. When the preferred
operation is a pass-2 vector held by the scoreboard, the cycle is a stall. A
cycle with no accepted block waiting for either pass is not a stall. The
alternating sequence of 4x4, 32x32 DST-7 and 64x64 blocks must give zero
stalls, which is the specification's limit.

The scoreboard holds P2(n) for at most 7 cycles less the operations issued
after the last operation of P1(n). In a continuous stream that is zero. Two
cases give counted waits.

.. list-table::
   :header-rows: 1

   * - case
     - counted stall cycles
   * - restart from an empty pipeline with a P1(1) of 4 cycles (a 4x4
       block, or a block with LFNST and a height of 4)
     - up to 3, before P2(0)
   * - a block drains with no next header accepted
     - up to 7, before its pass 2

You can therefore expect a nonzero count from a stream of 4x4 blocks that
starts from an empty pipeline, and after each input gap that lets a block
drain alone.

Transpose memory
----------------

Each ``fakeram7_128x64`` macro holds 128 words of 64 bits. A word holds four
16-bit intermediates of one column, rows 4r to 4r+3. Column x lives in macro
x mod 4 of the half, at address (x / 4) x 16 + r. A half of four macros
therefore holds 32 columns of 64 rows, which is 2,048 intermediates, enough
for the 32x32 nonzero region of a 64x64 block.

Pass 1 writes at most one word a cycle, into one macro. Pass 2 reads the same
address from the four macros of a half, which gives a tile of four columns by
four rows, and selects one row of it next to each macro. 16 bits a macro
travel to the array, and the four make one operation of four inputs.

The macros are single-port. A macro must not be read and written in the same
cycle. Because the halves alternate, a write of P1(n) can meet only a read of
P2(n-2) or of P2(n). The pass order prevents both. P1(n) waits for P2(n-2) to
complete, and P2(n) waits for the last pass-1 write of block n to retire. The
bank wrapper asserts in simulation that no half, and so no macro, is read and
written in one cycle.

Pass 2 reads only columns below nonZeroW and rows below nTbH, and pass 1 of
the same block has written all of these, missing beats included. No word is
read before it is written. The macros need no initialisation, and the
simulator sees no unknown value from them. The half that is neither read nor
written has its clock gate and its chip enables off.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional mode
     - scan shift
   * - core
     - ``clk_core``
     - 833 ps (943 ps in releases 1.0 and 1.1)
     - 10 ns
   * - fabric
     - ``clk_fabric``
     - 2.5 ns, asynchronous to the core clock
     - 10 ns

The modes are ``func`` and ``shift``. Both have a setup uncertainty of 28 ps,
a hold uncertainty of 8 ps and 5% OCV. Setup is checked at the slow corner
(SS, 0.63 V, 100 C), and hold at the slow and the fast corner.

All registers live in the core domain. The signals below cross between the
clocks. Four of them pass a two-flop synchronizer (``itx_sync``). The others
are held registers, which the receiving side reads only while a synchronized
handshake signal shows that they are steady.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 46

   * - signal
     - from
     - reset value
     - crossing
   * - request
     - fabric
     - 0
     - ``itx_sync`` on the core clock, reset value 1
   * - request fields (write flag, index, write data)
     - fabric
     - none
     - held, loaded only while the request and the synchronized acknowledge
       are both low
   * - acknowledge
     - core
     - 0
     - ``itx_sync`` on the fabric clock, reset value 1
   * - response (error flag, read data)
     - core
     - none
     - held, loaded only when the core performs a new request
   * - core reset status
     - core
     - 1
     - ``itx_sync`` on the fabric clock, reset value 1
   * - interrupt
     - core
     - 0
     - ``itx_sync`` on the fabric clock, reset value 0

Register bridge
~~~~~~~~~~~~~~~

``itx_reg_bridge`` carries one register access at a time from the AHB slave
to the registers over a four-phase request and acknowledge handshake.

1. The slave samples the address phase. In the next cycle it checks the size
   and the alignment. If the core is not in reset and the bridge is idle, it
   loads the request fields and raises the request.
2. The core sees the request two or three core cycles later and performs the
   access in the following cycle.
3. In the cycle after that the registers return the response. The core loads
   it into the holding register and raises the acknowledge.
4. The fabric side sees the acknowledge two or three fabric cycles later,
   drops the request and completes the transfer with the held response.
5. The core sees the request low and drops the acknowledge. The bridge takes
   the next request only after the fabric side has seen the acknowledge low.

An undisturbed access has 5 or 6 wait states, or 7 when both synchronizers
take their extra cycle. The register map quotes about 10 as a safe figure for
software. A bad size or alignment is refused by the slave without a request.
The index is checked in the core, so an offset above 0x024 (0x020 in release
1.0, which has no ERR_BLOCK) crosses the bridge and returns ERROR with no
effect.

Neither the request fields nor the holding register has a reset. The fields
load only in step 1 and the holding register only in step 3, so a reset on one
side cannot change data that the other side is about to use.

Resets
~~~~~~

Both resets are synchronous and active low. Both clocks must run while either
reset is low.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - what it clears
     - what the other domain does
   * - ``rst_core_n``
     - All blocks in flight, the input and output buffers, the registers and
       the core half of the bridge. ``coef_ready`` and ``resid_valid`` are
       held low.
     - The slave sees the core reset status and answers all transfers with
       ERROR. A request still waiting in the bridge is withdrawn, and its
       transfer ends with ERROR.
   * - ``rst_fabric_n``
     - The AHB slave and the fabric half of the bridge.
     - The core goes on processing blocks. It completes a request that it has
       already taken, then sees the request low and drops the acknowledge.

A flop in the core holds the core reset status. It is set in each core cycle
in which ``rst_core_n`` is sampled low and cleared in the first cycle after.
The core reset clears the acknowledge, so a handshake in flight is dropped.
The holding register keeps its value. A read that the fabric side completes
from an acknowledge captured just before the reset therefore returns the
value of the register and not a reset value.

After its reset the core acts on a request only once it has seen the
synchronized request low. Its request synchronizer resets to 1 for this
reason. A request that the fabric side withdraws late can still show high in
the core after the reset, and without this rule the core would perform a
write for which the master has already been given ERROR.

The fabric reset drops the request at its first edge and leaves the request
fields and the response alone. If the core has already taken the request, the
register may change although the master is given ERROR. The response tracker
of the slave (``ahb_hreadyout``, ``ahb_hresp`` and the second ERROR cycle) has
no reset. It gives the two-cycle ERROR response to a transfer whose address
phase is sampled while ``rst_fabric_n`` is low, and to one whose data phase
is open when the reset is first sampled. From any start state with the reset
held low, it has no open response after two edges and is idle (OKAY, ready)
after three.

Both fabric synchronizers reset to 1. After ``rst_fabric_n`` rises,
``ahb_hreadyout`` stays low for two cycles while they refill, and no request
starts in that time. A transfer sampled in those cycles waits and is then
answered from the refilled status.

A synchronous reset reaches a register only while its clock runs. A register
with a reset must therefore sit on an ungated clock or behind a clock gate
that is enabled while its reset is low. The control flags of the lanes and the
bank halves run on the ungated clock with a reset, and the data registers
behind the gates have none. The gated registers of the register unit that
have a reset take a registered copy of it in their gate's enable (section
Register unit, bridge and slave).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Both lengths count from the first edge of the reset's own clock that samples
it low. A synchronizer takes up to one cycle of the receiving clock to catch a
change, one more when its first stage goes metastable and settles to the old
value, and one cycle for its second stage. The lengths in cycles are those of
releases 1.0 and 1.1. The times below are given at 833 ps, with the figures
at 943 ps in parentheses where they differ.

.. list-table::
   :header-rows: 1
   :widths: 18 18 24 40

   * - reset
     - needed
     - minimum length
     - limiting path
   * - ``rst_core_n``
     - 13 core cycles (11 at 943 ps)
     - 16 core cycles (13.3 ns, 5.3 fabric cycles)
     - the fabric side sees the status and withdraws a pending request
   * - ``rst_fabric_n``
     - 2 fabric cycles
     - 4 fabric cycles (10 ns, 12.0 core cycles)
     - the acknowledge for a request cut by the reset rises before the first
       fabric sample after the reset

Core reset. The status flop is set at the first edge, r0. The fabric side
catches it within one fabric cycle, or two if the first sample is
metastable, the second stage follows one cycle later, and the slave and the
bridge act in the next cycle. A pending request is therefore withdrawn, and
no new one is started, at most 4 fabric cycles (10 ns) after r0. The core
must still be in reset then. Otherwise a request started on the stale status
after the core has left reset could be performed and then withdrawn. 10 ns is
12.0 core cycles (10.6), so 13 are needed (11). The minimum of 16 leaves 3
core cycles of margin (5). The request withdrawn last has then been low for
about 3.3 ns when the core leaves reset (5 ns). That is more than the three
core cycles (2.5 ns) in which the core synchronizer refills with a settled
low.

Gated registers. The counters, the error capture and the open block size of
the register unit clear from a registered copy of the core reset (section
Register unit, bridge and slave). They clear at r0 + 1 instead of r0 and
leave reset one core cycle after the port, so they need a reset of 2 core
cycles. The 13 cycles of the fabric path cover that, and the minimum of 16
is unchanged. In the first cycle after the reset no input can load them, so
they count every event that release 2.2 counts.

Fabric reset. A request raised at the last fabric edge before the reset can
still be taken by the core. The core catches it within one core cycle, or two
if metastable, and raises the acknowledge four core cycles later (second
stage, perform, capture, acknowledge). That is at most 6 core cycles (5.0 ns,
or 5.7 ns) after the request rose, or 2.5 ns (3.2 ns) after the first edge of
the reset. The acknowledge synchronizer on the fabric side takes its first
real sample at the first edge after the reset, 2.5 ns after the first reset
edge for a one-cycle reset and 5 ns for a two-cycle reset. An acknowledge
that rises at or after that sample would be taken for the next request, so 2
fabric cycles are needed. The minimum of 4 (10 ns) leaves 7.5 ns of margin
(6.8 ns). The request fields
are safe at any length, because the core reads them at most 4 core cycles
after the request rose, and no new request starts before the third fabric
edge after the reset.

Window around each core reset edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric side learns of each edge of ``rst_core_n`` through the status
synchronizer, so for a short time the outcome of a transfer depends on the
clock phase. The window runs from one core cycle before to three fabric
cycles after the first core clock edge that samples the new reset level. Since
the reset is synchronous, ``rst_core_n`` itself changes up to one core cycle
before that edge. Measured from the change of the port, the window therefore
ends one core cycle plus three fabric cycles after it.

A transfer is inside the window when its data phase, from the edge that
samples its address phase to the edge that completes it, overlaps the window.
Its outcomes are given in Chenab-ITX interface, section Where requests meet. A
write that the core performs just before the reset and then loses to it
counts as ERROR with no lasting effect.

Scan
~~~~

The block has full scan with the ASAP7 SDFH flops in nine chains. Chains 0 to
7 are on the core clock and chain 8 is on the fabric clock, so no chain
crosses a clock domain. Both clocks run at 10 ns in shift mode, and the scan
ports on the north edge have 4 ns each way. ``scan_en`` opens all clock gates
through their SE pin and holds the SRAM chip enables low to avoid SRAM
accesses while shifting. The RTL contains plain flops. They are replaced
by scan flops after floorplanning and stitched in placement order after global
placement. The RTL therefore drives ``scan_out`` low and leaves ``scan_in``
unread. The spare flops of release 2.1 are scan flops from the start and join
the chains of their clock in the same stitch (section Spare cells).

From release 3.0 the flops of each gated clock net follow each other in a
chain, and the nets follow the placement curve by their centroids. A link
between the flops of two gated clocks meets the skew between their gates at
hold. In the first routed layout with the register gates, whose chains
followed the curve alone, such links took 3,397 hold buffers, against 502
with the nets kept together (runs int-power and int-power-stitch).

Clock gating
~~~~~~~~~~~~

The clock gates are ``itx_clock_gate`` wrappers around the integrated clock
gate of the kit. Each lane has one, which is off while the lane is idle
(outside the group or beyond the output count of the vector). Each bank half
has one, which is off with the chip enables while the half is neither read
nor written.

From release 3.0, register groups that hold in most cycles have gates of
their own, whose enables are their load conditions (section Register clock
gating (release 3.0)).

The clock tree is built first below every gate, of the core clock and of
the fabric clock, and then from each root down to the gates and the
ungated registers, so that each root is balanced against its gated
branches. A gated fabric net left to the fabric root's tree got no buffer in
a first layout, and its 32 flops saw 174 ps of clock slew against the limit
of 60 ps.

Floorplan
---------

Outline
~~~~~~~

The grade keeps the outline of release 1.0, so that it drops into the place
of the 1.06 GHz block. The die is 162.864 x 101.790 um (16,578 um2) and the
core 160.704 x 99.630 um. The floorplan does not size the die from the
netlist. It reads the die, the rows and every pin shape from
``flow/release_1.0_outline.def``, which ``scripts/outline_def.py`` wrote from
the routed DEF of release 1.0, whose netlist and SPEF equal the 1.0 release
list. The file also holds the eight SRAMs at their 1.0 places, for sign-off's
frozen check. The floorplan frees them and places the bank block by the rule
under Macros.

With the cells of the grade the floorplan starts at 53.45% utilization (run
g12-place-1). The spare clusters of release 2.1 were planned to raise this to
about 53.8% (section Spare cells). The floorplan check of run g21-route-1
measured 53.90% with the spares and 53.45% without them.

From release 3.0 the floorplan check (``make check-floorplan``) holds the die,
the core, every row and the 1.6:1 aspect ratio (within 0.01) of the floorplan
and of the placed or routed layout to the outline file, and fails on any
difference. It prints the utilization at the floorplan beside release 2.2's
53.45% (without spares, sign-off run g21-2) but judges it against no band.
Register-level clock gating removes hold multiplexers and takes utilization to
about 51.5% inside the frozen outline, which is no miss, and no cell is added
to raise it. In run g30-spares-2, before the gating lands, the floorplan
measured 53.48% without the spares and 54.11% with them. Sign-off's frozen
check holds the ports, pins, pin order and outline to the outline file.

The 1.0 outline was set at RTL freeze as a rectangle at 1.6:1 whose area gave
53% utilization for the synthesized cell area plus the macros. The first
placement of 1.0 (run place-1) measured 5,611 um2 of standard cells and
2,889 um2 of macros, which gave this die. The RTL stays frozen, and a change
to it needs a reason from a report, a review or a failing test.

Macros
~~~~~~

The eight macros form a block of four columns by two rows in the northeast
corner. Each half is two adjacent columns that face one shared channel. The
western column is mirrored so that its M4 pins face east, and the eastern
column keeps its pins facing west. The channel holds the bank logic of the
half: the write register, address, enables, clock gate and the row select.

The channel is at least 5 um wide. The 64 write bits, the address and the
enables run its full height to reach the four macros of the half, and the 64
selected read bits leave it for the array, about 150 nets in all. At 5 um the
channel has 104 M5 tracks (48 nm pitch) and 138 M3 tracks (36 nm pitch), so
these nets fill about 60% of them and leave room for the pin access of the
channel cells. The macros block M1 to M4 over their area, and the
channel also carries the M4 stubs from the pins of both columns.

The bank block is 4 x 16.72 + 2 x 5 = 77 um wide and 2 x 21.6 = 43.2 um tall,
less than half the width and less than half the height of the die.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The kernel array is placed west and southwest of the bank block. Its operand
registers sit at the centre of the array so the broadcast to the lanes is
balanced, and each ROM slice sits beside its lane. The input buffer and the
resolver are placed against the west edge. The residual output logic and its
pins take the east edge south of the bank block. The AHB slave, the bridge
and the registers are placed along the south edge, west of centre. No cell is
placed on the path from the southwest clock pin to the centre of the array,
which carries the clock trunk.

At the first placement of release 1.0 this arrangement was compared with one
alternative, half A along the north edge and half B along the south edge of
the east half, both turned so that their pins face the array between them.
That arrangement gave 39% longer bank nets (run place-1), and the columns
were kept. The grade keeps them.

Pins
~~~~

The pin shapes and the pin order are those of release 1.0, read from the
outline file.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - southwest corner
     - ``clk_core``
     - 1
   * - west
     - ``rst_core_n`` (south end), coefficient stream
     - 69
   * - east, south of the bank block
     - residual stream
     - 67
   * - south
     - ``clk_fabric`` and ``rst_fabric_n`` (west of the AHB pins), AHB-Lite,
       ``irq``
     - 96
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 19

Clock trunk
~~~~~~~~~~~

The core clock enters at the southwest corner, where the media clock spine
reaches the block. A trunk runs from the pin to the centre of the array on M6
and M7 at double width and double spacing, and the tree is built below it. The
SRAM clock pins hang on the register tree. At each corner the insertion delay
must stay at or under 350 ps and the skew at or under 80 ps, to balance the
block with its neighbours in the decoder.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - layer
     - power grid
   * - M1, M2
     - standard-cell rails, 0.018 um
   * - M5
     - straps of 0.12 um at a pitch of 4.8 um, and over each SRAM straps of
       0.12 um at 2.4 um across its M4 supply pins
   * - M6
     - straps of 0.288 um at 5.76 um
   * - M7
     - straps of 0.288 um at 9.6 um
   * - M8, M9
     - straps of 1.6 um at 19.2 um. The M9 straps are the supply pins of the
       block.

The grid is that of release 1.0 except on M7, where release 1.0 has a pitch
of 19.2 um. Sign-off run g12-1, on the layout of run g12-route-1 with the
1.0 grid, read a drop of 2.80% on VSS and 2.19% on VDD, worst at the supply
pins of the SRAMs. Each macro had a single M7 strap above it, and its ground
current ran along M6 to the next strap. At 9.6 um every SRAM has a VDD and a
VSS strap above it. Sign-off run g12-2 on that grid (layout g12-route-2, the
layout of release 2.0) read 1.66% on VSS and 1.60% on VDD, estimates that rest
on the typical-only SRAM view. Closer M5 and M6 straps over the lanes and the bank channels were
proposed for the grade instead, but the drop map of g12-1 showed the SRAMs,
not the lanes, as the worst point.

Static IR drop must stay at or under 3% on each rail. The grade's sign-off
configuration holds it to 2.48% by a goal, so that the 0.52% that Chenab-ITX
integration, section Power, gives the parent's grid still stands. For the
analysis sign-off adds 2.83 mW for each SRAM, which is the 2.5 mW of the
1.06 GHz block scaled by 1200 / 1060, to the power that the SRAM's Liberty
view gives, about 1.32 mW a macro in run release-2.0 (Chenab-ITX integration,
section Power). The IR figures rest on the typical-only view of the SRAM and
are estimates.

Spare cells
-----------

From release 2.1 the base layers hold clusters of spare cells. A spare cell
serves no function until a metal-only change connects it (section Metal-only
ECO stage).

Cluster
~~~~~~~

A cluster is 14 RVT cells, placed fixed in two abutting rows.

.. list-table::
   :header-rows: 1
   :widths: 28 8 22 42

   * - cell
     - count
     - instances
     - use
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - ``inv0``, ``inv1``
     - an inverted signal, or an inverter pair that delays a net
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - ``buf0``
     - a repeater or a hold buffer on a changed net
   * - ``NAND2xp5_ASAP7_75t_R``
     - 2
     - ``nand0``, ``nand1``
     - an added term in an enable or a decode
   * - ``NOR2xp33_ASAP7_75t_R``
     - 2
     - ``nor0``, ``nor1``
     - an added term in an enable or a decode
   * - ``AOI22xp5_ASAP7_75t_R``
     - 1
     - ``aoi0``
     - a select between two signals, with an inverter
   * - ``OAI22xp5_ASAP7_75t_R``
     - 1
     - ``oai0``
     - a select between two signals, with an inverter
   * - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - ``xor0``
     - a parity bit or a change of polarity
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - ``dff0``, ``dff1``
     - a state bit, or a signal retimed by one cycle
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ``tielo0``
     - the low tie of the cluster
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - ``tiehi0``
     - the high tie of the cluster

The spares are sized for a change of up to ten gates and two flops of one
clock domain, taken from one or two clusters.

Every gate input and the D pin of both flops are tied to the cluster's
``TIELOx1``. The ``TIEHIx1`` drives a net that has no load when the cluster is
made. An input that a change needs high is moved to it, for example the
second input of a NAND2 used as an inverter, or the unused inputs of an OAI22
used as an OR-AND of two signals. The gate outputs have no net.

Clocks and scan
~~~~~~~~~~~~~~~

The spare flops are ``SDFHx1``, the scan flop of the design. Their clock pins
are on the clock net of their domain from the moment the cluster is made, so
they are sinks of the clock tree like every other register, and a change that
uses one changes no clock net. Their SE pins are on ``scan_en``. The stitch
after global placement takes their SI and QN pins and puts them into the
chains of their clock with the other flops (chains 0 to 7 on ``clk_core``,
chain 8 on ``clk_fabric``), and the chain file lists them like any flop. A
flop that a change takes keeps its place in its chain, and only its D pin
moves. Note that QN is the only output of the flop and already drives the
next scan input of its chain, so a change adds its loads to that net and
takes the inverted value.

Each cluster's flops take the clock of the registers around it, the clock of
most of the eight registers nearest its centre in a trial placement. A tie of
four against four goes to ``clk_core``. From release 3.0 global placement
takes the vote again on its placed registers, before the stitch and the clock
tree. A cluster with fewer than seven of the eight on one clock
(``spare_vote_least``) moves to the nearest free place within 4 um
(``spare_shift``) where all eight are on one clock, and takes the name of its
new corner. Each cluster's flops then go on the clock of its new vote, and
global placement writes the final cluster list. A cluster beside the AHB-Lite slave
and the fabric half of the bridge (the south edge from about x = 54 um to
80 um, below y = 8 um in release 2.0) is on ``clk_fabric``. Every other
cluster is on ``clk_core``. This includes the clusters at the register unit
(``u_regs``, x = 37 um to 61 um on the south edge), which runs on the core
clock and where ECO 1 added its registers. A spare flop on the other clock
than its neighbours would turn the likeliest fix into a crossing without a
synchronizer.

In the layout of run g21-route-1 the only cluster on ``clk_fabric`` is
``spare_67_4``, beside the AHB-Lite slave, so 94 of the 96 spare flops are on
``clk_core`` and 2 on ``clk_fabric``. The two clusters at the register unit,
``spare_42_6`` and ``spare_52_7``, are on ``clk_core``. Chains 0 to 7 hold 8,
18, 13, 6, 11, 20, 10 and 8 spare flops, and chain 8 holds 2.

Placement
~~~~~~~~~

The clusters are made after the scan swap and fixed before global placement.
They cannot be made with the floorplan, because the scan swap replaces each
plain flop by an unplaced scan flop of the same name and would take the spare
flops out of their places. About 40 clusters (about 560 cells, 1.3% of the
cells) were planned. Release 2.1 has 48 clusters with 672 cells, 1.5% of the
cells (run g21-route-1), placed as follows:

* 37 clusters on a grid of 9 by 5 points, about 18 x 20 um apart, over the
  standard-cell area, outside the SRAM halos, the clock trunk corridor from
  the southwest corner to the centre of the array, and the pin access bands
  along the edges,
* 4 clusters in the two bank channels, one beside each SRAM row in each
  channel,
* 7 extra clusters where metal fixes are likeliest, two at the register unit
  and one at the AHB-Lite slave on the south edge, one at the header decode
  and one at the control of the input buffer (``u_coef_in``) near its pins on
  the west edge, one at the sequencer (``u_sequencer``) and one at the
  residual port logic (``u_resid_out``) near its pins on the east edge.

Every standard cell was planned to lie within about 15 um of a cluster. In
the layout of run g21-route-1 the farthest logic cell,
``clkbuf_leaf_123_clock_trunk2859``, lies 12.41 um from ``spare_81_10`` in a
straight line, and the farthest cell along right angles lies 17.4 um from a
cluster (spare report of run g21-route-1).
The floorplan check requires the clusters in their places and names
``spare_*`` as the only cells that the scan swap did not make.

Grid of release 3.0
~~~~~~~~~~~~~~~~~~~

From release 3.0 every logic cell must lie within 15 um of a cluster along x
plus y, the way a wire of an ECO runs. The spare report measures this from the
centre of every logic cell to the box of its nearest cluster and fails above
15 um, naming the farthest cell. A cell at the corner of a grid cell lies
(pitch_x - 2.862) / 2 + (pitch_y - 0.54) / 2 from the clusters around it,
where 2.862 x 0.54 um is the cluster's box.

.. list-table:: Reach at a grid cell's corner, with every cluster on its grid point
   :header-rows: 1

   * - grid
     - pitches
     - reach
   * - 9 by 5 (release 2.1)
     - 17.9 x 19.9 um
     - 17.2 um
   * - 10 by 6
     - 16.1 x 16.6 um
     - 14.6 um
   * - 10 by 7 (release 3.0)
     - 16.1 x 14.2 um
     - 13.5 um

Taps stand in every row at a pitch of 19.98 um, and a grid point on a tap
column moves its cluster by up to about 1.5 um. The 10 by 6 grid left free
points up to 15.3 um from a cluster for this reason, so the grid is 10 by 7
(``spare_grid_columns`` and ``spare_grid_rows`` in ``flow/settings.tcl``).
The spares stage then samples every row every 0.5 um outside the SRAM halos
and adds a cluster (purpose ``reach``) at the farthest free point while that
point lies beyond 14.75 um, a quarter micron inside ``spare_reach`` for the
sampling step. The clock trunk corridor pushes the grid point at the
southwest corner aside, and one such cluster is added there.

A cluster for a module (purposes ``regs``, ``parser``, ``sequencer`` and
``resid``) is placed at the nearest free place whose eight nearest registers
of the trial placement are all on the module's clock. Without this rule the
AHB-Lite slave's cluster landed among the bridge's core registers and its vote
changed from the trial placement to the routed layout. The rule did not
suffice in release 3.0. In run g30-1 the AHB-Lite slave's cluster
``spare_67_4`` had all eight trial registers on ``clk_fabric`` but 7 of 8 on
``clk_core`` in the routed layout, because the fabric registers settled about
4 um away. With a second vote on the global placement alone, the grid cluster
beside it went from five against three at global placement to a tie after
detailed placement. The second vote therefore also moves a cluster whose vote
is close (run spares-revote).

.. list-table:: Spares of release 3.0 (run g30-spares-2)
   :header-rows: 1

   * - quantity
     - value
   * - clusters
     - 67 (55 grid, 4 channel, 3 register unit and AHB-Lite slave, 2 header
       and input, 1 sequencer, 1 residual port, 1 reach)
   * - spare cells
     - 938, 101.6 um2
   * - spare flops
     - 134, 132 on ``clk_core`` and 2 on ``clk_fabric``
   * - farthest logic cell along x plus y, placed and routed
     - 14.17 um

Names
~~~~~

A cluster is named ``spare_<column>_<row>``, where column and row are the x
and y of its lower-left corner in whole micrometres, truncated. Its cells are
named ``spare_<column>_<row>_<cell><n>`` with the instance names of the table
above (for example ``spare_62_11_nand1``). Its low and high tie nets are
``spare_<column>_<row>_lo`` and ``spare_<column>_<row>_hi``. Sign-off's
reports and the ECO stage find the spares by these patterns.

Cost
~~~~

The figures below are planned, not measured.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - quantity
     - derivation
     - value
   * - cell width of one cluster, in rows of 0.27 um
     - 2 x 0.162 + 0.270 + 4 x 0.216 + 2 x 0.324 + 0.486 + 2 x 1.350
       + 2 x 0.162
     - 5.616 um
   * - cell area of one cluster
     - 5.616 x 0.27
     - 1.516 um2
   * - cell area of about 40 clusters
     - 40 x 1.516
     - about 60 um2
   * - share of the 16,011 um2 core
     - 60 / 16,011
     - about 0.4 points
   * - utilization at the floorplan
     - 53.45% (g12-place-1) + 0.4 points
     - about 53.8%
   * - clock sinks added
     - 40 x 2 flops
     - 80

The utilization of release 2.1 stayed in the floorplan check's band of 53%
within 1 point, which release 3.0 no longer judges (section Outline). A scan
flop is 0.27 um wider than a plain ``DFFHQNx1``, so making the spare flops
scan flops costs about 6 um2 of the 60 um2.

The measured figures of release 2.1 come from the floorplan check and the
spare report of run g21-route-1. The 96 scan flops cost about 7 um2 of the
72.8 um2.

.. list-table:: Spares of release 2.1, planned and measured (run g21-route-1)
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - planned
     - measured
   * - clusters
     - about 40
     - 48
   * - spare cells
     - about 560
     - 672 (14 a cluster)
   * - cell area of the clusters
     - about 60 um2
     - 72.8 um2
   * - clock sinks added (spare flops)
     - 80
     - 96, 94 on ``clk_core`` and 2 on ``clk_fabric``
   * - utilization at the floorplan
     - about 53.8%
     - 53.90%, and 53.45% without the spares
   * - utilization of the routed block
     -
     - 59.21%, and 58.76% without the spares
   * - distance of the farthest logic cell from a cluster
     - about 15 um
     - 12.41 um in a straight line, 17.4 um along right angles

The 96 spare flops count against the insertion delay of 350 ps and the skew
of 80 ps like every other sink. The clock network drew 4.67 mW in release
2.0 (sign-off run g12-2). With the spares it draws 4.87 mW (sign-off run
g21-1), 0.20 mW more. The clock report of run g21-route-1 gives an insertion
delay of 231.8 ps and a skew of 35.3 ps at SS, which is 1.6 ps and 3.4 ps more
than the clock report of run g12-route-2.

Timing budget
-------------

The port delays of the 1.06 GHz block are kept in picoseconds, 425 ps in and
380 ps out on the coefficient and residual streams and 1.25 ns each way on
AHB-Lite. Every core-clock budget inside the block therefore loses the full
110 ps by which the period shrinks.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - budget
     - derivation
     - value
   * - core period less setup uncertainty, at SS
     - 833 - 28
     - 805 ps
   * - accumulator loop, for the AND gate and the adder
     - (805 - setup - local skew) / 1.05 - clock-to-output
     - about 650 ps (estimate)
   * - input port to first flop
     - 833 - 425 - 28
     - 380 ps
   * - last flop to output port
     - 833 - 380 - 28
     - 425 ps
   * - AHB-Lite, each way
     - 2,500 - 1,250 - 28
     - 1,222 ps
   * - scan ports, each way
     - 10,000 - 4,000 - 28
     - 5,972 ps
   * - SRAM clock to output
     - 218 ps in the typical-only Liberty view of the kit, plus 10%
     - 240 ps (estimate)

The accumulator loop runs from one accumulator bit to another. The two flops
share the clock path down to the clock gate of the lane and part below it. The
local skew of the last branch and OCV on the uncommon part therefore apply to
the loop. The AND gate and the 30-bit adder need about 300 ps (estimate), which
leaves about 350 ps of the loop budget. The adder that synthesis built is
deeper than that estimate. At 943 ps in release 1.0 the loop closed with a
worst setup slack of 77.8 ps at SS and a worst hold slack of 45.7 ps at FF
(accumulator-loop report of run route-2). The multiply is split over S3 and S4
because one 16x8 Booth product and a four-way sum exceed one cycle at SS.

Port budgets count from the mean clock arrival at the registers. The
insertion delay therefore cancels, and only the distance of a port register
from the mean counts. Each core-clock output is driven straight from a flop at
the pin, loaded from the buffer, with no logic after it.

The SRAM read path starts with the clock-to-output time of the macro. Its
Liberty view is typical-only, and sign-off adds 10% to it. The path then
keeps about 565 ps (estimate) for the row select in the channel, the route to
the array and the setup of the operand register.

Path classes at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

The RTL and the pipeline of the grade are exactly those of release 1.1. No
stage boundary moves, no flop is added, and the latency is that of release
1.0. The reason is the trial below, in which every path class meets 833 ps.

Synthesis at 833 ps (run g12-synth-1) missed the clock by 55.9 ps before
repair, on 101 endpoints, with the latest paths through the coefficient ROM.
After placement repair on the 1.0 die every class meets, and it still meets
after routing. The table gives the worst setup slack at SS into each pipeline
class and from or to each port group, from ``make path-classes``, with the
port budgets counted from the mean clock arrival. Scan flops, clock gates,
5% OCV and the 28 ps setup uncertainty are included. The figures come from
the flow's own timer and extraction, not from sign-off.

.. list-table:: Worst setup slack at SS by class (ps)
   :header-rows: 1

   * - class
     - placed, run g12-place-1
     - routed, run g12-route-1
   * - S1 SRAM read to operand register (estimate)
     - +141.1
     - +162.8
   * - S2 ROM and Booth recoding
     - +64.7
     - +40.9
   * - S3 Booth products
     - +36.1
     - +9.7
   * - S4 four-product sum
     - +40.4
     - +14.9
   * - S5 accumulator loop
     - +61.5
     - +40.4
   * - clock-gate enables
     - +391.2
     - +186.3
   * - ``resid_ready`` in
     - +83.4
     - +19.0
   * - ``coef_valid`` in
     - +132.3
     - +34.7
   * - ``rst_core_n`` in
     - +67.2
     - +58.7
   * - ``coef_data`` in
     - +247.0
     - +131.5
   * - ``coef_ready`` out
     - +186.3
     - +199.9
   * - ``resid_data`` out
     - +162.5
     - +148.5
   * - AHB-Lite, ``irq``
     - +842.2
     - +838.3

The changes proposed for the grade are not made, because no class needs them.
These were carry-save lanes (four carry-save rows in S3, two rows with the
rounding offset in S4 and a 3:2 row ahead of the accumulate add in S5), an
early decode of the ROM row ahead of the per-lane index registers, a
``resid_ready`` that drives only a load select and ``coef_*`` inputs loaded
in every cycle. The thinnest classes after routing are the Booth products (S3)
and the four-product sum (S4). Sign-off run release-2.0 on the layout of
release 2.0 (g12-route-2) gave a worst setup slack of +21.1 ps at SS and a
worst hold slack of +7.2 ps (shift mode, FF). Sign-off run g21-1 on the layout
of release 2.1 (g21-route-1) gave a worst setup slack of +22.9 ps at SS and a
worst hold slack of +12.3 ps (shift mode, FF).

From release 3.0 the class of clock-gate enables ends at the ``ENA`` pin of
every ICG cell, so that the enables of the gates that register-level clock
gating adds are followed from placement on. No enable may come from an input
port, because the gate's enable setup and its early gated clock take 80 to
110 ps from such a path. ``make path-classes`` lists the input ports in the
fan-in of each enable and fails if it finds one. At the placement of run
g30-spares-2 the ten gates (eight lanes, two bank halves) have +399.5 ps, and
no enable has a port in its fan-in.

Size
----

The architecture estimate was about 45,000 placed cells at 8 lanes against the
requirement's 50,000. The first synthesis gave 79,854 cells, because each lane
registered the constant bits of its own lane number into the matrix index and
so kept the whole coefficient table in its ROM slice. With those bits joined
after the register, each slice folds to its own rows (run records synth-1 and
place-1 in runs/).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - run
   * - first synthesis, whole ROM in every lane
     - 79,854
     - synth-1
   * - synthesis, eight SRAMs included
     - 40,980
     - synth-3
   * - placement, with scan flops and repair
     - 42,830
     - place-1
   * - routed, with the clock tree and hold buffers (taps and fill aside)
     - 43,844
     - route-2
   * - grade, synthesis at 833 ps, standard cells
     - 41,507
     - g12-synth-1
   * - grade, placement on the 1.0 die, with scan flops and repair
     - 43,368
     - g12-place-1
   * - grade, routed, with the clock tree and hold buffers
     - 44,659
     - g12-route-1
   * - release 2.0, routed (g12-route-2), counted by sign-off
     - 44,365
     - release-2.0
   * - release 2.1, placement with the spare clusters
     - 44,134
     - g21-route-1, place stage
   * - release 2.1, routed (g21-route-1), counted by sign-off
     - 45,339
     - g21-1

The placed count of release 1.0 lies 14% below 50,000, inside the 20% band,
and LANES stays at 8. The grade's placed count lies 13% below. Release 2.1
adds 672 spare cells, where about 560 were planned. Its placed count lies 12%
below 50,000 and its routed count, 45,339 in sign-off run g21-1, lies 9%
below.

The lane count was set for the 1.06 GHz block, and the grade keeps 8 lanes,
because its ID register and its function are those of release 1.1. A lane
count outside 8 would have needed more than a parameter change. A lane
count that does not divide 16 gains nothing at 16x16 with this mapping, so it
also needs a sequencer that spreads output groups across vectors, reviewed as
a change of architecture. At 6 lanes a 32x32 DCT-2 takes 3.0 cycles a sample,
above the 2.84 available at 1.06 GHz. At 7 lanes a 16x16 block takes 384
cycles against 2,048 / 7 = 293.

SLVT cells may make up at most 35% of the cells. LVT is unrestricted. The
routed grade has 5.0% SLVT cells (g12-route-1), and release 2.1 has 5.5%
(g21-route-1).

Sign-off
--------

The grade is signed off as one level, ``chenab_itx_g12``, whose top module
is ``chenab_itx``, with no hardened partition. About 45,000 cells and eight
macros time and sign off flat within the memory of the machine, and a lane
partition would add a second clock tree to the 80 ps skew budget. Sign-off
times the flat layout, which makes its timing the flat timing of the block.
The constraints name the clocks ``clk_core`` and ``clk_fabric`` and the modes
``func`` and ``shift``.

The configuration is ``signoff/chenab_itx_g12.toml``. It includes the grade's
limits (``signoff/chenab_itx_g12.limits.toml``), which are locked and are
those of the 1.06 GHz block with the core clock at 833 ps and 2.83 mW for
each SRAM. It also includes the settings that every layout of the block
shares (``signoff/chenab_itx_common.toml``), which are the SRAM model, the
two modes, the scan ports inserted in the layout, the functional budget of
the scan ports, the clock crossings and the AHB-Lite inputs that the block
does not read. The configuration adds these of its own:

* a ``[frozen]`` table whose start is ``flow/release_1.0_outline.def``, and
  which keeps the ports, pins, pin order and outline of the routed 1.0
  layout,
* a goal that holds ``ir_drop_pct`` to at most 2.48%,
* the nine planted faults of the design review (Chenab-ITX verification,
  section Design-review faults),
* two planted faults of the register clock gates of release 3.0 (Chenab-ITX
  verification, section Clock-gating faults).

The locked limits also hold the die area between 16,577 and 16,579 um2.
Release 2.2 is judged by a configuration of its own, which includes the same
limits and settings (section Sign-off of release 2.2).

The testbench prints three figures, which the limits check.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - line
     - source
     - limit
   * - ``FIGURE lanes N``
     - LANES field of the ID register
     - 6 to 12
   * - ``FIGURE array_cycles_16x16 N``
     - steady-state cycles between 16x16 blocks in the workload run
     - N x lanes at most 2,048
   * - ``FIGURE array_stall_cycles N``
     - ARRAY_STALL_CYCLES after the alternating run
     - 0

Short scripts of the project cover what the sign-off command does not
measure.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - script
     - checks
   * - clock tree
     - insertion delay and skew over all register and SRAM clock pins, at
       each corner
   * - cell mix
     - SLVT share of the cells
   * - floorplan
     - utilization, aspect ratio, pin sides, macro orientation and channels,
       routing layers, scan chains, spare clusters in their places
   * - scan shift
     - a shift simulation through each chain
   * - reset
     - a four-state simulation in which no control output is unknown after
       reset
   * - accumulator loop
     - the worst loop slack of each lane at SS and FF, with the earliest and
       latest clock arrival over its 30 accumulator flops
   * - path classes (``make path-classes``)
     - the worst setup path at SS into each pipeline class, into the enable
       of every clock gate, and from or to each port group, with port budgets
       counted from the mean clock arrival. From release 3.0 it fails where
       an input port is in the fan-in of a clock gate's enable.
   * - spare report (from release 2.1)
     - the spare count by cell, each cluster's clock beside the clock of its
       nearest registers, the largest distance along x plus y from a logic
       cell to its nearest cluster (at most 15 um from release 3.0), and the
       utilization with and without the spares

Metal-only ECO stage
--------------------

Release 2.1 adds a stage (``flow/eco.tcl``) that changes the routed layout in
the metal layers only, using the spare cells. It reads the routed database of
release 2.1 and a change list in ``eco/``, makes the connections that the
list gives, and routes only the nets of the list on the flow's signal layers
M2 to M7, with M1 for pin access only and every other net held where it is.
It writes the DEF, netlist, SPEF and GDS of the changed layout. The other nets
are held because the router, left to itself on a routed database, also moves
neighbouring wires and the clock trunks, and hold at FF has little margin.
Release 2.0 had +7.2 ps in shift and +8.0 ps in func (sign-off run
release-2.0), and the layout of release 2.1 has +12.3 ps in shift
and +12.9 ps in func (sign-off run g21-1).

Running the stage
~~~~~~~~~~~~~~~~~

A change list name selects the run (``ECO_NAME``). For the name ``drill``,
``make eco-drill-start`` writes the frozen start DEF,
``build/eco/drill/start.def``, from the routed database ``6_final.odb``, and
``make eco-drill`` runs the stage on ``eco/drill.eco`` and writes
``7_eco.def``, ``7_eco.v``, ``7_eco.spef`` and ``7_eco.gds`` into
``build/eco/drill``. The names ``rehearsal`` and ``eco2`` work the same way,
with the change lists ``eco/rehearsal.eco`` and ``eco/done_on_idle.eco`` and
the results in ``build/eco/rehearsal`` and ``build/eco/eco2``. The stage has
five steps.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - step
     - what it does
   * - ``patch``
     - applies the change list to the routed database. It stops on any cell
       added, removed, moved or resized, a pin left open, a net with no
       driver, two drivers or no load, and a net count other than the list's.
       The touched nets keep their old wires in the patched DEF.
   * - ``prune``
     - trims each existing net that lost a pin. Every via or wire that lands
       on the released pin is removed, and so is the stub that then leads only
       to it, up to the junction. It then plans the route of each net: a new
       net is routed whole, and an existing net that gained a pin gets only a
       branch from its kept segment nearest to that pin.
   * - ``route``
     - routes only the new nets and the branches, in a scratch session in
       which every other net is held as fixed special wiring. A branch net
       holds its own kept wire the same way, and keeps only the gained pins
       and a temporary block pin on the nearest kept segment as the target.
   * - ``splice``
     - puts the new nets and the branches into the pruned DEF. A kept net's
       statement is its old wiring without the pruned pieces, with the
       branch's paths added after it, and its other paths stay as they were.
   * - ``write``
     - runs the router's DRC over the block, and writes the DEF, netlist,
       SPEF and GDS

After these steps, ``scripts/eco_def_compare.py`` compares the start DEF
with the result. It fails the stage if any cell or any net outside the list
has changed, if a kept net lost a shape that is no stub of a released pin, if
a wire still touches a released pin, or if a listed net's pins are not all
joined by its wiring. For each listed net it reports the shapes kept, removed
and added. ``make eco-drill-signoff`` then runs ``signoff run
signoff/chenab_itx_g12_drill.toml`` on the result.

Where a kept wire runs through a released pin's own metal (some full adder
and scan flop pins have M2 shapes), removing the pieces that touch the pin
would split the net. The prune step then stops and names the net, and the
change must release another pin or be planned by hand.

Change list
~~~~~~~~~~~

A change list is written in spare instances, their pins and the nets of the
design, with the names of the routed database. It has one operation a line,
and ``#`` starts a comment that runs to the end of the line. The operations
run in order.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - operation
     - line in the change list
   * - give the number of nets whose connections change, which the stage
       checks
     - ``nets COUNT``
   * - create a net
     - ``new NET``
   * - take a pin off its net, such as a spare input off its tie
     - ``release INSTANCE/PIN``
   * - put a free pin on an existing or a new net
     - ``connect INSTANCE/PIN NET``
   * - move an unused spare input to the cluster's low tie
       (``spare_<column>_<row>_lo``) or high tie (``spare_<column>_<row>_hi``)
     - ``tie INSTANCE/PIN low`` or ``tie INSTANCE/PIN high``

The stage refuses any other word, such as ``add``, ``remove``, ``move`` or
``resize``.

What the stage refuses
~~~~~~~~~~~~~~~~~~~~~~

The stage changes connections and wires, never cells. It refuses a change in
which any cell is added, removed, moved or resized, and one in which any net
outside the change list is rerouted. It also refuses a list that leaves a pin
open, gives a net no driver, two drivers or no load, or changes another number
of nets than its ``nets`` line gives. A fix that needs a new cell, or a cell
in another place, is not a metal-only change and needs new base layers.

Sign-off of a change
~~~~~~~~~~~~~~~~~~~~

Each change is judged by a sign-off configuration of its own, under a name of
its own so that its rows in the run record stand beside those of the grade.
It includes the grade's limits and shared settings, so the change is held to
every target of the block. It adds:

* a ``[frozen]`` table whose start is the routed layout of release 2.1, the
  DEF that ``make eco-drill-start`` writes, with ``keep`` holding
  ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and
  also ``logic`` for a change that leaves the function alone, such as the
  drill,
* ``layers`` in the frozen table, naming the layers that must stay as they
  are in the start, with their wires, vias and fill. The drill's
  configuration lists V7, M8, V8, M9, V9 and Pad, so M1 to M7 and the vias V1
  to V6 are free for the stage,
* goals of 0 on ``cells_added``, ``cells_removed``, ``cells_moved`` and
  ``cells_resized``,
* a goal on ``nets_rerouted`` of the number of nets in the change list.

A change of function leaves ``logic`` out of ``keep`` and brings the bench of
its new function.

The drill
~~~~~~~~~

Release 2.1 tries the stage on a drill that leaves the function unchanged.
Its change list, ``eco/drill.eco``, puts the inverter pair ``inv0`` and
``inv1`` of cluster ``spare_52_7``, at the register unit on ``clk_core``,
between the interrupt enable bit ``u_regs.irq_enable[0]`` (net ``_00126_``)
and its two functional loads. It also moves input B of
``spare_52_7_nand0`` to the high tie. It changes 5 nets, ``_00126_``,
``spare_52_7_lo``, ``spare_52_7_hi`` and two new nets. The configuration
``signoff/chenab_itx_g12_drill.toml``, named ``chenab_itx_g12-drill``, judges
it with ``logic`` kept. The drill tests the stage and the reach of the
spares, and it is not released.

Run drill-1 (``make eco-drill-signoff ECO_SIGNOFF_ARGS=--record``) judged the
drill. Its hold slack at FF equals that of release 2.1 within 0.001 ps in
both modes, and its setup slack is unchanged.

.. list-table:: Drill against release 2.1
   :header-rows: 1

   * - figure
     - release 2.1
     - drill
   * - ``nets_rerouted`` and its goal
     -
     - 5, goal 5 (run drill-1)
   * - cells added, removed, moved and resized
     -
     - 0, 0, 0 and 0, goals 0 (run drill-1)
   * - hold slack at FF, func
     - +12.9 ps (run g21-1)
     - +12.9 ps (run drill-1)
   * - hold slack at FF, shift
     - +12.3 ps (run g21-1)
     - +12.3 ps (run drill-1)
   * - verdict
     - SIGNOFF PASS, 31 checks passed (run g21-1)
     - SIGNOFF PASS, 29 checks passed (run drill-1)

Making a change
~~~~~~~~~~~~~~~

As the block's ECO engineer, you make a metal-only change in these steps.

1. Pick a cluster on the clock of the registers that you change, as near the
   change as you can. The spare table in Chenab-ITX integration, section
   Spare cells, gives each cluster's place, clock and free cells. Do not take
   a spare flop of the other clock, because it would make a crossing without
   a synchronizer, which the crossing check fails.
2. Write the change list in ``eco/``. Release each spare input that the
   change uses from its tie, connect the pins to their nets, and move each
   unused input of a used gate to the tie that gives the gate the function
   you need.
3. Run the stage on the routed layout of release 2.1 with your change list
   (``make eco-drill ECO_LIST=eco/<change>.eco``). The results are written
   into ``build/eco/drill``.
4. If the change lies near the thinnest hold paths, check hold at FF in both
   modes before you take it. In release 2.1 these are the two worst hold
   paths at FF of sign-off run g21-1, from ``ahb_hwdata[1]`` to
   ``u_reg_bridge.request_wdata[1]`` in shift mode (+12.3 ps), and from
   ``u_transpose_write.queued_word[60]`` to the scan input of
   ``g_lane[2].u_lane.operand_reg[33]`` in func mode (+12.9 ps). In release
   2.0 the thinnest path ran from ``scan_in[0]`` to the first flop of chain 0
   (``u_type_resolver.entry[2][5]``), with +7.2 ps at FF in shift mode
   (sign-off run release-2.0). The chains of release 2.1 were stitched again
   with the spare flops, and ``scan_in[0]`` now reaches
   ``u_type_resolver.entry[0][54]`` first, with +29.4 ps at FF in shift
   and +30.2 ps in func (``make hold-paths`` on the layout of run
   g21-route-1).
   Run ``make hold-paths`` with ``OWN_DEF`` and ``OWN_SPEF`` set to the DEF
   and SPEF of the changed layout. It reports hold at FF in both modes with
   the 5% derate of sign-off. You can instead run the slack check of the
   change's configuration alone (``signoff run`` with ``--only slack``) and
   compare its hold slack at FF with the +12.9 ps in func and +12.3 ps in
   shift of release 2.1.
5. Run the whole sign-off configuration of the change, as
   ``make eco-drill-signoff`` does for the drill. It must give
   SIGNOFF PASS, frozen check and goals included, and the scan shift check
   must pass on the changed netlist with the chain file of release 2.1.
6. Run ``make eco-own-checks`` with the change's ``ECO_NAME`` and
   ``ECO_LIST``. It runs the own checks on the outputs of the stage, the
   spare report against the change list included, and every check must
   pass. The report fails on a spare that is connected otherwise than unused
   and that the list does not name.

Release 2.2
-----------

Release 2.2 adds DONE_ON_IDLE, a mode bit in CTRL that raises the BLOCK_DONE
interrupt when the block drains instead of once for each output block. The
change is made in metal only, with the spare cells, on the routed layout of
release 2.1. The cells, their places and the layers from V7 up stay those of
release 2.1, and only the wires of M1 to M7 and the vias V1 to V6 change.

The tree's RTL, testbench, model and scripts stay those of release 2.1, so
``make`` rebuilds the database of release 2.1 byte for byte. The changes of
release 2.2 to the RTL and the testbench are the patches ``eco/rtl.patch``
and ``eco/bench.patch``. ``make eco2-src`` applies them to a copy of the
sources in ``build/eco2/src``, and ``make eco2-synth`` synthesizes that copy
with the release's script.

DONE_ON_IDLE
~~~~~~~~~~~~

CTRL bit 1, DONE_ON_IDLE, resets to 0, and BLOCK_DONE then sets as in release
2.1. With the bit at 1, the BLOCK_DONE event is raised in the core cycle after
STATUS.BUSY falls, that is after the ``resid_last`` transfer that leaves no
block accepted and not yet output. BLOCKS_OUT, the error bits of IRQ_STATUS
and ERR_BLOCK keep their events, and ID reads version 3. The cycles of the
mode and the outcome of a CTRL write, a header, a clear of BLOCK_DONE or a
core reset near a block's end are given in Chenab-ITX interface, sections
BLOCK_DONE on drain and Where requests meet.

The event marks a drain, not the end of a CTU. A burst whose every header is
accepted before the previous block's ``resid_last`` transfer gives one event.
A gap inside the burst that lets the block drain gives one more, and a paced
stream that drains after each block gives one event for each block, as in
release 2.1. At the 4K60 load BUSY falls after almost every transform block
unless the parent sends a CTU's blocks as one burst, because a 16x16 block
takes far less time than one instance has for it.

.. list-table:: A 16x16 block at the 4K60 load
   :header-rows: 1
   :widths: 44 40 16

   * - quantity
     - derivation
     - value
   * - core cycles that one instance has for the block
     - 3.22 cycles a sample (section Throughput) x 256 samples
     - about 824
   * - core cycles from its header to its ``resid_last``
     - 256 array cycles (section Schedule), the pass-1 retire wait and the
       pipeline
     - about 280 (estimate)
   * - idle core cycles after the block, at an even pace
     - 824 - 280
     - about 540

The driver therefore counts blocks with BLOCKS_OUT and takes the event only
as the sign that no accepted block is left (Chenab-ITX integration, section
Interrupt on drain).

Logic on the spares
~~~~~~~~~~~~~~~~~~~

The event at the input of IRQ_STATUS bit 0 is:

::

   idle        = busy_previous & !status_busy
   block_done  = (done_on_idle_delayed & idle) | (!done_on_idle & ev_block_done)

``ev_block_done`` is high in the cycle of the ``resid_last`` transfer
(cycle 0), and ``idle`` one cycle later, in the first cycle with
``status_busy`` low. The two sources of the event are therefore a cycle
apart. A select that read
``done_on_idle`` in both terms would lose the event when CTRL is written from
1 to 0 in the cycle of ``ev_block_done``, and would raise two when it is
written from 0 to 1 there. The idle term takes the bit delayed by one core
cycle instead, so both terms read the value of the cycle of ``ev_block_done``,
and no CTRL write in any cycle around a block's end loses or doubles the
event. Only IRQ_STATUS bit 0 takes the selected event. BLOCKS_OUT keeps
``ev_block_done``.

Three new registers hold the state. Each is a spare flop of the clusters at
the register unit, ``spare_42_6`` and ``spare_52_7``, which are on
``clk_core`` (review finding S3 of release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - register
     - content
     - reset
   * - ``done_on_idle``
     - CTRL bit 1
     - synchronous core reset to 0, made by the gates at its D pin
   * - ``done_on_idle_delayed``
     - ``done_on_idle`` one core cycle later
     - none. It follows ``done_on_idle``, which is low from the first cycle
       of the core reset, so it is low from the second.
   * - ``busy_previous``
     - ``status_busy`` one core cycle later
     - none. It follows ``status_busy``, which the core reset clears at its
       first edge, so it is low from the second cycle of the reset.

The minimum core reset of 16 cycles leaves all three low before the reset
ends. The four-state reset check of the patched RTL and of the changed
netlist must show no unknown value on them after the reset.

Ten spare gates make the logic around the flops. The table gives each spare
cell that the change list ``eco/done_on_idle.eco`` uses, with the nets of
release 2.1 that it reads.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - spare cell
     - function
     - inputs
   * - ``spare_42_6_dff0``
     - ``done_on_idle``
     - D from ``nor0``
   * - ``spare_42_6_dff1``
     - ``done_on_idle_delayed``
     - D from ``inv0``
   * - ``spare_52_7_dff0``
     - ``busy_previous``
     - D from ``spare_52_7_inv0``
   * - ``spare_42_6_inv0``
     - ``done_on_idle`` from dff0's QN
     - ``scan_link_1_541``
   * - ``spare_42_6_oai0``
     - inverted next value of ``done_on_idle``
     - the CTRL write (``_43869_``) and its complement (``_43868_``), write
       data bit 1 (``_08460_``), ``done_on_idle``
   * - ``spare_42_6_nor0``
     - next value, low in reset
     - ``oai0``, the core reset (``net1758``)
   * - ``spare_42_6_nor1``
     - CTRL read of bit 1
     - the inverted CTRL read select (``_07735_``), dff0's QN
   * - ``spare_42_6_xor0``
     - read value of bit 1
     - the old read value (``_07745_``), ``nor1``
   * - ``spare_52_7_inv0``
     - STATUS.BUSY
     - the inverted BUSY (``_07708_``)
   * - ``spare_52_7_nor0``
     - ``done_on_idle_delayed & busy_previous``
     - the QN of both flops
   * - ``spare_52_7_aoi0``
     - inverted event
     - ``nor0``, the inverted BUSY, dff0's QN of ``spare_42_6``,
       ``ev_block_done`` (``net3119``)
   * - ``spare_52_7_inv1``
     - event, into both ``ev_block_done`` inputs of IRQ_STATUS bit 0's gate
       ``_45491_``
     - ``aoi0``
   * - ``spare_52_7_xor0``
     - read value of bit 8
     - the old read value (``_07871_``), the ID read select (``_07766_``)

The old read value of bit 1 is low whenever CTRL is read, and that of bit 8
whenever ID is read, so an XOR gate adds each new term. The spare flops have
only a QN output, so each register reaches its loads inverted. QN already
drives the next scan input of its chain, and the change adds its loads to
that net. The flops stay in their scan chains and only their D pins move, so
the block stays full scan. No grid cluster was needed.

The reset term reads ``net1758``, a late branch of the core reset's buffers.
A first trial on ``net1634``, the first inverter after the port buffer, left
hold from ``rst_core_n`` to ``done_on_idle`` at +6.1 ps at FF in the ECO
stage's own timing, the thinnest path of the block. The CTRL write mux is
the OAI22 of ``spare_42_6`` rather than its AOI22, because a first route to
the AOI22 left an end-of-line fault on M2 between the nets of its B pins.

Finding the change list
~~~~~~~~~~~~~~~~~~~~~~~

The change list is ``eco/done_on_idle.eco``, in the syntax of section Change
list. It is found from the patched synthesis by function, as ECO 1 was found
for release 1.1. ``make eco2-difference`` gives the nets of the routed
netlist of release 2.1 and of the patched synthesis signatures of random
patterns, with the registers, the SRAM outputs and the ports as shared inputs
and ``scan_en`` low. Nets with equal signatures are then proved equal by the
Z3 solver, and only a proved net is reused. The run also searches the routed
netlist for named functions of registers and ports (the CTRL write, the read
selects of CTRL and ID, write data bit 1, ``ev_block_done``, BUSY and the
core reset) and for their complements, and proves each net it lists.

The difference finds 3 new registers and 3 changed endpoints, the D inputs
of IRQ_STATUS bit 0 and of bits 1 and 8 of the read response register. Of
7,275 endpoints, about 6,780 unchanged ones are proved and about 490 rest on
their signatures, because the solver does not decide them in 300 ms. These
are the lanes' product and sum registers, as in ECO 1, and the count moves by
a few from run to run with the solver's time-outs. The 96 spare flops are the
removed endpoints. The patched synthesis builds the three changed cones anew
with 25 gates of its own choice, so the change list is written by hand on
the spare cells, from the proved nets, and sign-off's equiv check proves the
ECO's netlist equal to the patched synthesis.

Long nets
~~~~~~~~~

``ev_block_done`` and ``status_busy`` come about 100 um from the residual
port logic on the east edge to the register unit on the south edge. On a
long net a new route changes the delay to the loads that the net already has,
such as the BLOCKS_OUT counter, and the stage of release 2.1 took the wires
off each net whose connections change and routed it anew. The drill did not
try such a net, because its nets lay within a few micrometres of one cluster.

From release 2.2 the stage keeps the existing wire of a net that gains or
loses a pin. Its prune step trims the branch of a released pin back to where
it leaves the rest of the net. Its route step routes a new net whole, and
routes only a branch from a gained pin to the part of the kept wire nearest
to it, with the kept wire held. The splice step then adds the branch's paths
to the kept ones. Where an old net keeps no segment, because every old load
was released, the branch starts from the kept via on the driver's pin. The
make variable ``ECO_WHOLE`` names existing nets that are routed whole all the
same, with its reason beside it, and the DEF comparison accepts the loss of
their old wire only for those.

In the layout the long runs of both signals lie ahead of repair buffers, so
the nets that the change list touches are the last stretch at the register
unit: ``net3119`` (14 um of wire after the change) for ``ev_block_done`` and
the inverted BUSY ``_07708_`` (11 um). The longest touched net is the core
reset's ``net1758`` (85 um, 19 pins), which gains one load and keeps its 175
shapes. The rehearsal tried a branch on the long ``ev_block_done`` net
``net3118`` itself.

Rehearsal
~~~~~~~~~

A rehearsal that leaves the function alone comes before the change. Its
change list, ``eco/rehearsal.eco``, adds one spare gate input at the register
unit as a load of one of the two long nets. The configuration
``chenab_itx_g12-rehearsal`` judges it in run rehearsal-1 with ``logic``
kept, as section Sign-off of a change gives for a change that leaves the
function alone. The setup slack at SS and the hold slack at FF at each
existing load of the net are compared with those of run g21-2.

Run rehearsal-1 gave SIGNOFF PASS with 29 checks passed, 0 cells changed and
2 nets rerouted. The input went on ``net3118``, the 49 um stretch of
``ev_block_done`` ahead of the register unit. The net kept all 60 of its
shapes and gained a branch of 5.5 um. Each of its three existing loads lost
about 7 ps of setup slack at SS, from the added capacitance, and gained about
3 ps of hold slack at FF (runs/eco-rehearsal.rst). The run record of release
2.2 gives the same comparison for the nets of its change.

Sign-off of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 is judged by ``signoff/chenab_itx_g12_eco2.toml``, named
``chenab_itx_g12-eco2``. It includes the grade's limits and shared settings,
so every target of release 2.1 holds at 833 ps. It reads the patched design
description (``build/eco2/design.json``), the patched synthesis, and the
ECO's DEF, GDS and netlist. It adds:

* a ``[frozen]`` table whose start is the DEF that the ECO stage writes from
  the routed database of release 2.1, with ``keep`` holding
  ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and
  ``layers`` holding V7, M8, V8, M9, V9 and Pad,
* goals of 0 on ``cells_added``, ``cells_removed``, ``cells_moved`` and
  ``cells_resized``, a goal on ``nets_rerouted`` of the change list's
  ``nets`` count, and ``ir_drop_pct`` at most 2.48%,
* ``[[fault]]`` entries for the new function.

``logic`` is not kept, because the function changes. The equivalence check
against the patched synthesis and the rtl check against the patched RTL
prove the metal netlist, and the patched testbench proves the RTL.

Sign-off's mutants are drawn over the whole design and seldom land in ten
gates, so the faults below are planted in the RTL patch. Each entry names
the testbench run that must fail on it. The bench cases of the mode are in
``test=regs,seed=7``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - fault
     - planted as
   * - select stuck at ``ev_block_done``
     - IRQ_STATUS bit 0 takes ``ev_block_done`` in both modes, as in release
       2.1
   * - idle term a cycle early
     - the idle term, and with it the drain event, comes in the cycle of
       ``ev_block_done`` instead of the cycle after it
   * - BLOCKS_OUT counting the selected event
     - BLOCKS_OUT counts the event of IRQ_STATUS bit 0 instead of
       ``ev_block_done``
   * - no read-back of CTRL bit 1
     - CTRL bit 1 reads 0
   * - version left at 2
     - ID reads 0x4954_0208
   * - undelayed select
     - the idle term takes ``done_on_idle`` instead of
       ``done_on_idle_delayed`` (review finding D2)

Run eco2-1 passed every check of ``chenab_itx_g12-eco2`` but the record,
which had no rows yet, and run eco2-2 (``--record``) gave SIGNOFF PASS with
30 checks. Both caught all six faults, counted 0 cells added, removed, moved
or resized and 25 nets rerouted, and read the same setup, hold, clock, IR and
power figures as run g21-2 of release 2.1 (runs/eco2.rst).

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

At commit c44df4b the tree's RTL and testbench were those of release 2.1.
The bench, coverage and mutant runs of ``make test`` there used
``chenab_itx_g12-eco2``, and the lock check and the flow lane stayed on the
tree. Both sets of function runs, each with testbenches of its own to
compile, would have taken CI past its time of about 20 minutes (review
finding D5). ``make signoff`` at that commit runs both configurations, the
grade's on the rebuilt layout of release 2.1 and ``chenab_itx_g12-eco2`` on
the layout of the change.

Register clock gating (release 3.0)
-----------------------------------

Release 3.0 takes power out of the standard cells by stopping the clock of
registers while they hold. A register group, which is one RTL register or one
entry of a buffer, is clocked through its own ``itx_clock_gate`` when it loads
in few cycles of the workload. The gate's enable is the group's load
condition, and the recirculating hold select in front of the flops is
removed. The flops then load their next value on every edge that the gate
passes. The ports behave exactly as in release 2.2 in every cycle. The lanes
and the bank halves keep the gates of earlier releases (section Clock
gating), and the SRAM clocks and chip enables are unchanged.

These rules hold for every gate of the release:

* The enable is computed from flops of the block and never from a port. The
  gate needs about 57 ps of enable setup at SS, against 25 to 36 ps at the D
  pin of a scan flop, and it sits above its flops in the clock tree, so its
  clock pin sees each edge earlier than they do by the gate and the buffers
  below it. A path into an enable therefore loses 80 to 110 ps against the
  same path into a flop. The paths from ``resid_ready``, ``coef_valid``
  and ``rst_core_n`` keep only 19.0 to 58.7 ps (section Path classes at
  833 ps), so they would fail (review finding P2 of release 3.0).
* Where a load condition contains a port, the port term stays in the
  register's load select and the gate takes only the part that flops drive.
  Such a register keeps its hold select.
* A register with a synchronous reset stays on the ungated clock, or its
  gate's enable and its load both take a registered copy of ``rst_core_n``.
  The register then leaves reset one cycle after the port, which the minimum
  core reset covers (section Minimum reset lengths).
* ``scan_en`` drives the SE pin of every gate, so every gate is open in
  shift mode and the chains shift through gated flops like any others.

Break-even width
~~~~~~~~~~~~~~~~

A gate pays when the clock energy that its closed cycles save in the flops
behind it exceeds the energy of the gate and its enable. The figures below
are read from the kit's typical Liberty views (TT, 0.7 V, 25 C) for one cycle
of 833 ps, with a slew of 20 ps on the clock and the enable. Both supply pins
are summed, as OpenSTA sums them. Between slews of 10 and 80 ps the closed
gate's figures rise by up to 15%, the flop's change by under 2%, and no
break-even width below moves by more than one flop. The flops are
``SDFHx1_ASAP7_75t_R``, into which the scan swap turns the ``DFFHQNx1`` of
synthesis. In the synthesized netlist of
this release before gating, 6,515 of the 6,560 flops are ``DFFHQNx1`` and
5,924 of them RVT. The hold select of one bit is the inverter after QN and the
AND-OR cell in front of D, ``INVx1`` and ``AO32x1`` in that netlist. The
enable decode is taken as one ``AND2x2`` into the gate's enable pin.
``python3 scripts/gate_break_even.py`` prints these figures.

.. list-table:: Energy per cycle at TT (fJ)
   :header-rows: 1
   :widths: 70 30

   * - item
     - energy
   * - ``SDFHx1`` clock pin, data held, shift off
     - 1.210
   * - ``SDFHx1`` clock pin capacitance (0.477 fF) charged
     - 0.234
   * - hold select of one bit, leakage
     - 0.0001
   * - ``ICGx1`` clock pin, gate open
     - 0.827
   * - ``ICGx1`` clock pin, gate closed
     - 0.337
   * - ``ICGx1`` clock pin capacitance (2.19 fF) charged
     - 1.074
   * - ``ICGx1`` gated clock output, gate open, 64 flops
     - 0.554
   * - enable decode, one rise and one fall
     - 1.259

A held flop costs 1.444 fJ a cycle, and a closed gate 1.411 fJ. For a group
of N flops that loads in a share a of the cycles, gating saves N x (1 - a) x
1.444 fJ a cycle. It costs 1.074 + a x (0.827 + 0.554) + (1 - a) x 0.337 fJ
for the gate and min(a, 1 - a) x 1.259 fJ for the enable, the second term
being the most enable bursts that a share a allows. The smallest group that
gains is then:

.. list-table:: Break-even width by load share
   :header-rows: 1
   :widths: 25 25 25 25

   * - load share a
     - gate (fJ)
     - saved per flop (fJ)
     - break-even (flops)
   * - 0
     - 1.41
     - 1.444
     - 1
   * - 0.10
     - 1.64
     - 1.299
     - 2
   * - 0.25
     - 1.98
     - 1.083
     - 2
   * - 0.50
     - 2.56
     - 0.722
     - 4
   * - 0.75
     - 2.50
     - 0.361
     - 7
   * - 0.90
     - 2.47
     - 0.145
     - 18

A group therefore pays from 2 flops if it loads in at most a quarter of the
cycles, from 4 at half and from 18 at 90%. A register is gated only where its
width is above the break-even width at the load share that the ranking table
measures on the workload. That table is in the run record Power breakdown
of the 3.0 baseline (section Results), made from run g30-base-power on the
layout of the folded tree before gating. Its rows are cited below as G1, G2
and so on, and rows G1 to G15 name the same groups as the earlier ranking of
run g21-2. That record charges the enable on every load rather than on every
burst of loads, so its break-even widths are higher at high load shares (31
flops at 90%), and none of the groups below comes near either figure. The
hold select saves area but almost no power, because its output does not
switch while the register holds, and its data input is replaced by a flop D
pin of about the same capacitance.

The figures leave out the clock wire of each flop and the share of the clock
tree that a closed gate stops, which both add to the saving, and the wire of
the enable, which adds to the cost. The enable decode is counted in full,
although the hold select of release 2.2 already decodes the same load
condition. The estimates in the sections below are these figures at the
group's load share. The measured savings come from the ranking table and the
sign-off power check.

Input buffer
~~~~~~~~~~~~

Each of the 24 entries of the input buffer in ``itx_coef_in`` has its own
gate. An entry is written once for every 24 beats that the buffer takes, so on
the workload (16x16 blocks of 64 data beats every 256 cycles) each entry loads
in about 1% of the cycles.

.. list-table:: Input buffer gates
   :header-rows: 1
   :widths: 22 78

   * - item
     - value
   * - registers
     - ``buffer[0]`` to ``buffer[23]``, 64 flops each, 1,536 flops in all,
       24 gates
   * - enable of entry k
     - a write (``data_write`` or ``pad_write``) while ``write_pointer``
       equals k
   * - load
     - ``in_data`` on a data write and zero on a padding write, on every
       gated edge, with no hold select
   * - reset
     - none, as in release 2.2
   * - scan
     - ``scan_en`` opens all 24 gates
   * - expected saving
     - about 2.6 mW (estimate at a load share of 1%)
   * - reason
     - row G1 of the ranking table (2,600 uW), and review finding P1 of
       release 3.0, which names the two buffers as the largest groups that
       hold

The enable is driven by flops alone. ``data_write`` is decoded from the port
register (``in_valid``, ``in_first``) and the framing counters
(``block_open``, ``received``, ``expected``), and ``pad_write`` from
``pad_remaining`` and ``buffer_count``. The port register stands between
``coef_valid`` and the buffer, so no port reaches the gate.

Neither the entries nor their enable have a reset term, as the write
condition of release 2.2 had none. In the first cycle of a reset an entry can
therefore still load from the framing flops' old state, as it could in
release 2.2. ``buffer_count`` is zero after the reset, so no entry is read
before it has been written again.

Output buffer
~~~~~~~~~~~~~

Each of the 16 entries of the output buffer in ``itx_resid_out`` has its own
gate. The buffer takes up to two items a cycle from the assembly register, so
an entry can be loaded through either write port. On the workload (65 output
beats every 256 cycles) each entry loads in about 1.6% of the cycles.

.. list-table:: Output buffer gates
   :header-rows: 1
   :widths: 22 78

   * - item
     - value
   * - registers
     - ``entry[0]`` to ``entry[15]``, 65 flops each (the last flag and the
       beat), 1,040 flops in all, 16 gates
   * - enable of entry k
     - ``item_count`` is not zero and ``write_pointer`` equals k, or
       ``item_count`` is 2 and ``write_pointer + 1`` equals k
   * - load
     - ``item[0]`` when ``write_pointer`` equals k, else ``item[1]``, on every
       gated edge, with no hold select
   * - reset
     - none, as in release 2.2
   * - scan
     - ``scan_en`` opens all 16 gates
   * - expected saving
     - about 1.7 mW (estimate at a load share of 1.6%)
   * - reason
     - row G2 of the ranking table (1,759 uW), and review finding P1 of
       release 3.0, which names the two buffers as the largest groups that
       hold

``item_count`` and ``write_pointer`` are flops, and ``resid_ready`` takes no
part in a write, so no port reaches the gate. ``resid_ready`` stays in the
load select of the port register ``resid_data``, which is not gated. As with
the input buffer, an entry can load in the first cycle of a reset from the
old ``item_count``, and ``count`` is zero after the reset.

Header, context, transpose and assembly registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The smaller groups below load once a block, or in about one cycle in eight on
the workload, and every one is far above the break-even width at its load
share. Each group has one gate, whose enable is the group's load condition of
release 2.2, except for the input port register below. None of these
registers has a reset, and none of the enables contains a reset term, so
each group loads in a reset cycle exactly when it did in release 2.2.
``scan_en`` opens every gate. The saving is the net saving of the group's row
in the ranking table (rows G3 to G15), an upper bound measured on run
g30-base-power,
less the hold select where it stays.

.. list-table:: Gates of the smaller groups
   :header-rows: 1
   :widths: 22 30 30 8 10

   * - gate
     - registers (flops)
     - enable
     - row
     - saving (uW)
   * - input port register
     - ``in_first``, ``in_last``, ``in_data`` of ``itx_coef_in`` (66)
     - ``coef_ready``
     - G12
     - 85
   * - context queue, one gate per entry (4)
     - ``entry[i]`` of ``itx_type_resolver`` (4 x 56)
     - a header written to entry i, or a pop while i is below 3
     - G3
     - 381
   * - context of the block in pass 1
     - ``first_context`` of ``itx_sequencer`` (56)
     - ``context_pop``
     - G11
     - 95
   * - context of the block in pass 2
     - ``second_context`` of ``itx_sequencer`` (56, of which synthesis keeps
       43)
     - ``move``
     - G15
     - 73
   * - output header word
     - ``header_word`` of ``itx_sequencer`` (64)
     - ``end_pop``
     - G7
     - 109
   * - transpose write, primary slot
     - ``primary_second``, ``primary_half``, ``primary_macro``,
       ``primary_address``, ``primary_first``, ``primary_second_word`` of
       ``itx_transpose_write`` (139)
     - ``result_write``
     - G9, G10
     - 199
   * - transpose write, queued slot
     - ``queued_half``, ``queued_macro``, ``queued_address``,
       ``queued_word`` of ``itx_transpose_write`` (74)
     - ``primary_valid`` and ``primary_second``
     - G8
     - 102
   * - assembly register
     - ``item[0]``, ``item[1]`` of ``itx_resid_out`` (130)
     - ``item_count_next`` not zero
     - G6
     - 199
   * - pending output headers, one gate per entry (2)
     - ``header_entry[k]`` of ``itx_resid_out`` (2 x 64)
     - ``header_push`` while ``header_write_pointer`` equals k
     - G4
     - 218

The input port register is the one group whose load condition contains a
port. It loads on ``coef_valid`` and ``coef_ready``, so its gate takes only
the flop ``coef_ready``, and ``coef_valid`` stays in its load select together
with ``coef_ready``. The register keeps its hold select, and its clock runs in
every cycle in which ``coef_ready`` is high, whether a beat is offered or not.
Its saving is therefore at most that of row G12, which counts only the cycles
in which a beat is taken. ``in_valid`` keeps its reset and the ungated clock.

The other enables come from flops only. ``result_write``, ``item_count_next``
and ``header_push`` are decoded from the result tags and the header flop, a
gate or two after their flops. ``context_pop``, ``move`` and ``end_pop`` come
from the sequencer's issue decision, the latest of these enables. In the
placement of every gate (run g30-gating-place-3, ideal clocks) the worst of
the 63 enables kept +265.4 ps at SS, which leaves room for the 80 to 110 ps
that an enable loses to a built clock tree, and none of them starts at a
port. The path class of clock-gate enables follows every gate (section Path
classes at 833 ps).

The transpose-write slots keep ``primary_valid`` and ``queued_valid``, which
have a reset, on the ungated clock. The context queue loads the word behind
it on a pop and the new context on a header, through one select per entry,
and its last entry takes only the new context.

Measured power of the datapath gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With every gate of the sections above, and before the register unit's own
gates, the routed layout of run g30-gating-route-1 draws 18.74 mW in its
standard cells on the workload at TT (6.81 mW in flops, 8.56 mW
combinational and 3.38 mW in the clock network), against 24.74 mW in run
g30-base-power, and 51.97 mW in all. These figures come from the power check
alone (run gating-power). The layout's 3,458 hold buffers, most of them in
front of the scan inputs of gated entries, are counted in them. That layout
was stitched before the chains kept the flops of each gated clock together.

Register unit, bridge and slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register path has 318 flops in the synthesis of release 2.2 (207 in
``itx_regs``, 60 in ``itx_reg_bridge`` and 51 in ``itx_ahb_slave``). On the
workload most of them hold their value in almost every cycle. The activity of
sign-off run release-2.2 shows BLOCKS_IN and BLOCKS_OUT counting in 0.4% of
the core cycles and ARRAY_BUSY_CYCLES in 97.6%, while ARRAY_STALL_CYCLES and
the error capture never load. The response and request registers load only on
a register access, and the workload selects the slave in 0.2% of the fabric
cycles. Release 3.0 therefore moves eight groups of the path behind gates of
their own.

Section Break-even width gives the smallest group that pays. Every group
below has 15 flops or more and loads in under 1% of its clock's cycles, far
above the break-even width of 1 or 2 flops at such a share, on either clock.
A group of a few flops would save under 6 uW, which the wire of its gated
clock and of its enable can take back in layout, so the path gates only the
wide groups. A gate also removes the hold select of each flop whose enable
equals its load condition.

.. list-table::
   :header-rows: 1
   :widths: 17 9 24 6 22 22

   * - gate
     - clock
     - registers
     - flops
     - enable
     - reset
   * - ``u_regs.u_blocks_in_gate``
     - core
     - ``blocks_in``
     - 32
     - ``reset_delayed``, ``core_req_valid``, ``ev_header``
     - registered copy
   * - ``u_regs.u_blocks_out_gate``
     - core
     - ``blocks_out``
     - 32
     - ``reset_delayed``, ``core_req_valid``, ``ev_block_done``
     - registered copy
   * - ``u_regs.u_array_stall_gate``
     - core
     - ``array_stall_cycles``
     - 32
     - ``reset_delayed``, ``core_req_valid``, ``ev_array_stall``
     - registered copy
   * - ``u_regs.u_capture_gate``
     - core
     - ``err_valid``, ``err_kinds``, ``err_log2_width``, ``err_log2_height``,
       ``err_number``, ``open_log2_width``, ``open_log2_height``
     - 32
     - ``reset_delayed``, ``core_req_valid``, ``ev_header``, the three error
       events
     - registered copy
   * - ``u_regs.u_response_gate``
     - core
     - ``core_rsp_error``, ``core_rsp_rdata``
     - 33
     - ``core_req_valid``
     - none
   * - ``u_reg_bridge.u_response_gate``
     - core
     - ``response_error``, ``response_rdata``
     - 33
     - ``capture``
     - none
   * - ``u_reg_bridge.u_request_gate``
     - fabric
     - ``request_write``, ``request_index``, ``request_wdata``
     - 15
     - ``start``
     - none
   * - ``u_ahb_slave.u_read_data_gate``
     - fabric
     - ``ahb_hrdata``
     - 32
     - ``finish``
     - none

The flop counts are those that synthesis keeps. ``request_wdata`` keeps only
its 4 low bits, because no register has a writable bit above bit 3.

Each enable is an OR of flop outputs of the gate's own clock, or of gates fed
only by such flops, and no port reaches it (review finding P2 of release 3.0).
The AHB-Lite inputs, ``rst_core_n`` and ``rst_fabric_n`` arrive late in the
cycle, and the gate's enable setup together with the early gated clock would
take 80 to 110 ps from such a path. A port term therefore stays in the
register's load select. ``ahb_hrdata`` keeps ``rst_fabric_n`` and the
response's error flag in its load select, and its gate takes only ``finish``.
The write decode of the register unit reads ``core_req_index`` and
``core_req_write``, which are held registers of the fabric clock. It stays in
the load selects of the counters and the error capture, and their gates open
on ``core_req_valid`` for every access instead. The gates of the bridge's
request fields and of ``ahb_hrdata`` are on the fabric clock and take fabric
flops only.

The counters, the error capture and the open block size have a synchronous
reset. They clear from ``reset_delayed``, a flop that copies ``!rst_core_n``
in every core cycle, and the copy appears in both the gate's enable and the
load select. Such a register clears at the second core edge that samples the
reset low and takes its first new value at the second edge after the reset
rises. The copy is still high in the first cycle after the reset, and every
input that could load these registers then is low, because the core reset
clears all their sources (``issue`` of the bridge, the coefficient input,
the sequencer and the residual output) at the same edge. An assertion in the
register unit (``assert_quiet_after_reset``) checks this in every run of the
testbench. Copying the reset into the enable alone would not do, because the
gate would then open in the first cycle after the reset with a load select
that no longer clears, and a counter would count there.

The class ``register-path gate enables`` of ``make path-classes`` follows
these enables. In a placement of this RTL (``make place``, clocks still
ideal), its worst setup slack at SS is +234.8 ps, on the enable of
``u_capture_gate`` from the block framing of ``itx_coef_in``. The gate's
setup of 58.8 ps is inside that figure. The gate's clock pin will arrive
ahead of the flops' once the tree is built, and the slack leaves room for
that, but the tree was not built for this figure.

``scan_en`` drives the SE pin of every gate, so all gated flops shift in
scan mode as before. The gated registers of the fabric clock stay on chain 8
and those of the core clock on chains 0 to 7.

The estimated saving of each gate at TT on the workload uses the energies of
section Break-even width. It is the number of flops times 1.444 fJ, times the
share of cycles in which the gate is closed, less the gate's own energy at
that share (about 1.42 fJ), taken at 1.2 GHz for the core clock and 0.4 GHz
for the fabric clock. The open shares come from the flop activity of run
release-2.2, where a register access issues in 0.07% of the core cycles.
``reset_delayed`` costs one held flop (1.7 uW).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - gate
     - gate open on the workload
     - saving at TT
   * - ``u_blocks_in_gate``, ``u_blocks_out_gate``
     - 0.4% of core cycles
     - 0.054 mW each
   * - ``u_array_stall_gate``
     - 0.07% of core cycles
     - 0.054 mW
   * - ``u_capture_gate``
     - 0.5% of core cycles
     - 0.054 mW
   * - both ``u_response_gate``
     - 0.07% of core cycles
     - 0.055 mW each
   * - ``u_request_gate``
     - 0.2% of fabric cycles
     - 0.008 mW
   * - ``u_read_data_gate``
     - 0.2% of fabric cycles
     - 0.018 mW
   * - all eight, less ``reset_delayed``
     -
     - 0.35 mW

These groups stay on the ungated clock.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - reason
   * - ``array_busy_cycles`` (32)
     - counts in 97.6% of the core cycles
   * - ``access_write``, ``access_index``, ``access_bad`` of the slave (12)
     - load on the AHB address phase, whose terms are all ports
   * - ``irq_enable`` (4), ``ctrl_bit_depth`` and ``done_on_idle``
     - a gate would save under 6 uW
   * - ``irq_status``, ``irq_core``, ``header_in_block``, ``busy_previous``,
       ``done_on_idle_delayed``, the bridge's handshake flops and the
       synchronizers
     - take a new value in every cycle, or hold one or two bits

The gated registers keep the meaning of the faults planted in them. The faults
``r5_request_data_reset`` and ``r5_response_reset`` open the gate during the
reset and clear ``request_wdata`` with the fabric reset or the response with
the core reset, as they did on the ungated form. The fault
``p2_gate_reset_missing`` leaves ``reset_delayed`` out of the enable of
``u_blocks_in_gate``, so BLOCKS_IN keeps its count through a core reset, and
``test=resets,seed=6`` must fail on it.

Compact derivative (release 4.0)
--------------------------------

The compact derivative ``chenab_itx_g12_compact`` is the grade of release
3.0 in an outline at least 10% smaller, for a parent that places the block
anew. It has the RTL, bench, clocks, modes, port budgets and every other
limit of the grade, and the same 252 signal pins on the same edges in the
same order along each edge. Its die area must stay at or under 14,900 um2,
against the 16,578 um2 of release 1.0's outline. Both products are laid out
from one synthesized netlist by the same stage scripts.

Two products in one tree
~~~~~~~~~~~~~~~~~~~~~~~~

The make variable ``PRODUCT`` names the product, and every layout target,
own check, sign-off run and hand-off takes its files from it.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - ``chenab_itx_g12`` (drop-in, default)
     - ``chenab_itx_g12_compact``
   * - settings
     - ``flow/settings.tcl``
     - ``flow/settings.tcl``, then ``flow/settings_compact.tcl``
   * - outline file
     - ``flow/release_1.0_outline.def``
     - ``flow/compact_outline.def``
   * - layout and own checks
     - ``build/flow``, ``build/own``
     - ``build/compact/flow``, ``build/compact/own``
   * - sign-off configuration
     - ``signoff/chenab_itx_g12.toml``
     - ``signoff/chenab_itx_g12_compact.toml``
   * - hand-off views
     - ``chenab_itx`` in ``build/handoff``
     - ``chenab_itx_compact`` in ``build/compact/handoff``

The derivative's settings file is read only for the derivative, so no input
of the drop-in's stages depends on it. The drop-in's layout must stay byte
for byte that of release 3.0. ``make dropin-compare`` compares its final DEF,
netlist and GDS with the SHA-256 of release 3.0's files in
``flow/release_3.0_layout.sha256``, and CI compares its floorplan DEF the
same way.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

At the floorplan the synthesized netlist of release 3.0 has 36,865 cells of
5,225.7 um2 and eight macros of 2,889.2 um2, 8,114.9 um2 in all. The outline
is a rectangle at 1.6:1 with release 1.0's core inset of 1.08 um on every
side, and the core must hold whole sites (0.054 um) and rows (0.27 um).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 153.792 x 96.120 um, 14,782 um2 (10.8% below 16,578 um2)
   * - core
     - 151.632 x 93.960 um (2,808 sites by 348 rows), 14,247 um2
   * - utilization at the floorplan
     - 8,114.9 / 14,247.3 = 56.96%
   * - bank block with its halos
     - 80.5 x 44.8 um, 3,608 um2
   * - free core area for the cells
     - about 10,640 um2
   * - cell density after routing, at release 3.0's 6,169 um2 of logic cells
     - about 58%, against about 49% in the grade

One row more at 1.6:1 (154.440 x 96.390 um, 14,887 um2) is the largest
outline under the goal, so the first outline leaves one step and no more.
Inside the outline, the bank channels can narrow from 6.0 um to their
minimum of 5.0 um, which gives about 87 um2 back to the cells, and placement
padding and density settle the rest. The step up was to be taken only if
the first global route overflowed after those measures. In run c40-1 the
first global route had no overflow at 21.25% usage (18.27% in the grade), so
the first outline stands and the channels keep 6.0 um.

The requirements' starting utilization of 53% sized the 1.06 GHz block. The
derivative's outline is set by its area goal instead, and the floorplan
check prints its utilization beside this section's 57.0%.

``scripts/compact_outline.py`` writes the outline file (``make
compact-outline``) from ``outline_die`` in ``flow/settings_compact.tcl`` and
release 1.0's outline file. The floorplan check holds the derivative's die,
core, rows and aspect ratio to it.

Pins
~~~~

The pin script keeps each signal pin's edge, its layer and its order along
the edge from release 1.0's outline file, and places the pins on the new
edges by the rules of release 1.0's pin placement. No coordinate of 1.0 is
copied.

* ``clk_core`` lies on M7 at 1.5 um from the southwest corner, ``rst_core_n``
  on M4 at 3.5 um up the west edge, and ``clk_fabric`` and ``rst_fabric_n``
  on M5 at 4.5 and 5.5 um along the south edge, each on the nearest track.
* The other pins stand in the regions of release 1.0. The coefficient stream
  takes the west edge from 5.5 um to 1 um below the top, AHB-Lite and
  ``irq`` the south edge from 7.5 um to the middle, the residual stream the
  east edge from 1 um to the bank block's halo, and scan the north edge from
  1 um to the bank block's halo.
* A gap of more than 2 um between neighbours on an edge of release 1.0 ends
  a group. 1.0's pin placer put each group beside the logic that it feeds, so
  each group keeps its centre at the same share of its region, and the data
  flow of the floorplan keeps those shares.
* Inside a group, pins sit on the tracks of their layers at a spacing of two
  tracks on each layer (M4 and M5 at 48 nm, M6 and M7 at 64 nm). Groups that
  would overlap are pushed apart in order.

The floorplan check compares each pin's edge and order with release 1.0's,
and sign-off holds the ports and the pin order to release 1.0 with
``[frozen]``.

Floorplan
~~~~~~~~~

The data flow is that of the grade, in the smaller core. The bank block keeps
its size and stands in the northeast corner, from x = 73.278 to 152.692 um
and y = 51.312 to 95.040 um. It takes 52% of the core's width and 47% of its
height, against 49% and 44% in the grade. The array centre, where the
operand registers sit and the clock trunk ends, stays at the grade's share of
the free region west and south of the bank block (72% of its west edge and
83% of its south edge). That is 0.34 and 0.44 of the core, at (52.6, 42.4)
um. The trunk corridor runs from the southwest pin to that point.

The power grid keeps its layers, widths, pitches and offsets. M7 straps of
each net lie 9.6 um apart, so every SRAM (16.72 um wide) has a VDD and a VSS
strap above it. At the east edge the last M9 straps lie 3.9 um (VDD) and
13.5 um (VSS) inside the die, against 13.0 um (VDD) and 3.4 um (VSS) in the
grade. The worst static drop sits at the SRAM supply pins, whose current does
not change, so the drop must stay within the grade's share of 2.48%.

The spare grid stays 10 by 7. In the smaller core its pitches are 15.2 x
13.4 um, and a cell at the corner of a grid cell lies 12.6 um from the
clusters around it.

Memory derivative (release 5.0)
-------------------------------

The memory derivative ``chenab_itx_g12_m256`` is the compact derivative of
release 4.0 with its transpose banks in eight ``fakeram7_256x32`` SRAMs, for
a parent whose memory compiler offers 256-word macros and no 128x64. It keeps
the compact derivative's die, its 252 signal pins and its supply pins, and
the function, testbench, clocks, modes and port budgets of release 4.0. Its
outputs must equal those of release 4.0 cycle for cycle. The top, the
transpose write and the sequencer do not change. Only the bank half and its
SRAM wrapper are replaced, so the drop-in and the compact derivative are
built from the same files as in release 4.0.

The design file ``design_m256.json`` lists ``rtl/m256/itx_sram_256x32.sv``
and ``rtl/m256/itx_bank.sv`` in place of ``rtl/itx_sram_128x64.sv`` and
``rtl/itx_bank.sv``, and names ``fakeram7_256x32`` as its macro. The
simulation model of the macro, by the kit's pin names, is
``tests/models/fakeram7_256x32.sv``. The sign-off configuration is
``signoff/chenab_itx_g12_m256.toml``.

The macro
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - words
     - 256 of 32 bits, so the bit count of a half is that of release 4.0
   * - size
     - 8.36 x 42.0 um (351.1 um2). Eight take 2,809 um2, against 2,889 um2
       for eight 128x64 macros.
   * - signal pins
     - 75 on M4 along the west edge, which is the long one: ``rd_out[31:0]``,
       ``wd_in[31:0]``, ``addr_in[7:0]``, ``we_in``, ``ce_in`` and ``clk``
   * - obstructions
     - M1 to M4 over the whole macro, so M5 to M7 cross it
   * - Liberty view
     - typical corner only, 218 ps from clock to output, and the access
       energy and leakage of the 128x64
   * - power in sign-off
     - 2.83 mW a macro added to the Liberty figure, as for the 128x64

Because the view is typical-only, timing into and out of the macros, the
block's power and the IR drop remain estimates, as in the other products.

Memory map
~~~~~~~~~~

A word holds two 16-bit intermediates of one column, rows 2p (bits 15:0) and
2p+1 (bits 31:16), where p = y / 2 is the row pair. In a half, column x and
row pair p live in macro (x + p) mod 4 at address 32 (x / 4) + p. A half of
four macros therefore holds 32 columns of 64 rows, the 2,048 intermediates of
release 4.0.

The skew by p is what keeps the cycles of release 4.0. A pass-1 quad (rows
4r to 4r+3 of one column) is the two pairs 2r and 2r+1, which lie in two
different macros and are written in one cycle. The four columns 4j to 4j+3
of a pass-2 row lie in four different macros at the same address, so the
row is read in one cycle. Without the skew both pairs of a quad would fall
into one macro, which has a single port.

.. list-table::
   :header-rows: 1

   * - column x
     - row y
     - pair p
     - macro
     - address
     - bits
   * - 13
     - 36
     - 18
     - 3
     - 114
     - 15:0
   * - 13
     - 37
     - 18
     - 3
     - 114
     - 31:16
   * - 13
     - 38
     - 19
     - 0
     - 115
     - 15:0
   * - 12
     - 37
     - 18
     - 2
     - 114
     - 31:16
   * - 5
     - 4
     - 2
     - 3
     - 34
     - 15:0

Bank half
~~~~~~~~~

The bank half keeps the module name ``itx_bank`` and the ports of release
4.0, and translates release 4.0's quad write and row read into accesses of
the 256x32 macros. Its four macros are instances ``g_macro[m].u_sram`` of the
wrapper ``itx_sram_256x32``.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - port
     - width
     - use
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1 each
     - core clock, reset (for the assertion only) and scan enable
   * - ``write_valid``
     - 1
     - a quad write in this cycle
   * - ``write_macro``
     - 2
     - column x mod 4 of the quad
   * - ``write_address``
     - 7
     - A = 16 (x / 4) + r, where the quad holds rows 4r to 4r+3
   * - ``write_data``
     - 64
     - rows 4r to 4r+3, row 4r in bits 15:0
   * - ``read_valid``
     - 1
     - a row read in this cycle
   * - ``read_address``
     - 7
     - A = 16 j + y / 4 for row y of columns 4j to 4j+3
   * - ``read_row``
     - 2
     - R = y mod 4
   * - ``row_data``
     - 64
     - the row, column 4j + c in bits 16c + 15:16c, in the cycle after the
       read

A quad write with macro field M and address A writes two macros. The low
pair (``write_data[31:0]``, rows 4r and 4r+1) goes to macro (M + 2 A[0])
mod 4 at address 2A, and the high pair (``write_data[63:32]``) to the next
macro mod 4 at address 2A+1. Only these two macros are enabled, and each
takes exactly its own pair.

A row read with address A and row R reads address {A, R[1]} in all four
macros. Beside each macro, R[0] selects bits 15:0 or 31:16 of its word. The
four selected words are then rotated back into column order by
{A[0], R[1]}, which is p mod 4, so column 4j + c comes from macro
(c + {A[0], R[1]}) mod 4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - access
     - release 4.0's ports
     - 256x32 macros
   * - quad write, column 13, rows 36 to 39
     - M = 1, A = 57
     - macro 3 at 114 (rows 36 and 37), macro 0 at 115 (rows 38 and 39)
   * - first quad of a wide group, column 5, rows 0 to 3
     - M = 1, A = 16
     - macro 1 at 32, macro 2 at 33
   * - second quad of the group, one cycle later, rows 4 to 7
     - M = 1, A = 17
     - macro 3 at 34, macro 0 at 35
   * - row read, row 37 of columns 12 to 15
     - A = 57, R = 1
     - address 114 in all four, bits 31:16, rotation 2: columns 12 to 15
       from macros 2, 3, 0 and 1

A wide group writes two macros in each of its two cycles, all four in all,
and no cycle writes two words into one macro.

The half adds two registers to release 4.0's logic in place of its two-bit
row select. Both load at a read, on the half's gated clock, and have no
reset, as the row select had none. ``row_data`` is undefined until the first
read of the half, and nothing uses it before.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - register
     - bits
     - loads at a read
   * - ``word_select``
     - 1
     - R[0], the half of each macro's word that goes to the array
   * - ``rotation``
     - 2
     - {A[0], R[1]}, the turn of the four words into column order

The read path gains one multiplexer level after the macro's 218 ps. The word
select sits beside each macro and the rotation beside the half select at the
array.

Write and read cycles
~~~~~~~~~~~~~~~~~~~~~

The cycles are those of release 4.0. A quad write is taken at the clock edge
at which ``write_valid`` is high. A row read is taken at the clock edge at
which ``read_valid`` is high, and ``row_data`` carries the row in the next
cycle and holds it until the next read of the half. The schedule of the
sequencer is unchanged, and the array stall count stays zero.

The clock gate of the half opens in a cycle with a read or a write, with the
enable of release 4.0. Every chip enable is low while ``scan_en`` is high. A
half must never be read and written in one cycle, which the pass order of
section Transpose memory ensures and the bank half asserts in simulation.

Bank channels
~~~~~~~~~~~~~

The macros of a half stand in mirrored pairs whose pin edges face one
channel of 6.0 um. Each channel holds the bank logic of its two macros and
carries, along its 42 um, the 64 write bits (either macro can take either
pair), the 32 selected read bits of its two macros on their way to the
array, two 8-bit addresses, two chip enables, two write enables and the
gated clock. With the few controls of the translation these are about 120
nets. The macros' M4 pins reach the channel cells on M4 stubs.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch
     - tracks in a channel
     - supply straps
     - free tracks
   * - M5
     - along the channel
     - 0.048 um
     - 125
     - up to three of 0.12 um, 4 tracks each
     - at least 113
   * - M7
     - along the channel
     - 0.064 um
     - 93
     - up to two of 0.288 um, 6 tracks each
     - at least 81
   * - M6
     - across the channel
     - 0.064 um
     - 656 over 42 um
     - 14 or 15 of 0.288 um, 6 tracks each
     - at least 566

The nets along the channel take about 62% of the 194 free M5 and M7 tracks,
close to the 60% that the 128x64 channels filled on M3 and M5. M3 (166
tracks at 0.036 um) is left to the pin access of the channel cells. M6
crosses the channel and the macros, and carries the nets that leave a
channel sideways.

Floorplan
~~~~~~~~~

The derivative takes the compact derivative's outline file unchanged: a die
of 153.792 x 96.120 um, a core of 151.632 x 93.960 um, the 252 signal pins
at their places and the supply pins on M9. Its LEF is the compact's with the
macro name changed.

The eight macros stand in one row along the north edge, flush with the
core's northeast corner, half A in the west four. Each half is two mirrored
pairs. The west macro of a pair is mirrored (MY) so that its pins face east,
the east macro is unturned with its pins facing west, and the 6.0 um between
them is the pair's channel. Pairs stand 0.48 um apart, which back-to-back
obstructions need. The row is 8 x 8.36 + 4 x 6.0 + 3 x 0.48 = 92.32 um wide
(92.384 um with each macro snapped to the site grid) and 42.0 um tall, from
x = 60.318 to 152.702 um and y = 53.040 to 95.040 um.

.. list-table::
   :header-rows: 1

   * - quantity
     - compact (release 4.0)
     - memory derivative
   * - bank block, without halos
     - 80.5 x 44.8 um, two rows of four
     - 92.4 x 42.0 um, one row of eight
   * - bank channels
     - two, one a half
     - four, one a pair
   * - utilization at the floorplan (cells and macros over the core)
     - 57.0%
     - 56.6%
   * - array centre, shares of the core
     - 0.34, 0.44
     - 0.28, 0.45

The floorplan utilization of 56.6% counts release 4.0's 5,226 um2 of
synthesized cells, about 35 um2 more for the bank halves' word select and
rotation, and 2,809 um2 of macros over 14,247 um2 of core. The array centre
keeps the compact's rule: 72% along the free region west of the bank block
and 83% along the free region south of it. Each channel has its own fence,
which holds the cells that share a net with the pair's two macros and with
no other macro.

The M7 straps of one net stand 9.6 um apart and those of the other net 4.8
um from them, while a macro is 8.36 um wide. Each macro has a VDD and a VSS
strap of 0.288 um on M7 inside its width only for M7 offsets of 1.79 to
2.68 um (or 6.59 to 7.48 um) from the core's west edge. The derivative uses
2.08 um, which puts the first VSS strap's centre at x = 3.152 um and leaves
every such strap at least 0.29 um inside the macro's edge. Channels narrowed evenly to 5.0 or 5.5 um leave no
offset that serves all eight macros. The M5, M6, M8 and M9 straps and the
macro grid are those of the compact derivative.

The spare grid stays 10 by 7. Its points inside the bank block move out of
it or drop out, each channel takes one cluster halfway up, and the stage
adds clusters at the tops of the channels, where a free point lies more
than 15 um from a cluster.

Checks of the bank half
~~~~~~~~~~~~~~~~~~~~~~~

The formal job ``tests/formal/bank_m256.sby`` (``make formal``) reads
release 4.0's bank half and wrapper with their module names prefixed
``rel40_`` beside the derivative's half and drives both with the same
inputs. For any sequence that never reads and writes in one cycle it proves
that every row read returns in the derivative what release 4.0 returns, for
every intermediate that a quad write has written, and that each quad write
enables exactly its two macros with their own pairs and addresses. Its bad
task, the map without the skew, must end in a counterexample (``make
formal-bad``). The sign-off configuration plants three faults in the half,
an unrotated read, the pairs of a quad swapped and the map without the skew,
and the testbench must fail on each. The lockstep run against release 2.2
takes the design file and the SRAM model from ``DESIGN_FILE`` and
``MACRO_MODEL``, so it runs on the derivative's RTL as well.

Releases
--------

Releases 1.0 and 1.1 run at 943 ps, and releases 2.0 and 2.1 at 833 ps.
Releases 1.0, 1.1 and 2.0 are built from their own commits, not from this
tree.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - release
     - commit
     - content
   * - 1.0
     - cf2af95
     - the block
   * - 1.1
     - a831646
     - release 1.0 with ERR_BLOCK and ID version 2, made as ECO 1 on the
       routed 1.0 layout
   * - 2.0
     - 2ef01d2
     - the 1.2 GHz grade, with the function of release 1.1 on the die and
       pins of release 1.0
   * - 2.1
     - b9e5643
     - release 2.0 with spare clusters in its base layers, and the
       metal-only ECO stage, tried on a drill that is not released
   * - 2.2
     - c44df4b
     - release 2.1 with DONE_ON_IDLE and ID version 3, made in metal only
       on the routed 2.1 layout
   * - 3.0
     - 5ec9fbb
     - a new layout of the grade with 71 register clock gates and 67 spare
       clusters, with the function of release 2.2
   * - 4.0
     - 3e24ce4
     - the drop-in grade of release 3.0, byte for byte, and the compact
       derivative ``chenab_itx_g12_compact``, both from this tree
   * - 5.0
     - 46dfa3e
     - the drop-in grade and the compact derivative of release 4.0, byte
       for byte, and the memory derivative ``chenab_itx_g12_m256`` on eight
       ``fakeram7_256x32``, from this tree
   * - 5.1
     - d81449a
     - the three products of release 5.0, byte for byte, with the interface
       documents corrected

To rebuild a release, check out its commit and run ``make signoff`` there,
which builds the layout with ``make route`` and signs it off. At a831646,
``make signoff`` also builds and signs off the ECO layout of 1.1. The ECO's
own targets, such as ``make eco-route``, are found in that commit and not in
this tree. The lock check of an older commit compares the locked files of its own time.

Releases 2.1 and 2.2 are both built from commit c44df4b, where ``make
signoff`` lays out release 2.1, applies the change list of release 2.2 to
its routed database and signs off both.

Release 3.0 of the 1.2 GHz grade is built from this tree. Release 2.2 is
folded into it: ``eco/rtl.patch`` is applied to ``rtl/itx_regs.sv`` and
``eco/bench.patch`` to the testbench, and DONE_ON_IDLE is synthesized like
any other logic. The six faults of release 2.2 are patches of
``rtl/itx_regs.sv`` in the grade's configuration. The change lists, the
sign-off configurations of the drill, the rehearsal and release 2.2 and the
make file of the patched copy named cells and nets of the routed 2.1 netlist,
so they are no longer part of the tree. The ID stays 0x4954_0308, since
release 3.0 changes no register or port.

Release 4.0 is built from commit 3e24ce4, where ``make signoff`` lays out
both products from one netlist, signs off the drop-in and then the
derivative, and ``make handoff`` writes the views of both. The drop-in's
layout there equals release 3.0's byte for byte (``make dropin-compare``).
