============================
USR interface specification
============================

The USR takes DOCSIS upstream segments in on the west edge and sends MAC
frames out on the east edge, both as 64-bit AXI4-Stream on ``core_clk``. It is
configured and read through a request/acknowledge register port on
``reg_clk``, and tested through scan ports and a test access port. This
document gives everything that can be seen at those ports and in the
registers. How the block works inside is in the *Upstream segment
reassembler* plan, whose window, timer and cut-through rules are part of this
specification.

Byte *i* of a 64-bit data bus is on bits [8*i*+7:8*i*], and byte 0 is first in
the byte stream. All ports are sampled on the rising edge of their clock.


Ports
=====

Segment input (core_clk, west edge)
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - s_axis_tdata
     - in
     - 64
     - Segment bytes
   * - s_axis_tkeep
     - in
     - 8
     - Valid bytes, contiguous from byte 0, all ones except on a last beat
   * - s_axis_tlast
     - in
     - 1
     - Last beat of a segment
   * - s_axis_tuser
     - in
     - 13
     - [12:5] flow, [4:0] channel (0 to 11 valid)
   * - s_axis_tvalid
     - in
     - 1
     - Beat offered
   * - s_axis_tready
     - out
     - 1
     - Low only in core reset, during BIST and during the memory sweeps

Packet output (core_clk, east edge)
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - m_axis_tdata
     - out
     - 64
     - Frame bytes
   * - m_axis_tkeep
     - out
     - 8
     - Valid bytes, contiguous from byte 0, all ones except on the last beat
   * - m_axis_tlast
     - out
     - 1
     - Last beat of a frame
   * - m_axis_tuser
     - out
     - 9
     - [8] aborted, [7:0] flow
   * - m_axis_tvalid
     - out
     - 1
     - Beat offered
   * - m_axis_tready
     - in
     - 1
     - Beat taken. May be held low for any time.

Register port (reg_clk, south edge)
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - csr_req
     - in
     - 1
     - Request, held until acknowledged
   * - csr_write
     - in
     - 1
     - 1 for a write, 0 for a read
   * - csr_addr
     - in
     - 16
     - Byte address, bits [1:0] ignored
   * - csr_wdata
     - in
     - 32
     - Write data
   * - csr_ack
     - out
     - 1
     - One-cycle acknowledge
   * - csr_rdata
     - out
     - 32
     - Read data, valid in the acknowledge cycle

Test (south edge)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - tap_tms
     - in
     - 1
     - Test mode select, on reg_clk (which is TCK)
   * - tap_tdi
     - in
     - 1
     - Test data in, on reg_clk
   * - tap_tdo
     - out
     - 1
     - Test data out, launched on the rising edge of reg_clk
   * - test_mode
     - in
     - 1
     - Static. 0 in operation and BIST, 1 for scan.
   * - scan_en
     - in
     - 1
     - 1 while shifting. 0 in operation.
   * - scan_in
     - in
     - 8
     - Scan chain inputs, one per chain
   * - scan_out
     - out
     - 8
     - Scan chain outputs, 0 in the RTL and connected once the chains are
       stitched

Clocks and resets (south edge)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk
     - in
     - 1
     - 117.5 MHz
   * - reg_clk
     - in
     - 1
     - 50 MHz, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - Core domain reset, active low, asserted asynchronously
   * - reg_rst_n
     - in
     - 1
     - Register domain reset, active low, asserted asynchronously

Both resets are released with their clock running, and the release is
synchronised inside the block.


Segment input
=============

A beat is transferred in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Beats of different channels may be
interleaved in any way, one beat per cycle, and the beats of one channel
arrive in order. Each beat is attributed to a channel by its channel field
alone. The first beat on a channel after reset, and each beat after a beat
with ``s_axis_tlast``, is the header beat of a new segment. The flow field is
taken from the header beat and ignored on the other beats.

``s_axis_tready`` is never used for back-pressure. It is low while the core
domain is in reset, and from the start of a BIST run until the end of the
512-cycle memory sweep that follows it. It is also low during the sweep that
follows a core reset, and high at all other times. After
``core_rst_n`` rises, ``s_axis_tready`` rises within 600 core cycles. A
segment that cannot be stored is dropped whole and counted. The source must
hold its beat (or drop it itself) while ``s_axis_tready`` is low.

Segment header
--------------

The header beat carries the 8-byte segment header, bytes b0 to b7 on
``s_axis_tdata[7:0]`` to ``[63:56]``. Bit 7 is the most significant bit of a
byte.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Bits
     - Meaning
   * - pfv
     - b0[7]
     - Pointer field valid
   * - reserved
     - b0[6]
     - Ignored
   * - pointer[13:0]
     - {b0[5:0], b1}
     - Offset, within the segment payload, of the first MAC header that
       starts in this segment. Meaningful only when pfv is 1.
   * - seq[12:0]
     - {b2, b3[7:3]}
     - Sequence number within the flow
   * - sid_cluster
     - b3[2:0]
     - Not used
   * - request
     - {b4, b5}
     - Not used
   * - hcs[15:0]
     - {b6, b7}
     - Header check sequence

The header check is a CRC-16 with the polynomial x^16 + x^12 + x^5 + 1
(0x1021), initial value 0xFFFF, no reflection and no final XOR, computed over
b0 to b5 in that order, each byte most significant bit first. For a check of
an implementation, this CRC of the ASCII string "123456789" is 0x29B1.

For example, a header with pfv 1, pointer 0 and sequence number 100 has
b0 to b5 = 80 00 03 20 00 00 and hcs = 0xC72A, so the header beat is
``s_axis_tdata`` = 0x2AC7_0000_2003_0080.

Length and drop rules
---------------------

The segment length is L = 8 x (beats - 1) + the number of ones in the last
beat's ``s_axis_tkeep``. The payload is the L - 8 bytes after the header.
Legal segments have L from 9 to 2048. The block sustains the full input rate
for segments of 64 bytes and up. Shorter segments are reassembled correctly,
but a stream of them at one beat per cycle will lose some for lack of cells.
At one segment per 8 cycles or slower, with ``m_axis_tready`` held high, no
short segment is lost.

A segment is dropped whole, its cells are returned, and exactly one counter
is incremented when it breaks one of the rules below. Each rule is checked at
the earliest beat that can show it, and the first cause found is the one
counted. Causes found at the same beat count in the order of the table. For
example, a segment that found no free cell at its third beat counts
NOCELL_DROP even if its last beat then breaks a length rule.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Cause
     - Counter
     - Known at
   * - Channel field >= ``CHANNELS`` (12). All beats of such a channel are
       discarded, and one segment is counted per beat with ``s_axis_tlast``.
     - CHANNEL_DROP
     - the last beat
   * - Header check fails
     - CRC_DROP
     - the header beat
   * - A beat other than the last has ``s_axis_tkeep`` not all ones, or the
       last beat's ``s_axis_tkeep`` is zero or not contiguous from byte 0
     - LENGTH_DROP
     - that beat
   * - L > 2048
     - LENGTH_DROP
     - the beat that passes 2048 bytes
   * - L < 9, or pfv is 1 and pointer >= L - 8
     - LENGTH_DROP
     - the last beat
   * - No place to queue the segment's end when its header arrives (the
       segment is refused)
     - NOCELL_DROP
     - the header beat
   * - No free cell when the segment needs one
     - NOCELL_DROP
     - that beat

The header check is computed on bytes b0 to b7 as they appear on the bus,
whatever ``s_axis_tkeep`` says, so a one-beat segment with a good header check
is a length drop. After a CRC failure the block discards the channel's beats
up to and including the next beat with ``s_axis_tlast``. The block queues
the ends of up to 2 x ``CHANNELS`` = 24 segments, counting one place for each
segment still open, and a header is refused when no place is left for its
end. This can happen only while ended segments wait for the window manager,
for example behind a long release run. A NOCELL drop, refused or not, also
arms the flow's loss timer and counts as a drop for the window rules. The
"Known at" column gives the beat at which a cause is known, and the counter is
incremented no later than 6 cycles after the segment's last beat is taken.

Each segment on a valid channel that is not dropped here is stored and
counted in SEGMENTS_IN, so that SEGMENTS_IN + CRC_DROP + LENGTH_DROP +
NOCELL_DROP equals the number of segments offered on valid channels. A
stored segment can still be dropped by the window rules as late, duplicate or
ahead of the window (LATE_DROP, WINDOW_DROP).


Reassembly and framing
======================

A flow's byte stream is the concatenation of its segments' payloads in
sequence order, as the window rules release them. The stream holds MAC frames
back to back. A MAC frame starts with its 6-byte MAC header: FC (1 byte),
MAC_PARM (1 byte), LEN (2 bytes, most significant byte first) and the header's
own HCS (2 bytes). The frame is 6 + LEN bytes long, header included, and is
sent out unchanged. The block does not interpret FC and does not check the MAC
HCS. A frame and its MAC header may span any number of segments.

Frame sync
----------

The extractor keeps a frame sync state per flow. A flow is out of frame sync
after reset, after a skip, after a flush and after a framing error. Out of
frame sync, the flow's bytes are discarded up to the pointer of the next
segment with pfv 1, and parsing resumes there. In frame sync, the frames
follow each other by their LEN fields, and the pointer is checked whenever pfv
is 1. A segment with pfv 0 is parsed by LEN alone.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Framing error
     - Outcome
   * - 6 + LEN > 2048
     - The frame is discarded, FRAME_ERROR is counted, and the flow goes out
       of frame sync
   * - In frame sync, pfv is 1 and the pointer differs from the number of
       bytes left in the current frame at the segment's start (0 when no frame
       is in progress). If the current frame's LEN field is not complete at the
       segment's start, it is completed from the segment's first bytes.
     - The partial frame is discarded, FRAME_ERROR is counted, and parsing
       resumes at the pointer

Output
------

Frames leave one at a time and whole, from a beat with ``m_axis_tvalid`` to
the beat with ``m_axis_tlast``, and frames never interleave. The first byte of
a frame is byte 0 of its first beat, all beats but the last carry eight
bytes, and the last carries 1 to 8 bytes. ``m_axis_tuser[7:0]`` holds the flow
on every beat. ``m_axis_tuser[8]`` is meaningful only on the last beat, where
it is 1 for an aborted frame. It is 0 on the other beats. ``m_axis_tvalid``
may fall between beats of a frame. A cut-through frame waits for its data,
and a stored frame can pause where its bytes come from segments with fewer
than 8 payload bytes, after a frame of 8 bytes or fewer of its flow, or while
the input runs at full rate. The output rate
under Performance counts these cycles.

A stored frame is started only once its last byte has been released.
Frames of different flows may leave in any order. A frame that waits for a
gap in its own flow does not hold back another flow's frames.

Cut-through frames
------------------

With ``CONTROL.cut_through`` set, an in-sequence segment can be sent while it
arrives (the grant conditions are in *Upstream segment reassembler*, section
Cut-through). If its segment ends before the frame does, the frame is held
open on the output (``m_axis_tvalid`` low) for the flow's next segment, and
the last beat already available is kept back so that the frame can still end
on a beat with data. A frame that began in an earlier segment that was
itself granted is sent as a cut-through frame while the granted segment
arrives. One that began in a stored segment is sent once its last byte has
been released. A held frame ends in one of these ways:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - The rest of the frame arrives
     - The frame completes normally (FRAMES_OUT)
   * - Another frame becomes ready, or ``CT_WAIT`` ticks pass
     - The frame ends at once with aborted set (FRAMES_OUT and FRAME_ABORT).
       Its cells are kept, and when its last byte has been released the whole
       frame is sent again from its first byte. If its tail is lost instead,
       it is dropped as a partial frame (FRAME_DROP).
   * - Its tail is lost (skip, flush, or the next segment dropped while it
       streams)
     - The frame ends at once with aborted set (FRAMES_OUT and FRAME_ABORT),
       and nothing more is sent for it. FRAME_DROP is not counted.
   * - A framing error in the next segment
     - The frame ends with aborted set (FRAMES_OUT, FRAME_ABORT and
       FRAME_ERROR)

A segment that was granted cut-through can still be dropped while it
streams, for lack of a cell or for a length error, and is then counted under
that cause. A frame it was sending ends at once with aborted set (FRAMES_OUT
and FRAME_ABORT), and the flow goes out of frame sync. The flow's expected
sequence number stays past the dropped segment, so its bytes are lost. A drop
for lack of a cell arms the flow's loss timer and counts as a drop for the
window rules, as any NOCELL drop does, unless a later segment of the flow was
released before the dropped segment's last beat. The window rules then take
the drop to come before that release, which rearmed or disarmed the timer and
cleared the drop.
FRAME_DROP may or may not be counted for the frame it ended, and a framing
error found in the segment before the drop may or may not be counted.

An aborted frame is always a prefix of the frame that was expected.

Ordering
--------

Within a flow, frames leave in the order of their bytes in the flow's stream,
which is sequence order. A frame aborted because another frame became ready,
or because the wait ran out, is sent again whole before any later frame of the
same flow. Across flows the order is free.


Counters
========

The counters are 32 bits wide, starts at 0 after a core reset and saturates at
0xFFFF_FFFF.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Incremented by one for each
   * - SEGMENTS_IN
     - segment stored whole (it may still be dropped by the window rules)
   * - CRC_DROP
     - segment whose header check failed
   * - LENGTH_DROP
     - segment dropped by a length or pointer rule
   * - NOCELL_DROP
     - segment dropped for lack of a free cell, or refused at its header
   * - LATE_DROP
     - stored segment that was late or a duplicate
   * - WINDOW_DROP
     - stored segment ahead of the window
   * - CHANNEL_DROP
     - segment on a channel >= ``CHANNELS``
   * - GAP_SKIP
     - sequence number skipped at a loss timeout (it grows by the size of the
       gap)
   * - RESYNC
     - change of a flow from unsynchronised to synchronised, the first segment
       of each flow after reset included
   * - FRAMES_OUT
     - frame completed on the output, aborted frames included
   * - FRAME_DROP
     - partial frame discarded at a skip, flush or idle timeout without being
       sent
   * - FRAME_ERROR
     - framing error
   * - FRAME_ABORT
     - cut-through frame ended with aborted set
   * - IDLE_FLUSH
     - idle timeout that flushed a flow


Performance
===========

The throughput is stated for this workload. Every channel offers a beat
every cycle and most flows are out of order. In a first phase all segments
are 64 bytes long and carry frames of 64 to 800 bytes, and in a second phase
they are 72 bytes long and carry frames of 64 to 250 bytes. There are 32
flows, each segment goes to a flow picked at random and may use any of the 12
channels, and 26 of the flows send their segments shuffled in blocks of 2 to
8 consecutive sequence numbers, while 6 send them in order. ``CONTROL`` keeps
its reset value (cut-through on), although with every channel busy no segment
is granted. In both phases the block stores one beat per cycle and sends one
beat per cycle while complete frames are waiting. The testbench reports these
as ``FIGURE in_words_per_cycle`` (beats of segments that were stored and not
dropped, over the cycles of its steady window) and
``FIGURE out_words_per_cycle``. A frame waits from 300 cycles after the last
beat of the segment that completes it is accepted until its last beat is
taken. The output rate is the number of beats taken over the number of
cycles in every stretch of at least 200 consecutive cycles in which
``m_axis_tready`` is high and some frame waits. Both figures must be at
least 1.0.

The latency is counted from the cycle in which the last beat of an
in-sequence segment is accepted to the cycle in which the last byte of the
frame that ends in it is accepted, with no other traffic, ``m_axis_tready``
high and ``CONTROL.cut_through`` set. It must be 14 cycles or less, also for
back-to-back segments of one flow and for frames that span two segments.
Only frames whose last byte leaves after the segment's last beat was accepted
are counted, so a frame that ends early in a cut-through segment is not. A
frame is not counted either if an earlier frame of its flow is being sent when
its first byte arrives. The testbench reports it as ``FIGURE latency_cycles``.


Registers
=========

The register file is in the core domain. Addresses are byte addresses, and
bits [1:0] of ``csr_addr`` are ignored. Bits not listed read 0 and ignore
writes, and bits [31:16] of the write data are ignored by all registers.
Unmapped addresses read 0 and ignore writes. Every request is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x5553_5201
     - Block identity
   * - 0x0004
     - CONTROL
     - RW
     - 0x0000_0001
     - [0] cut-through enable
   * - 0x0008
     - STATUS
     - RO
     - live value
     - [0] ready, [25:16] free cells
   * - 0x000C
     - LOSS_TIMEOUT
     - RW
     - 0x0000_0400
     - [15:0] loss timeout in ticks, 0 means 65,536
   * - 0x0010
     - TICK_PRESCALE
     - RW
     - 0x0000_0075
     - [15:0] core cycles per tick, minus 1
   * - 0x0014
     - CT_WAIT
     - RW
     - 0x0000_0040
     - [15:0] ticks a held cut-through frame may wait, 0 means 65,536
   * - 0x0018
     - IDLE_TIMEOUT
     - RW
     - 0x0000_1000
     - [15:0] ticks an unfinished released frame may wait, 0 means 65,536
   * - 0x0100
     - SEGMENTS_IN
     - RC
     - 0
     - Counter
   * - 0x0104
     - CRC_DROP
     - RC
     - 0
     - Counter
   * - 0x0108
     - LENGTH_DROP
     - RC
     - 0
     - Counter
   * - 0x010C
     - NOCELL_DROP
     - RC
     - 0
     - Counter
   * - 0x0110
     - LATE_DROP
     - RC
     - 0
     - Counter
   * - 0x0114
     - WINDOW_DROP
     - RC
     - 0
     - Counter
   * - 0x0118
     - CHANNEL_DROP
     - RC
     - 0
     - Counter
   * - 0x011C
     - GAP_SKIP
     - RC
     - 0
     - Counter
   * - 0x0120
     - RESYNC
     - RC
     - 0
     - Counter
   * - 0x0124
     - FRAMES_OUT
     - RC
     - 0
     - Counter
   * - 0x0128
     - FRAME_DROP
     - RC
     - 0
     - Counter
   * - 0x012C
     - FRAME_ERROR
     - RC
     - 0
     - Counter
   * - 0x0130
     - FRAME_ABORT
     - RC
     - 0
     - Counter
   * - 0x0134
     - IDLE_FLUSH
     - RC
     - 0
     - Counter

The access types are RO (read only, writes ignored), RW (read and write) and
RC (a read returns the count, and a write of any value clears it to 0). The
reads of a counter do not change it.

STATUS[0] is 1 once the memory sweep has ended. Since an access waits while the
core is in reset, in BIST or sweeping, an answered read always returns it as 1.
STATUS[25:16] is the number of free cells when the read is done, 512 when the
block holds no data. At the reset value of TICK_PRESCALE a tick is 118 core
cycles, about 1 us, so the reset timeouts are about 1 ms (loss), 64 us
(cut-through wait) and 4 ms (idle). A write to TICK_PRESCALE takes effect at
the next tick. Writes to the other configuration registers take effect in the
core cycle in which the write is done, and timers that are already armed are
compared against the new value from then on.

Register port protocol
======================

The master raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
``csr_wdata`` stable, and keeps all four unchanged until it sees ``csr_ack``
high. ``csr_ack`` is high for exactly one reg_clk cycle. The master lowers
``csr_req`` in the cycle after the acknowledge and keeps it low for at least
one cycle before the next request. ``csr_rdata`` is valid in the acknowledge
cycle and is held until the next acknowledge. After a write it is 0.

Each input is sampled on the rising edge of reg_clk, and each output changes
after it. The external budget is 9 ns each way. When the core is ready
(outside core reset, BIST and the memory sweeps), ``csr_ack`` comes within 16
reg_clk cycles of the cycle in which ``csr_req`` is raised. A request made
while the core is in reset, in BIST or sweeping waits and is served when the
sweep ends.


Test access port
================

The test access port follows IEEE 1149.1 with reg_clk as TCK, with three
differences. There is no TRST, and ``reg_rst_n`` puts the controller into
Test-Logic-Reset instead. ``tap_tdo`` is driven from a flop that changes on
the rising edge of reg_clk (in the standard it changes on the falling edge),
and it is 0 outside Shift-IR and Shift-DR instead of high impedance. The master
samples ``tap_tdo`` on the next rising edge, and then sees the same bit
sequence as from a standard port.

The instruction register is 4 bits long. It captures 0001, and after
Test-Logic-Reset it holds IDCODE. Registers shift least significant bit first
toward ``tap_tdo``, and ``tap_tdi`` enters at the most significant bit.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 56

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0x1
     - IDCODE
     - 32
     - Captures 0x10A5_1001 (version 1, part number 0x0A51, no manufacturer
       code, bit 0 set)
   * - 0x8
     - BIST_CONTROL
     - 4
     - [0] start level, [3:1] reserved and written 0. Captures the start
       level in [0] and 0 in [3:1].
   * - 0x9
     - BIST_STATUS
     - 16
     - Captures the BIST result (below)
   * - 0xF and all other codes
     - BYPASS
     - 1
     - Captures 0

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - BIST_STATUS bit
     - Meaning
   * - [0]
     - done, the last run has finished
   * - [1]
     - fail, some macro failed
   * - [9:2]
     - payload banks 0 to 7 failed
   * - [10], [11]
     - reorder slots 0 and 1 failed
   * - [12]
     - window state failed
   * - [13]
     - extractor state failed
   * - [14]
     - links failed
   * - [15]
     - 0

BIST_STATUS reads 0 until a run has finished, and again from the start of the
next run or a core reset.


Memory BIST
===========

BIST must be started only with the input idle and the output drained, that is
with no segment in progress on any channel and no frame waiting or being sent.
The procedure is:

#. Select BIST_CONTROL and pass Update-DR with bit 0 set, while the start
   level is 0. The run starts a few core cycles later, and
   ``s_axis_tready`` falls.
#. Select BIST_STATUS and poll it until done is 1. A run takes about 18,000
   core cycles (about 150 us).
#. Read fail and the per-macro bits. A macro that failed is faulty.
#. Wait for ``s_axis_tready``. The 512-cycle sweep runs after each BIST run,
   so it rises within 600 core cycles of done.

After the sweep the block is in the state that follows a core reset, except
that the registers and counters keep their values. All flows are
unsynchronised and each channel expects a header beat. Register requests made
during the run and the sweep wait and are then served.

The start is a level. It stays at the value of the last Update-DR of
BIST_CONTROL and is cleared by ``reg_rst_n``. A run starts only when the level
changes from 0 to 1, so a second run needs an Update-DR with bit 0 clear
before the next one with bit 0 set. A change from 0 to 1 during a run is
ignored, and no run follows it. A reset of either domain alone never starts a
run. After a core reset with the level still at 1, a new run again needs a 0
written first. A core reset during a run aborts it and clears the result.

If BIST is started while segments or frames are in the block, all of them are
lost and none of the losses are counted. Segments in progress are cut off, a
frame being sent stops without its last beat, and beats offered after
``s_axis_tready`` falls are not taken.


Resets
======

A reset of either domain can be asserted at any time. No port accepts or
offers a transfer while the logic behind it is in reset: ``s_axis_tready`` and
``m_axis_tvalid`` are low during a core reset, ``csr_ack`` does not pulse
during either reset, and the test access port stays in Test-Logic-Reset while
``reg_rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every segment, held segment and frame in the block is lost without
       being counted, and a frame being sent stops without its last beat. The
       registers return to their reset values, counters included. A BIST run
       is aborted and its result cleared. A register request in progress, or
       made during the reset or the sweep, is acknowledged after the sweep and
       acts on the reset registers. The test access port is not affected.
   * - ``reg_rst_n`` alone
     - The register port and the test access port return to idle, and a
       request in progress is abandoned without an acknowledge. If it was a
       write, it may or may not have taken effect. The core domain keeps
       running without loss, its registers are unchanged, and a BIST run in
       progress continues and can be read afterwards.
   * - Both
     - Both of the above

``reg_clk`` may be stopped while ``reg_rst_n`` is held low. The core then
works with the reset values of the registers.

After ``core_rst_n`` rises the core runs its 512-cycle sweep, and
``s_axis_tready`` rises within 600 core cycles. A segment may be offered in the
first cycle in which ``s_axis_tready`` is high. Every flow starts
unsynchronised and out of frame sync, and every channel expects a header beat.
After ``reg_rst_n`` rises, the master may raise ``csr_req`` in the very first
reg_clk cycle. The request is served once the internal reset has been released
and any answer to an abandoned request has cleared, within the usual 16 cycles.


Colliding requests
==================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A write clears a counter in the cycle in which it is incremented
     - The increment is kept, so the counter is 1 (or the gap size for
       GAP_SKIP)
   * - A read of a counter in the cycle in which it is incremented
     - The read returns the value before the increment
   * - Two segments of one flow end in the same cycle
     - Cannot happen, because only one beat is taken per cycle
   * - Two segments of one flow end on consecutive cycles on different
       channels
     - They are handled in the order in which they ended, with the same
       result as if they had ended far apart. For example, with E = 20,
       segment 21 ending just before segment 20 is held and then released
       right after 20.
   * - Segments of one flow open on several channels at once
     - Allowed. Each is handled when it ends, in the order of their ends.
   * - A release of a run and a slot write of the same flow
     - The run's slot reads finish first, and the later segment is handled
       against the window after the release. For example, with E = 20 and 21
       to 35 held, segment 20 releases 20 to 35 and moves E to 36, and a
       segment 40 ending on the next cycle is held in slot 8 after slot 8's
       old contents (segment 24) have been read.
   * - A cut-through frame is held open when a stored frame of another flow
       becomes ready
     - The cut-through frame ends aborted and is sent again whole later. The
       stored frame is sent next.
   * - A header arrives while a stored frame is being sent
     - The segment is not granted cut-through and is stored
   * - A segment and a timeout of the same flow
     - The order is free while the timeout has not yet been acted on (up to
       17 x (``TICK_PRESCALE`` + 1) + 5,500 core cycles after it is reached,
       see *Upstream segment reassembler*, section Loss and idle timers). The
       segment is handled against the window either before or after the skip
       or flush.
   * - A segment needs a cell in the cycle in which cells are returned
     - The order is free, so a segment may be dropped for lack of cells even
       though a cell is freed in that cycle
   * - ``m_axis_tready`` held low while segments keep arriving
     - The input is not held back. Once the cells run out, segments are
       dropped (NOCELL_DROP), and the loss timers free the flows that can no
       longer complete.
   * - A register request during a core reset or sweep
     - It waits and is acknowledged after the sweep, acting on the reset
       registers
   * - A register request during a register reset
     - It is not taken until the reset has been released
   * - A BIST start with traffic in the block
     - Not allowed. If it happens, the traffic is lost as described under
       Memory BIST.
   * - A BIST start during a BIST run
     - Ignored
