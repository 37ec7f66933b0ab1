================================
Upstream segment reassembler
================================

The upstream segment reassembler (USR) sits between the burst receivers and the
packet classifier of the remote MAC-PHY chip. The burst receivers hand it DOCSIS
upstream segments on a 64-bit AXI4-Stream, one 8-byte beat per cycle, and tag
each beat with the upstream channel it came from and the service flow (one of
256) that the grant named. A bonded flow spreads its segments over several
channels, so they arrive out of order and interleaved beat by beat with other
channels. The USR stores each segment, puts each flow back in sequence order,
strips the segment headers, cuts the byte stream into MAC frames and sends each
frame whole on a second 64-bit AXI4-Stream, tagged with its flow.

Here is a typical case. Flow 3 is bonded over channels 1 and 4 and expects
sequence number 20. Segment 21 ends first, on channel 4, so we hold it in the
flow's reorder slot 5 (21 mod 16). Segment 20 ends a few cycles later on
channel 1. The window manager releases 20 and then 21 and moves the flow on to
22. The frame extractor reads the two segments in that order, finds the MAC
headers from the pointer field and the LEN fields, and sends each frame whose
last byte it now holds.

When a segment does not come, the flow waits for the programmed loss timeout,
skips the gap and drops the frame that spanned it. Everything seen at the ports
and registers (formats, framing, counters, resets and the outcome of colliding
requests) is set out in the *USR interface specification*. This document
describes how the block works inside, how it is tested, and how it is laid out.

The block is one flat sign-off level, ``usr``, in IHP SG13G2. It runs on
``core_clk`` at 117.5 MHz with a 50 MHz ``reg_clk`` for the register port and
the test access port. It contains 13 SRAM macros and twelve channel contexts,
and the plan allows about 31,000 placed instances. Trial runs came out far
above that count, which is still open (see Size). Every area, power and delay
figure below that is not read from the kit or from a named run is an
estimate.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - What it does
   * - Ingress parser
     - One context per channel (``CHANNELS`` = 12). It registers each
       beat, checks the header CRC, and keeps the open segment's flow,
       sequence number, pointer, byte count, head cell and current cell. It
       allocates cells from the buffer manager and sends the window manager one
       message when a segment opens and one when it ends.
   * - Word store
     - Eight slices, one beside each payload bank. Slice *k* holds word *k* of
       every channel's 64-byte assembly cell, the channel-select mux in front
       of the bank's ``A_DIN``, the bank's read register, test bypass and BIST
       collar. A full cell, or the last partial cell of a segment, is written
       to its banks in one cycle, and a read is granted bank by bank.
   * - Buffer manager
     - 512 cells of 64 bytes. Cell *c* word *k* lives at address *c* of
       payload bank *k*. The link memory holds each cell's next cell, an
       end-of-segment flag and the byte count of a segment's last cell. A
       segment's last cell links to itself until the extractor links the next
       segment behind it. The
       free list is threaded through the link memory, a whole chain goes back
       with one write, and a prefetch queue of 2 x ``CHANNELS`` + 2 = 26
       cells keeps free cells ready for the parser. The parser, the window
       manager and the extractor each hand a returned chain to a slot of
       their own, so each of them sees a ready that comes straight from a
       flop. The slots take turns into a return register in front of the link
       port, which adds a cycle to every return. The parser's link writes
       wait in an eight-entry write queue, so that the extractor's link reads
       and segment links can pass them, and any access to a cell whose write is
       still queued waits for it. With two-cell segments on every channel the
       parser writes 2 x ``CHANNELS`` links in a row, and without the queue
       the extractor could not walk a link for that long. The prefetch queue
       is refilled ahead of the queued writes while it holds fewer than
       ``CHANNELS`` + 2 = 14 cells, because a burst in which every channel
       fills a cell at once takes ``CHANNELS`` cells. A refill counts against
       the queue when its link read is issued, and the cell enters the queue
       from a register a cycle later. A return also goes ahead of the queued
       writes when another returned chain waits in a slot behind it, because
       a frame that ends a job waits while the realigner's return queue is
       full. The port decision reads only flops of the free lists (which list
       has cells, and which was the longer a cycle before), so no count
       compare comes ahead of it. The extractor's link
       reads and segment links come from a two-entry request queue of its
       own, so the port is arbitrated between registers. While the extractor
       walks a stored job, it can ask for a follow read, which takes the next
       cell straight from the link word in the read register and stops at a
       cell it names, so that the walk costs two cycles a cell.
   * - Window manager
     - One transaction per segment after its last beat is stored. It reads the
       flow's window state through a write-back cache of 2 x ``CHANNELS`` = 24
       fully associative entries, places the segment in its reorder slot or
       drops it, and releases in-order runs to the extractor through a
       32-entry release queue. It also decides cut-through at each segment
       header.
   * - Loss timer
     - Visits the flows with an armed timer in the window manager's idle
       cycles, so that it sees cached state. At the timeout it skips the gap or
       flushes the flow.
   * - Frame extractor
     - Links each released segment behind the flow's previous one, follows the
       pointer and LEN fields, drops the segment headers and realigns the frame
       bytes onto the output with TKEEP. Its own state memory holds each flow's
       resume point, tail cell and partial-frame state.
   * - Register file
     - Core-domain configuration and event counters, reached from the
       ``reg_clk`` register port through a handshake.
   * - Test
     - Memory BIST sequencer and collars, the test access port, the reset
       bypass, the clock-gate test enables and the SRAM test bypass.

A segment's payload goes from the west pins through the parser into the word
store, and from there into the payload banks in whole cells. Only the
64-bit beat and a few control bits are broadcast along the word store. The
header fields go from the parser to the window manager, and the release
messages from the window manager to the extractor. The extractor reads cells
back from the payload banks, walks the links and drives the east pins.

After a core reset, and again after BIST, the block sweeps its memories for
512 cycles. The sweep threads the free list through all 512 cells and clears
the window and extractor state, so nothing left over from before the
reset or from the BIST patterns is ever read. Every flow starts unsynchronised.


Pipeline
========

The stage counts in this section are planned figures. The RTL fixes them, and
the latency run measures the result.

Ingress
-------

A beat is registered at the west pins. In the next stage the parser checks
the keep pattern and, on a header beat, the CRC over the six header bytes, and
finds where each channel's segments start. A good header sends ``seg_open`` to
the window manager one cycle later, together with ``seg_open_alone``, which
says that no other channel is in the middle of a segment. The window manager
fetches and pins the flow's cache entry, and answers each open with a
cut-through decision exactly three cycles later. The answer also says
whether the open pinned an entry, which it cannot when every entry is
pinned, dirty or busy. The channel context keeps that bit and the segment's
done carries it back, so that a done unpins only an entry that its own open
pinned. The beats wait in three
delay stages, so the answer is there when the header reaches its channel
context. The first delay stage loads only with a beat. It holds the same
flow and sequence bits that the window manager registers at its end of the
wire, and as plain copies synthesis merged the two into one flop beside the
ingress (run s15), which put the wire back in front of the cache compare.
The context stage takes and links cells, counts the length and tells
the word store what to keep and what to write.

In the word store a beat lands in the channel's assembly cell, in slice *k* for
word *k*. When the cell is full, or the segment ends, the cell is written to
all eight banks at once at the cell's address. The header word of a
segment's head cell is stored with its upper half replaced.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header word bits
     - Content
   * - [31:0]
     - Header bytes b0 to b3 as received (pointer-field-valid bit, pointer,
       sequence number, SID cluster)
   * - [40:32]
     - Tail cell of the segment
   * - [47:41]
     - 0
   * - [59:48]
     - Segment length L in bytes
   * - [63:60]
     - 0

For a one-cell segment this is part of the cell write. For a longer one, and
for a cut-through segment, it is an extra masked write of bank 0 at the head
cell (``A_BM`` set on bits 63:32 only) when the segment ends. It goes in a
cycle in which the beat in the ingress's last stage does not write bank 0,
which a cut-through beat does only at word 0 and a stored beat only when it
completes a cell. In a run of two-beat granted segments back to back every
other cycle is free, so the ends are reported while the run goes on. The
extractor then learns a segment's tail and length from one bank read
without walking the links. Each segment end
passes the segment-end queue, which sends the header update, or returns the
cells of a dropped segment, and then reports ``seg_done`` (OK, dropped for lack
of cells, or dropped for length) to the window manager. After a header update
the report waits one more cycle, so that the window manager cannot act on a
segment before its bank write has happened. The queue keeps the order in which
the segments ended.

Every bank access, a write from the parser or a read from the extractor, is
registered in the slice beside its bank and reaches the macro one cycle after
it is decided, so every macro pin is driven from a nearby flop. Each bank of
a read is granted unless it is written in that cycle, the rest of the read
waits for a later cycle, and the data of a granted bank reaches the extractor
three cycles after the grant. A cut-through segment writes one bank a cycle,
so a cell read while one streams takes two cycles at most. A cut-through beat
is announced to the extractor with its word-store command, a cycle before its
bank write, so that a read of it asked for in the next cycle reaches the bank
right after the write.

Cell writes of stored segments come in runs when several channels fill a
cell in consecutive cycles. With every channel busy, as in the workload, the
twelve full cells take all eight banks for a cycle each, and with 72-byte
segments the twelve one-word last cells then take bank 0 for twelve cycles
more. A read that waits that long starves the realigner. So a stored cell
that completes (a full cell, a segment's last cell or the cell of a one-cell
segment) is deferred while a read waits for one of its banks (the word store
reports the banks it kept from a read in the cycle before). Its words stay in
the channel's assembly cell, and slice 7 keeps an assembly word per channel
for this alone. The cell is written in a later cycle in which the beat writes
nothing and no read waits for its banks, or at the latest together with the
channel's next beat, which overwrites word 0. When that beat ends the segment
in word 0 of its next cell, the new one-word cell is deferred in turn as the
old one is written. The segment's end waits in the segment-end queue until
its cells are written. A deferred one-cell segment is written without the
header merge, so its header word is patched at the segment end like that of
a longer segment.

For example, with 72-byte segments on all twelve channels, a read that finds
bank 3 taken by the full cell of channel 4 also waits behind channel 5's,
whose write was already registered. The full cell of channel 6 is then
deferred, and the read is granted in the cycle that cell would have taken.
Channel 6's cell is written in the next free cycle, or twelve cycles later
together with its last beat, whose one-word cell then waits in the assembly
cell instead.

A cell is deferred only while no cut-through segment is open and no beat of
its channel and no first beat of any segment is in the delay stages, and
``seg_open_alone`` is low while a cell is deferred, so a deferred write never
meets a cut-through beat.

The segment-end queue is 2 x ``CHANNELS`` = 24 deep, so that every channel
can have a segment open while ``CHANNELS`` more ends wait for the window
manager. A segment is opened only with a place in the queue reserved for its
end. If there is no place when its header arrives, the segment is refused. It
is dropped whole at its header and counted NOCELL_DROP (or LENGTH_DROP if the
header beat's keep is bad as well), and ``seg_refuse_valid`` with
``seg_refuse_flow`` sets the refusal mark in the flow's window state word
by a masked write, and marks the flow in the loss timer's bitmap. The next
timer sweep applies the mark like a NOCELL drop, so it arms the timer with
cause drop and sets the drop flag, and then clears it. The mark is not
cleared when E moves, because the dones that move E may belong to segments that ended
before the refused one. Refusal can only happen while the window manager is
backed up, for example behind a long release run, since we never hold the
input back.

Window manager
--------------

Each segment passes the window pipeline twice, at its header (to fetch and
pin the flow's state and answer the cut-through question) and when its done
arrives. The window update takes two cycles from flow-state register to
flow-state register. In the first cycle the transaction reads its cache entry,
and in the second it computes the distance, decides, and registers the new
state, which is written into the entry in the cycle after. A following
transaction of the same flow gets the new state by forwarding from either
register, so back-to-back segments of one flow cost no stall. A missing
entry is filled from the window-state macro. A dirty entry that no segment
pins is read out through the cache's read port in a cycle without a
transaction and written back in the next cycle, in which only an open may
issue beside it. A done that misses waits until a victim entry
is free.

A hold is a masked write of one 16-bit slot, one cycle after the decision.
Slot *s* of flow *f* lives in reorder macro ``s[2]``, at word ``{f, s[3]}``,
in the 16-bit field ``s[1:0]`` of that word. Consecutive groups of four slots
therefore alternate between the two macros, and one read cycle delivers eight
slots. A run behind an in-order segment, or behind a skip, is read out while
the pipeline waits, and one release message per segment goes to the extractor
in sequence order. A done that arrives during a run is set aside and replayed
after it, so a run's slot reads finish before any later slot write.

Release messages wait for the extractor in a queue of 32 entries. A done is
issued only while the queue has room for a release from every transaction
already in the pipeline, and one entry is always kept free for a cut-through
grant, so an open never has to wait for room.

The window state word holds these fields (bits 63:52 are 0):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [12:0]
     - Expected sequence number E
   * - [28:13]
     - Occupancy map, one bit per slot
   * - [45:29]
     - Timer stamp (tick count at arming)
   * - [46]
     - Synchronised
   * - [47]
     - Timer armed
   * - [49:48]
     - Timer cause (gap, drop, idle)
   * - [50]
     - Drop flag. Set by a late, ahead or NOCELL drop or by a refusal, and
       cleared when E moves.
   * - [51]
     - Refusal mark. Set by a masked write when a segment of the flow is
       refused, and cleared by the scan pass that applies it. The cache does
       not hold it, and write-backs leave it alone.

Frame extractor
---------------

For each release the extractor reads the flow's state, reads the head cell's
header word for the tail cell and length, and links the segment behind the
flow's previous tail (a masked write of that cell's next field). It then reads
whole cells, eight banks in parallel, and walks the links. A parse stage tracks
the pointer field and the LEN fields, and a realign stage shifts the frame
bytes onto 8-byte output beats. Consumed cells go back to the free list as a
chain. A frame is started only when its last byte has been released, except in
cut-through, and a stored frame is started only when it can leave at one beat
per cycle while ``m_axis_tready`` is high. Even so, ``m_axis_tvalid`` may fall
between beats of a frame. A cut-through frame waits for its data, and a stored
frame can pause where its bytes come from segments with fewer than 8 payload
bytes, after a frame of 8 bytes or fewer of its flow, or while the input runs
at full rate. The output rate under Performance in the interface counts
these cycles.

The parse stage works from its own cell register. Read data is written
into it as it lands, and the parser decides on it in the next cycle, because
the bank data arrives too late for the LEN-field logic behind it. A LEN
field is compared with the room left behind its frame start (the limit less
x and the 6 header bytes), which comes from registers, so the compares do
not wait for the frame end's adder and the parser still moves one frame a
cycle through the cell register. The first two bytes of each cut-through
segment's header (pointer-field-valid bit and pointer) are taken off the bus
into one of four entries, picked by the segment's number, and the check is
made there at the header. The four entries cover every segment the front end
can still be working on (see Cut-through path), and a segment dropped at its
header beat empties its entry. Beside each entry the extractor also keeps the
segment's head cell, and its payload length and last cell once its last beat
has been written whole. Word 1 of the head cell, which holds the first
LEN field or the end of a partial header, is asked for as soon as the header
is checked.

A flow whose last segment ended inside a MAC header needs up to three bytes
of the next segment to complete the LEN field. Each entry therefore also keeps
word 1 of the head cell, taken off the bus with the segment's second beat,
and how many bytes that beat holds, counted up to three. When the kept bytes
complete the LEN field and the completed frame would be kept (LEN at most
2,042 and no pointer that contradicts it), the read ahead is confirmed at the
header, and PARSE_DECIDE carries the frame on at once from the bytes left
registered there. A segment with pfv 0 that has ended whole with fewer
payload bytes than the header still needs is found short at the header
too, from the payload length kept beside its entry. Only
the other outcomes wait for the check on the cell register, which completes
the LEN field there and is acted on a cycle after it is made.

The cell register also takes the kept word at the header check. In a run of
short granted segments, a segment's second beat has long left the bus when
the front end gets to the segment, and the record of beats ahead (below) has
moved on to a later segment's cell. Without the kept word the parse would
read it back from its bank, which takes about six cycles, and the check of
the next segment would wait for that. Take flow 9's run in test=latency,
four segments back to back with 4, 6, 44 and 19 payload bytes. The second
one ends a 7-byte frame at pointer 3 and holds the first three bytes of a
66-byte frame. Its LEN field's high byte is in the kept word, so the
segment commits from PARSE_START, and the third one is confirmed at its
header from its own kept bytes.
A cut-through release carries no head cell, so until the front end has the
segment's head cell, its cell register takes data of that head cell only,
never by the cell number that came with the release.

The back end opens the slots it has read ahead of a granted segment only on
that segment's check. The front end makes the check at the header entry, but
only once it has parsed the segment before, so in a run of granted segments
it has to keep pace, unless the check ahead of the parse described below
makes it first. A frame held open
across two such segments carries on once the check is made, so the check
must come while the second segment arrives and not after it. Take an
85-byte segment that holds a 64-byte frame and the first 13 bytes of a
65-byte frame, followed at once by a 60-byte segment with the rest. The LEN
field of the 65-byte frame is in word 1 of the first segment's second cell,
which passes on the bus two cycles before that segment's last beat. If we
catch it, the first segment's state is written and the second one checked
within a few cycles of the first one's end, and the held frame goes on
while the second segment streams in (12 cycles from its last beat to the
frame's last byte, flow 68 in test=latency). Were it read back, the parse
and the check would end only after the second segment. So the cell register
keeps to the stream in three ways:

* The cut-through beat reaches the parse on its own port, and the parse
  takes it also in a cycle in which read data lands, and in the cycle in
  which the cell register steps onto the beat's cell.
* While the parse waits for a LEN field that is not yet written, it wants
  that field's high byte, so the cell register steps onto each new cell as
  the monitor shows it. It is never sent past the segment's last cell. When
  the segment then ends one or two bytes into the frame, the end of the
  frame before it is taken from the cell behind the cell register.
* A record follows the beats of the newest cell on the bus while the cell
  register is on another one, together with word 0 of the newest cell that
  does not start a segment. When the cell register moves onto a cell of a
  cut-through segment, it takes what the record holds of that cell. This
  covers the low byte of a LEN field that straddles two cells, and the
  first payload words of the next segment, which pass before the front end
  takes its release. A cell's word 0, or a beat that landing read data hides,
  starts the record again, and it is dropped once the cell register is on
  its cell.

A segment on the bus can take two cycles, while a frame start or a LEN field
in it can take the parse several. So in a run of granted segments of one
flow a check ahead of the parse confirms later segments of the run on its
own. It starts once the front end knows how many bytes of the frame in
progress are left at the end of its own streamed segment. That is at the
header when the segment has no frame start and the flow's partial frame has
a known length (from the flow state, or completed from the payload bytes
kept at the header), and otherwise when the parse has read the segment's
last LEN field. The check then takes each later segment as its header entry
comes in, and the segment after a confirmed one in the cycle the confirmed
one's length comes in. A segment with pfv 0 is confirmed, and its length is
taken off the bytes left. A segment with pfv 1 is confirmed when its pointer equals the
bytes left. The run ends after a segment in which a frame starts (at its
pointer, at its first byte, or where the bytes left run out), since only
the parse reads the new frame's LEN field. It also ends at the first
segment that does not fit, at any drop, cancel or framing error, and when
the flow's live job ends. For example, in a 189-byte frame carried by nine segments of 16 to
54 bytes, the parse reads the LEN field in the first segment, and the other
eight are confirmed as their headers come in. The parse still checks every
segment and comes to the same outcome, but it confirms nothing that was
confirmed ahead and hands such a segment over to no one, since the back end
streams it already. Until the front end has committed the last segment
confirmed ahead, the back end sees the flow as streaming.

While the flow streams, the cells of the frames that the live job has sent
must not go back across a link that is not yet written, nor while their
segment can still be lost. The realigner therefore parks their chain with
the number of the newest segment that it may send from, and returns the
chain once the parse has moved past that segment or nothing streams any
more. The chain of the frames sent after it gathers behind it meanwhile, so
in a long run of granted segments of one flow the cells come back while the
run goes on.

Some steps of the parse are skipped where they have nothing to wait for. A
granted segment whose check at the header ties it to the flow's queue asks
for its link from the cycle after PARSE_CT_START, so that the link is in by
the hand-over. A segment that opens a new queue at its first byte opens it
in PARSE_DECIDE, because the byte in front of the queue head is in the
header word that the cell register already holds. A segment confirmed ahead
of the parse goes from PARSE_CT_START to PARSE_START without PARSE_DECIDE
or a hand-over, and is linked from PARSE_CT_START itself, from the flow's
tail and the head cell kept beside its header entry. One that has ended
whole inside the frame in progress goes on to PARSE_COMMIT. These steps are
decided from registers only, because the monitor's records and the header
checks already end late in the cycle. Where the segment's first frame
starts is
worked out in the cycle in which PARSE_LIVE's state write goes in, because
that decision reads nothing the hand-over writes, and PARSE_START is left
only for a segment whose end is not yet known. A segment that ends before
the low byte of its last frame's LEN field is committed from there when the
high byte, if the segment holds it, is already in the cell register. This
also holds when that frame's start ends the frame before it, as long as the
byte in front of the start is still in the head cell (x below 57), where the
cell register is at that point. A segment that has ended whole by its
header check takes its length and last cell from the monitor's record in
PARSE_CT_START rather than a cycle later, so that it can be committed from
the next cycle.
When a segment of a confirmed run ends inside a frame, which moves nothing
that the back end waits for, and the next release is the run's next
confirmed segment, the front end takes that release at once, in PARSE_START
or PARSE_COMMIT, and leaves the state write to a later segment of the run.
A segment of such a run that lies inside one frame then costs the front end
two cycles, the rate at which the shortest segments arrive. A granted
segment checked at its header that holds only the first three bytes of a
frame or fewer takes four cycles (PARSE_CT_START, PARSE_DECIDE, PARSE_LIVE
and PARSE_COMMIT), and one more in PARSE_MSB when it holds four or five.
A segment found short at its header, which the live job already reads,
needs no hand-over either. PARSE_DECIDE makes PARSE_RESOLVE's update from
word 1, which the cell register took from the header entry, and goes on to
PARSE_COMMIT, so the segment takes three cycles and the check of the next
one comes two cycles sooner.

While the front end handles one release, it reads the state word of the
flow of the next one ahead, so that it need not wait for it. A release that
enters the empty queue is read in the cycle it enters, and an idle front end
that takes it in the next cycle then waits one cycle in PARSE_LOAD. Take a
9-byte segment followed at once by the rest of a 26-byte frame, on a flow
that the front end did not handle last. In test=latency the frame's last
byte leaves 13 cycles after the second segment's last beat when the first
segment holds one byte of the frame (flow 72), and 14 when it holds two to
five (flows 73 to 75). In the random probes of the Weaknesses list, where
the front end still holds the flow's state word, the same pairs take 13
cycles or less.

Every request that leaves the extractor starts at a register. Releases wait
in a two-entry queue, so ``rel_ready`` is a flop, and the cut-through status
(``ex_ct_ready``, ``ex_ct_busy`` and ``ex_ct_flow``) is registered. It counts
releases waiting in that queue, and one handed over in the same cycle, as work
of the front end, and cut-through segments of one flow keep it ready for that
flow. So the status is already right in the cycle after a release is taken,
and the flow's next segment can be granted in that cycle, as it must be when
it follows its flow's granted segment with no idle cycle. The fetcher's
payload reads wait in a four-entry queue, and the front end's reads and its read ahead of
the next release's head cell in one register each, so a read reaches the
banks a cycle after it is decided. A read that is granted only some of its
banks keeps the others and goes on in the next cycle. A live frame always
keeps one byte back, so that it can end on a beat with data if its next
segment fails.

When the front end drops the rest of a flow's bytes, for a lost segment or an
oversized frame, the back end's live job must end without waiting for the
drop, since the drop waits for the back end to let go of the flow. The
fetcher stops at a dropped segment, and the live job ends once its complete
frames have gone, whatever it still holds behind them, a frame whose LEN
field it has already seen included. A frame still going ends aborted. A
fetcher job that has handed the realigner nothing ends by itself. After a
lost segment nothing of it counts as complete, so the front end takes back
the ready position it handed over with the segment, and a job that ran into
the lost cells is not queued again. This also holds for a segment lost after
the front end's check has confirmed the back end's read ahead on it, but
before the segment was handed over.

While the front end waits for the back end to let go of a flow, whether to
drain it after a lost segment or a framing error or to end its live job, it
also ends another flow's held frame on the same events as when it is idle.
The job it waits for may be queued behind that frame, which in turn waits for
the front end's abort. For example, a stored segment that holds two whole
frames and then an oversized MAC header makes its flow ready at the state
write before the drain, and that flow's job cannot start while a held frame
of another flow is the back end's current job.

The ingress returns every cell of a lost segment, and the extractor returns
the rest of the flow's queue, so each cell must come back exactly once. The
realigner marks each cell it takes as live while its segment's last beat is
still to come, and clears the marks when a cut-through segment's last beat
is written, since a segment that is whole can no longer be lost. Once the
front end has lost the flow's live segment, the job hands back no more
cells, and its state write names the first cell of the flow that it has not
handed back. If that cell is live, every cell from it on belongs to the lost
segment, and the queue is closed. Otherwise the front end walks the queue
from that cell to the flow's old tail and returns it. The realigner cannot
cut a chain at the lost segment's head itself, because it does not know the
cell in front of it.

A segment dropped at its header beat while the flow has no partial frame
takes nothing from the flow, and the drop is not waited for. The queue keeps
its complete frames, the back end is not told, and the live job goes on with
the flow's next segment. That segment finds the flow out of frame sync, and
if it has a frame at its first byte (pointer 0) it carries on the same
queue, as a segment of a synchronised flow would. Only a live job that has
read ahead into the dropped segment makes the front end drain the flow as
above.

The realigner holds four cell slots that the fetcher fills. It moves up to two
slot words a cycle into a seven-word queue, each shifted down to its first byte
and tagged with its cell number and buffer address. The framer joins the bytes
left over from the last beat with the first two queue words in a 15-byte
window. Each cycle it sends a full beat or a frame's last bytes, or merges a
short word into the leftover bytes, and it reads the next LEN field from the
same window so that frames leave back to back.

A stored frame is started only when it can leave at one beat per cycle. A
cell read takes about five cycles from its request to the word queue, so a
frame started on the last words of its head cell would run dry before the
next cell lands. The framer therefore counts the bytes it has in hand: the
leftover bytes, the queue, and the slots from the read point on that are
closed and landed to their end, up to the first that is not. Landed slot
words count as much as queued ones, because the gather moves two a cycle. A
stored frame starts at once when all its bytes are in hand. Otherwise it
starts with 40 bytes in hand or the first word of the next slot in. While a
cut-through segment streams, its beats take a bank a cycle, and the frame
then needs 56 bytes (or a full queue) and the next cell whole. It starts
anyway once the rest of its job is in the queue or nothing more is on the
way. These terms are registered, so they reach the send decision from flops,
and the count is taken less eight bytes, the most that can leave in the cycle
in between. For example, a 30-byte frame starts as soon as its bytes are
counted in, and a 200-byte frame starts with five words in hand. A read
kept back by cell writes does not hold a start, because the ingress defers
its cells while a read waits. A frame whose LEN field is read in the cycle of
the last beat before it follows that beat without a gap only if the rule
allows it then. Otherwise the LEN is kept and the frame starts in a later
cycle, like any other. A live
job's frame that starts at or past the end of the flow's last complete frame
is cut through and starts at once. The front end moves that position only
when it writes the flow's state, at a segment's hand-over and at its end.
While a granted segment streams, the realigner therefore sets a flag once the
end of the last frame it sent reaches the position, so every later frame of
the segment starts at once too, for example the frame behind a held frame
that the segment completes.

A job's chain of cells goes to the return queue in the cycle of its end,
together with the cells in front of its last frame end, so the next job's
frame ends do not wait for it. Only when the return queue is full does the
chain stay behind, and frame ends then wait until it has gone. A frame that
ends a job waits while the last job's state write is held back for room in
that queue, and it may end in the cycle in which that write is made. The
queue fills when its chains wait at the link port behind a run of the
parser's link writes, which is why the port takes a return ahead of them
while another waits.

The framer's send decision is the deepest logic in the realigner, and several
of its inputs arrive late from the front end and the fetcher, so we keep it
short.
A live job's start permission depends on the front end's stop and streaming
signals, so the decision is worked out both with and without a frame going, and
the permission picks one at the end. The job-end compare is a carry-save
equality, and LEN + 6 is written bit by bit rather than left to a ripple adder.
The leftover bytes' tags are picked together with the bytes, and every window
byte's tag is worked out once against shared compares. Registers that are read
only behind a valid flag (the frame length, the next LEN, the fields of a
closed slot and the tags above the leftover count) load without waiting for
the late terms, because their value does not matter while the flag is clear.
Each queue entry picks its next word through one-hot selects, and the
cell-return queue is updated both with and without a pop, so that the late
pop decisions meet only the last gates before the flops.

Cut-through path
----------------

In cut-through the parser writes each beat into its bank as usual, and the
extractor takes the same beat off the word-store bus instead of reading it
back. It keeps each beat in a register for two cycles and hands it to the
realigner as soon as the beat's cell has a slot open, also while it reads
ahead of the front end's check. A beat that misses both cycles is read from
its bank as before. A segment's last beat waits one cycle for its cell to be closed,
because the realigner must know where the cell ends when it takes that word.
When the two beats held are of the same word (a segment that ends in the
first word of a cell, followed by the next segment's header), the newer one
waits a cycle as well, so that the data handed over for each word is picked
from the registered word numbers alone.
The last beat of a segment takes 8 cycles from the west pins to the
realigner:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Cycles
   * - Input register
     - 1
   * - Delay stages for the cut-through decision
     - 3
   * - Channel context
     - 1
   * - Cell allocation
     - 1
   * - Word-store command, beat on the bus
     - 1
   * - Extractor's beat register
     - 1
   * - Close of the last cell
     - 1
   * - Total to the realigner
     - 8

The realign and output stages come after that. With this path the bench run
test=latency keeps 285 of its 298 frames within 14 cycles, 11 of them at
exactly 14. Twelve of the other 13 are in runs of four to twelve granted
segments of 9 to 16 bytes, and they give ``latency_cycles`` = 60. The last
one is in flow 27's group, whose second segment holds one byte, too few to
complete the MAC header that the first one ended in (15 cycles, see
Weaknesses). In its runs of two to six segments of 9 to 60 bytes every
frame leaves within 14 cycles, and so does flow 9's run of four segments
described under Frame extractor. Among the frames at 14 cycles are pairs of
granted segments back to back whose first segment stops two to five bytes
into a MAC header (flows 73 to 75). The front end spends five cycles on the
first segment of each pair, one of them waiting for the flow's state word
(PARSE_LOAD), before it can check the second. From that check, which
opens what the back end has read ahead of the second segment, the frame's
first beat leaves three or four cycles later. Another frame at 14 cycles ends a long burst of
back-to-back segments of one flow, in which the output runs at one beat per
cycle and every frame end costs a partial beat, so its latency is set by the
beats queued ahead of it more than by this path.

The front end can fall behind the input too, for example while it reads back
words of segments that have already passed. A grant needs an empty release
queue in the window manager, and the extractor's own release queue holds two,
so the front end is never more than three granted segments behind the segment
the ingress writes. The segment monitor therefore keeps the three segments
before that one as well, dropped ones marked, and numbers segments with three
bits. The front end looks up its own segment by number, and the five
segments it can meet (three behind to one ahead) keep distinct numbers.

A live job follows the flow's cells through every segment in order, however
far the output lags the input. In the segment the ingress is writing, the
fetcher takes each next cell from the segment monitor, and at the segment's
end it steps into the next one either at the head that the front end has
linked behind its last cell, while that segment is still the monitor's, or
at the head of the monitor's next segment, read ahead while the front end's
check of it is still to come. The fetcher trusts a match of segment numbers
only until the monitor has started two segments past its own, since the
numbers wrap. Every other segment has ended, and we reach it through the link
memory. A segment's last cell links to itself until the front end links the
next segment behind it, and the fetcher follows that link only once the
flow's tail has moved past the cell. A link word read just before the release
link is written therefore shows the cell itself, and the fetcher waits and
reads it again when the tail moves.

A live job reads ahead into at most two unchecked segments. Checks come in
segment order, and the realigner marks the slots of the farther segment, so
that a confirmation opens the slots of the nearer one and makes the farther
one the nearer. Were a segment's slots opened by the check of the one
before, the job would send that segment's words ahead of its own check, and
the realigner would return its cells before the front end had linked them
into the flow's queue. A segment confirmed ahead of the parse is entered as
checked. The fetcher keeps the newest such confirmation until it has entered
that segment, because the front end may have finished the segment long
before the job reaches it. When a check gives a read ahead up, the realigner
releases the slots of both segments unread, also while the live job that
read ahead goes on, for example to end a held frame aborted after a
mismatching pointer.

A live job sends frames beyond the flow's last complete frame only from
segments that were granted cut-through. When it meets the last complete frame
in a stored cell while no granted segment streams, the fetcher stops there,
and the realigner ends the job once it has sent everything it was given. A
granted segment that carries on a frame begun before it is streamed only by
the live job that already runs, because that frame may be one that ended
aborted and waits for its last byte. Otherwise the segment is parsed and its
frames leave as stored frames. A hand-over that the back end has not taken by
the time the front end has parsed the whole segment is dropped, and the
segment's frames are then sent as stored frames, because a waiting hand-over
keeps every other flow off the back end.

When the back end is idle as a granted segment's release is taken, it starts
a job of its own on the segment at once, from the segment's first byte, and
reads it ahead of the front end's check. Such a job is kept only when the
check finds that the segment starts a new queue. Any other outcome ties the
segment to a queue or a frame before it, so the job is given up, also when
a job for the flow's complete frames has been picked behind it in the
meantime. Only a live job that is already running can carry on into the
segment.

Every walk into a segment, read ahead or not, opens the head cell's slot at
word 1, because word 0 holds the segment header, which is never sent. That
word has left the bus before the slot opens. A read of it would land just as
the segment's later beats are handed over and take the fill port from them,
so that they too would have to be read back.

A live job is asked for when the front end hands a granted segment over,
and it starts once the back end has let go of the flow. A stored job of the
flow that is still being fetched then takes the segment's complete frames
along, since the fetcher follows the flow's ready position. If that job
then ends with the queue empty, the queue is closed and its last cell goes
back, so the request is dropped whenever the flow's queue closes. Otherwise
the live job would start in the returned cell.


Memories
========

Each macro has its read data registered right at its pins, and ``A_DLY`` is
tied high as the datasheet recommends.

.. list-table::
   :header-rows: 1
   :widths: 20 33 47

   * - Memory
     - Macro
     - Contents
   * - Payload 0 to 7
     - 8 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - Word *k* of each cell in bank *k*
   * - Reorder slots 0, 1
     - 2 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - 256 flows x 16 slots x 16 bits (head cell in the low 9 bits), four
       slots a word
   * - Window state
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Window state word of each flow (see the window manager)
   * - Extractor state
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Resume cell and offset, tail cell, frame sync and partial-frame state
   * - Links
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - Next cell [8:0] (a segment's last cell itself until the next segment
       is linked behind it), end of segment [9], byte count of a last cell
       [15:10] (0 means 64), free list

The macros are single-ported, so we budget all their accesses. At the peak input
rate a 64-byte segment arrives every eight cycles. A backlog drains one cell
in seven cycles, because a cell carries 56 payload bytes.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Memory
     - Accesses per segment
     - Per cycle, 64 B
     - Per cycle, 72 B
   * - Payload bank 0
     - one write per cell, a header patch for multi-cell segments and for
       deferred one-cell segments, one header read at release, one read per
       cell
     - 0.39
     - 0.69
   * - Payload banks 1 to 7
     - one write and one read per cell
     - 0.27
     - 0.47
   * - Reorder slots (each)
     - at most one masked write, one read per eight released slots
     - 0.25
     - 0.22
   * - Window state
     - at most one fill and one write-back
     - 0.25
     - 0.22
   * - Extractor state
     - one read and one write
     - 0.25
     - 0.22
   * - Links
     - see below
     - 0.66
     - 0.93

Link memory
-----------

The link memory is the busiest macro, so we count it in full. For a one-cell
64-byte segment it sees one allocation read (popping the free list), one
end-of-segment write, one release link (the masked write of the previous
tail's next field), one extractor read and one chain return. The first three
follow the input, at one segment per eight cycles, and the last two follow the
output, at one cell per seven cycles, so the load is 3/8 + 2/7 = 0.66 accesses
a cycle.

Two-cell segments are harder. A 72-byte segment (nine beats, 64 payload bytes)
needs two allocation reads, a next-cell write, an end write and a release link
on the input side, and two extractor reads and a chain return on the output
side. Because the tail cell and the length travel in the header word, the
extractor does not walk the chain at release. That gives 5/9 + 3/8 = 0.93
accesses a cycle while a backlog drains, and 8/9 = 0.89 in steady state. The
worst case with two cells is a 65-byte segment. Its 57 payload bytes leave in
about seven cycles, so the load reaches 0.98 while a backlog drains. That is
still under one access a cycle, so the backlog still shrinks, but only if the
buffer manager's arbitration loses no cycles. Without the header-word tail,
the two walk reads would make it 10 accesses in nine cycles, which cannot be
sustained. Three or more cells per segment load it less (0.65 in steady state
at 129 bytes). One-cell segments of 40 bytes or less exceed one access a cycle
while a backlog drains, and from 41 to 63 bytes the margin is thin (0.98 at
41 bytes), which is why the block is sized for segments of 64 bytes and up.
Shorter segments, down to 9 bytes, are still reassembled correctly, but not at
full input rate.

These link figures count accesses only, and no run has confirmed them yet.
The bench run test=workload at commit 83dfe0c fails in its 72-byte phase on a
fault of the extractor RTL (see Verification).


Window rules
============

Each flow has a window state: a synchronised flag, the expected sequence
number E (13 bits), a 16-bit occupancy map indexed by sequence number mod 16,
a timer (armed flag, cause and stamp) and a flag that records a drop since E
last moved. For a segment with sequence number
*s* the window manager computes the distance d = (*s* - E) mod 8192.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Action
   * - Flow unsynchronised
     - E := *s*, the flow becomes synchronised (RESYNC counted), and the
       segment is handled as in order.
   * - d = 0
     - In order. The segment is released, then E moves past it and past every
       held segment that follows without a gap, each released in turn.
   * - 1 <= d <= 15
     - Held in slot *s* mod 16. If that slot is already occupied the segment
       is a duplicate and is dropped (LATE_DROP). A duplicate neither arms
       the timer nor sets the drop flag.
   * - 16 <= d <= 4095
     - Ahead of the window, dropped (WINDOW_DROP).
   * - 4096 <= d <= 8191
     - Late or duplicate, dropped (LATE_DROP).

A segment that the parser drops for lack of cells (NOCELL_DROP) still reaches
the window manager, which arms the flow's timer for it and sets the drop flag.
A segment refused at its header for want of a segment-end place has the same
effect one sweep later, through the loss timer's refusal bitmap. A length drop
reaches the window manager only to unpin the cache entry and changes no
window state. CRC and channel drops do not reach it.

Loss and idle timers
--------------------

A flow has one timer. A held segment arms it with cause *gap*, and a segment
ahead of the window, a late segment (not a duplicate inside the window), a
NOCELL drop or a refusal arm it with cause *drop*, unless it is already armed
with one of these two causes. It is armed with cause *idle* when the extractor
reports that it holds an unfinished frame of the flow and nothing else is
armed. A report that reaches the window manager after a release of the same
flow is ignored, since it may describe the frame as it was before that
release. The stamp is the tick count at arming. The timer expires when the
tick count minus the stamp reaches ``LOSS_TIMEOUT`` (causes gap and drop) or
``IDLE_TIMEOUT`` (cause idle).

Whenever E moves forward, the timer is rearmed with cause gap and a new stamp
if any segment is still held. Otherwise it becomes idle with a new stamp if the
extractor holds an unfinished frame of the flow, and is disarmed if not. This
is also what cancels a timer armed by a late segment once the flow makes
progress.

At expiry:

* If a segment is held, E skips to the first held one and GAP_SKIP grows by
  the number of sequence numbers skipped. The extractor drops the flow's
  partial frame (FRAME_DROP if there was one) and loses frame sync, and the
  run is released.
* If nothing is held, the extractor flushes the flow, dropping any partial
  frame (FRAME_DROP) and losing frame sync. A flush with cause idle also
  counts IDLE_FLUSH. An idle expiry that finds the frame already finished does
  nothing.
* The flow becomes unsynchronised at a flush only if the drop flag (bit 50
  of the window state word) is set, that is if a late, ahead or NOCELL drop
  or a refusal was seen since E last moved. A flow that was merely quiet
  keeps E, because a bonded flow's next segments can end out of order, and
  resynchronising on whichever ended first would drop the others as late.
  This rule came out of the message model (see Model checking).

The timers tick at ``TICK_PRESCALE`` + 1 core cycles, which is about 1 us at
reset (118 cycles). The loss timer keeps one bitmap of 256 flows. A report or a
refusal sets the flow's bit, and every change of the flow's state and every
scan pass rewrites it from the armed flag and the refusal mark, keeping a
report or refusal that came while the flow was in the pipeline. A scan pass
that finds a marked flow unarmed and without a refusal mark applies a
report. After each tick the timer sweeps the bitmap and offers every marked
flow to the window pipeline, in cycles the pipeline has no segment for. With
segments of 64 bytes and up at least six cycles in eight are free.

The timer works on one expiry at a time. A scan pass that finds its flow due
is followed by the check, the skip and the expire pass, about 12 cycles when
nothing else runs and up to 16 at the full rate of 64-byte segments, and the
sweep waits meanwhile. Up to three scan passes are already in the pipeline
behind the one that found the expiry, and a due flow among them is left for
the next sweep, which starts at the first tick after the current sweep ends.
So each sweep acts on at least a quarter of the flows still due, and with all
256 flows due at once 17 sweeps are needed. The last flow is then acted on at
most 17 x (``TICK_PRESCALE`` + 1) + 5,500 core cycles after its timeout was
reached, about 7,500 cycles at the reset prescale. The 5,500 cycles are 256
expiries at 16 cycles and the scan passes of the 17 sweeps. This bound is
worked out from the RTL and is not measured by the testbench. A long flood of
segments shorter than 64 bytes can delay the sweep further. The tick counter and
the stamps are 17 bits wide, so a timeout of 65,536 ticks (a register value
of 0) compares correctly.

These rules close three cases from the reviews. A flow that lost 16 or more
segments in a row drops the later ones as ahead, so it resynchronises at the
timeout instead of waiting for the 13-bit sequence to wrap. A flow whose modem
restarts its numbering (its segments now look late) resynchronises one
timeout later. A flow that falls silent in the middle of a frame gives back
its cells after the idle timeout, so silent flows cannot fill the buffer.

Cut-through
-----------

Cut-through serves the latency target. A segment is granted cut-through at its
header when all of these hold:

* ``CONTROL.cut_through`` is set,
* the flow is synchronised, holds no segments, and the segment's sequence
  number equals E,
* no other channel is in the middle of a segment or has a deferred last
  cell (``seg_open_alone``),
* the extractor is idle, or busy only with this flow's previous cut-through
  segment (``ex_ct_ready``, ``ex_ct_busy`` and ``ex_ct_flow``), and no
  release is waiting for it,
* a free cell is ready in the prefetch queue (``alloc_valid``).

The extractor's front end counts as busy only with the flow's cut-through
segment while it works on one, also when the back end is idle, and while it
handles the loss of one. So a failed segment does not stop the grants of the
flow's next segments.

A segment of the flow that has ended is held in this sense from its last beat,
although its done may still wait in the segment-end queue or the window
pipeline, so the occupancy alone cannot show it. The window manager therefore
counts the flow's stored segments on its pinned cache entry, from the cut-through
answer to their open until their done is taken, and grants nothing while the
count is not zero. Opens that found no entry to pin are counted together, and
stop every grant while any of them waits.

A granted segment counts as released at its header, so E moves on at once and
the release message is marked cut-through. Its cells are stored as usual while
it streams. If its segment ends before the frame does, the frame is held open
on the output for the flow's next segment. If it ends inside a MAC header,
before the frame's LEN field is complete, the extractor's live job waits for
the next segment in the same way with nothing on the output, so that the
frame streams as soon as its LEN field is in.

A cut-through segment can still fail after its grant, when it finds no cell
or breaks a length rule. The parser reports the first failing beat to the
extractor at once, which ends the frame with the aborted flag and drops the
flow out of frame sync. That report is the extractor's only notice. The
parser still returns the segment's cells, and the window manager sends no
release for its done, because a release would queue behind those of the
flow's later segments and reach the extractor after them. E already moved
past the segment at its header, so a LENGTH failure changes no window state. A
NOCELL failure also arms the drop timer and sets the drop flag, as any NOCELL
drop does, but only while E still stands just past the segment. A later
segment can move E before the window manager takes the done. One that ended
first on another channel is released in order ahead of it, and the next one on
the same channel can be granted at its header while the done still waits in
the segment-end queue. The drop came before that move, which already rearmed
or disarmed the timer, so the done then leaves the window state alone and does
not clear the unfinished-frame report either.

A held cut-through frame is ended with the aborted flag when another frame
becomes ready, when ``CT_WAIT`` ticks pass without the next segment, or when
its tail is lost. In the first two cases its cells are kept, and once the
frame's last byte is released the whole frame is sent again from its first
byte. This way an intact frame is not lost because another flow had traffic.
The interface specification gives the exact outcomes and counts. A live job
that waits inside a MAC header ends on the same events, with nothing sent
and nothing counted.

Model checking
--------------

The sequencing rules are model-checked in Murphi, with two models that
``make model`` runs outside CI. The message model covers the messages between
parser, window manager, buffer manager and extractor, and treats a message
that a state does not expect as an error. The pipeline model runs the window
manager, its cache and the loss timer cycle by cycle, with only the stalls
that this document states (the run stall and replay, the release-queue room
and the wait for a victim entry). Both check cell ownership, data, order and
deadlock. Their sizes and results, what each leaves out, the rules their
writer had to decide and the counterexamples are kept in *Sequencing models
and findings*, and each counterexample becomes a testbench case. That
document also lists where the RTL at commit 83dfe0c still differs from the
rules stated here.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Notes
   * - core_clk
     - 117.5 MHz
     - 8.51 ns in the constraints, set by the 512-word SRAM read (6.48 ns from
       clock to output at 1.08 V, 125 C). About 14,000 sinks (estimate).

   * - reg_clk
     - 50 MHz
     - Asynchronous to core_clk. Register port, test access port (as TCK) and
       the reg_clk side of their crossings. A few hundred sinks.

A trial tree on the ci-12b database (run tree-12) missed both targets, with
3.47 ns of insertion delay and 0.87 ns of skew at the slow corner. The tree
builder puts the SRAMs and the 234 clock gates on one tree and the free
registers on another, and then balances them with chains of delay buffers,
so every branch ends up as late as the gated ones (clock gate and two or
three levels below it). The flow now builds both trees with a script of its
own instead (see Clock tree below).

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchroniser in its own domain.
In ``test_mode`` each domain takes its reset straight from the pin, through a
mux after the synchroniser, because the synchroniser flops sit in a scan chain
and a shifted 0 would otherwise clear the domain in the middle of a shift.

The core domain's reset also passes through a second synchroniser on reg_clk,
which clears the register port's handshake and the TAP's copy of BIST done
at once and releases them on a reg_clk edge. No other path takes the core
reset into reg_clk flops. A core reset that reached the handshake's logic
directly could, near a reg_clk edge, set ``csr_ack`` while the state machine
stayed waiting, which gives a second acknowledge after the sweep.

The two domains meet only at the crossings below. Each crossing path has a
``set_max_delay`` of 8.5 ns from flop to flop, the specification's limit,
which is under one core_clk period so that a held word has settled before its
synchronised qualifier samples it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Form
   * - Register request
     - reg to core
     - Level through two flops, address, direction and write data as held
       words
   * - Register answer
     - core to reg
     - Level through two flops, read data as a held word
   * - Core ready state
     - core to reg
     - Two flops, so that ``csr_ack`` stays low while the core is in BIST or
       sweeping
   * - BIST start
     - reg to core
     - Level from the test access port through two flops
   * - BIST result
     - core to reg
     - Done through two flops, fail flags as held words qualified by it
   * - Resets
     - pin to domain
     - Asynchronous assertion, synchronised release
   * - Core reset
     - core to reg
     - Asynchronous assertion, release through two reg_clk flops, into the
       register port's handshake and the synchronised BIST done

The register handshake is four-phase, with levels rather than toggles. The
request level rises, the core answers with a level, the request falls, and
the answer falls. A new request is taken only after the core has dropped its
answer to the previous one. The handshake therefore recovers from a reset of
either side alone without repeating or inventing an access.

The BIST start is a level for the same reason (``BIST_CONTROL`` bit 0). The
sequencer starts a run on a rising edge of the synchronised level, and takes
no edge until its synchroniser has settled after a core reset, because the
level can already be high when the core domain leaves reset. A reset of
either domain alone therefore never starts a run, and a second run needs a 0
written before the next 1.


Test
====

Scan
----

Full scan replaces all flops with ``sg13g2_sdfrbp_1``, and the flow stitches
eight chains of about 1,750 flops, ordered by placement and grouped by clock
gate. Scan in and out are ``scan_in[7:0]`` and ``scan_out[7:0]``. The RTL leaves
them unconnected, and the flow connects them after stitching. Clock gates are
``sg13g2_slgcp_1`` behind the project's wrapper, with ``scan_en`` on their test
enable, so the gates pass the clock while shifting. The gates of the SRAM
read registers take ``test_mode`` instead, because those registers capture the
test bypass on each test clock.

In shift both clock pins carry the same 25 MHz tester clock. The reg_clk flops
form the head of chain 0, and a negative-level lockup latch
(``sg13g2_dllrq_1``, ``RESET_B`` tied high) joins them to the core_clk flops
of the same chain. The latch is clocked by reg_clk, the launching clock, and is
placed on the same leaf buffer as the last reg_clk flop. It then gives the
join half a shift cycle (20 ns) of hold margin against the skew between the
two trees, which can reach a couple of nanoseconds. This follows "Robust timing
closure in scan shift", section "Scan chains" (flops of one clock gate kept
together, the latch on the launching clock) and section "Different cases",
case 1 (a negative-level latch between rising-edge flops).

SRAM test bypass
----------------

The macros are black boxes to scan, so in ``test_mode`` each SRAM is switched
off (``A_MEN`` and ``A_BIST_MEN`` low) and its read register loads an XOR fold
of everything the logic drives into the macro's functional port. The fold
covers the address, write data, bit mask (``A_BM``), write enable (which also
sets ``A_REN``) and the access request before its ``test_mode`` gate (the
source of ``A_MEN``). Scan thus observes the logic in front of the macro and
controls the logic behind the read register, as "Raising ASIC fault coverage
with DFT rules" recommends in its discussion of DFT rule 1 (test points around
embedded RAMs). Its section on the second step of fault simulation explains
why the logic that drives a RAM directly is otherwise left untested. The BIST
port pins of the reorder, state and link macros are driven straight from
sequencer flops, so only their wires lie outside scan, and the March run
itself covers them. A payload bank takes its BIST operations a cycle late
through the same slice registers that drive its functional port, and its BIST
data from bit 0 of the write data register.

Memory BIST
-----------

One March C- sequencer drives the macros' BIST ports at core_clk, with a
collar per macro that compares the registered read data and keeps a sticky
fail flag. Data is a solid background of all zeros or all ones. The 13 macros
run in four groups, one group at a time, so at most four macros are active at
once and the memory power stays under the functional peak:

#. payload 0 to 3,
#. payload 4 to 7,
#. reorder slots 0 and 1 and the links,
#. window state and extractor state (256 words).

The sequencer keeps ``A_MEN`` and ``A_BIST_MEN`` low for a cycle on each side of
any change of ``A_BIST_EN``, as the macro datasheet requires. March C- takes
10 operations a word, so a run lasts about 18,000 core cycles (150 us). The
sweep follows it. BIST is started and read through the test access port. It
must pass in simulation on the final netlist.

Test access port
----------------

The test access port is an IEEE 1149.1 state machine with reg_clk as TCK and
``reg_rst_n`` in place of TRST. It holds IDCODE, the BIST control and status
registers and BYPASS. ``tap_tdo`` is launched on the rising edge, a stated
difference from the standard, because a falling-edge launch leaves almost
nothing of the 9 ns output budget. The instructions and registers are listed in
the interface specification.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Mode
     - Pins
     - Timing
   * - func
     - test_mode 0, scan_en 0
     - core_clk 8.51 ns, reg_clk 20 ns, port budgets, crossings
   * - mbist
     - test_mode 0, BIST running
     - As func, with the BIST bus to the macros' BIST ports active
   * - shift
     - test_mode 1, scan_en 1
     - Both clock pins at 40 ns from one tester clock, timed together, scan
       ports at 10 ns each way
   * - capture
     - test_mode 1, scan_en 0, resets held released
     - Both clock pins at 40 ns, crossings bounded as in func

In a capture cycle the scan flops load what the logic presents, and the two
clock trees differ by a nanosecond or more of insertion delay. If both
domains were pulsed on the same tester edge, a reg_clk flop could launch new
data into a core_clk flop before that flop's own edge. The rule is therefore
that only one clock domain is pulsed in each capture cycle, and the pattern
generator must group the clocks that way (see the integration notes). The
capture mode times every path inside a domain at the 40 ns tester period
with test_mode high and scan_en low, so the SRAM bypasses and the reset
bypass are in the paths. Paths between the domains keep the 8.5 ns bound and
have no hold check, as in func, because they never launch and capture on one
edge.

The implementation flow reads the same constraints without a mode and times
func, except that ``test_mode`` and ``scan_en`` are left free, with paths
from them not timed. Timing repair never buffers a net that case analysis
holds at a constant, and these two nets reach about 22,000 and 1,400 pins,
so only a free net gets its buffer tree. With ``scan_en`` free the shift
paths are also timed at 8.51 ns in the flow and get hold repair there. Every
sign-off mode holds both pins at their constants as in the table above.


Floorplan
=========

Outline
-------

The outline is a 1.6:1 rectangle, wider than tall because data flows west to
east. Utilisation is the standard-cell area of the netlist as it is placed
(after scan replacement, before clock-tree and repair buffers) plus the macro
area, over the core area less the keep-out. It is 52% at the floorplan, and the
project's floorplan check measures it that way. Sign-off's own
utilisation figure counts the whole core, so it reads lower.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Value
     - Basis
   * - Macro area
     - 1.733 mm2
     - 10 x 784.48 x 191.34 + 2 x 784.48 x 118.78 + 236.8 x 191.34 um2,
       from the kit's LEF
   * - Standard-cell area
     - 1.12 mm2, estimate
     - 14,000 scan flops at 68.9 um2 (0.96 mm2) and about 12,000 other cells
       at about 13 um2, at 12 channels
   * - Core less keep-out
     - 5.48 mm2, estimate
     - (1.733 + 1.12) / 0.52
   * - Core
     - 6.23 mm2, estimate
     - The keep-out takes 12%
   * - Outline
     - 3.16 mm x 1.97 mm, estimate
     - 1.6:1, with core margins of a few microns ignored
   * - Keep-out
     - 0.95 mm x 0.79 mm, estimate
     - 30% of the width by 40% of the height

The flop count is the planned 16,000 less the 512 word-store flops of each of
the four channels dropped. The instance count is the planned 31,000 less
about 1,300 for each of those channels (see Size), which leaves about 12,000
cells besides the flops. Note that the scan flops alone (0.96 mm2) are
larger than the 0.74 mm2 of the same flops before scan, so an estimate taken
before scan replacement would give an outline that is too small.

The trial runs put the instance count far above this estimate, so the table
shows how the outline is derived rather than what it will be. The flow
computes the outline from the cell area of the netlist by the same rule, and
the outline is fixed at RTL freeze.

Keep-out
--------

The keep-out is the northeast corner of the outline, 30% of the width by 40% of
the height, which is 12% of the outline. It is reserved for the chip's eFuse
bank. It holds no cells, straps, routing or pins.

A strip one global-routing tile wide (7.2 um) along its west and south edges
holds no cells either, and neither does the pocket between the extractor's
state memory and its south edge. A tile that the keep-out cuts has no
routing room left, and in run s15 cells placed in such tiles at its
southwest corner left global routing with overflow that the router could
not clear.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - West strip
     - Ingress parser and the segment input pins, up to about 380 um wide
   * - Payload array
     - Two columns of four payload banks, with a 300 um gap between the
       columns for the clock trunk and for every vertical wire across the
       two middle rows. The gap between the middle rows takes no cells. The
       array lies wholly west of the keep-out.
   * - Streets
     - Two horizontal streets of at least 330 um inside the array. They hold
       the word-store slices, read registers, bypasses and BIST collars.
   * - East strip
     - At least 200 um between the array and the keep-out, for the upper
       street's read data
   * - East region
     - South of the keep-out. Window manager and cache, the reorder,
       window-state and extractor-state macros, buffer manager, frame
       extractor beside the output pins, and a band along the south edge for
       the register file, register port, test access port and BIST
       sequencer.

The array needs at least 4 x 191.34 + 2 x 330 = 1,425 um of height, but the
region under the keep-out is only 0.6 x 1,973 = 1,184 um tall, so the array
cannot sit below it and lies west of it instead. Its bottom and top rows are
placed flush with the south and north core edges, and the two streets share
the height that is left, about 600 um each at the estimated outline. The array
is 2 x 784.48 + 60 = 1,630 um wide and the keep-out starts at
0.7 x 3,157 = 2,210 um, which leaves 580 um beside the array. That is split
between the west strip and the east strip, and the east strip gets at least
200 um. The core margin is small, so that the lowest macro row and the clock
pin sit close to the south edge.

Streets
-------

From south to north the array holds a row of banks, the lower street, two rows
back to back, the upper street and the top row. Each street serves four banks,
two on each side, and carries four word-store slices. One slice at 12 channels
is 768 word-store flops plus 64 read-register flops (about 57,000 um2 with
scan) and a 12-to-1 select mux on 64 bits (about 9,000 um2), about
66,000 um2 in all (estimate). Four slices are 0.26 mm2, which at about 50%
local density need 0.53 mm2 of street. Over a street 1,630 um long that is
about 325 um, so a street must be at least 330 um wide. The need grows by
about 25 um for each channel added, and the 600 um that the estimated
outline gives would cover up to about 22 channels. Banks 0 to 3 face the
lower street, because bank 0 holds the header words that the extractor reads
first. Banks 4 to 7 face the upper street.

The input beat runs east along each street from the west strip, and read data
leaves at the east end. The upper street is level with the keep-out, so its
256 read-data bits turn south through the east strip. Over
200 um, Metal2 and Metal4 give about 830 vertical tracks at 0.48 um pitch, so
the read data uses about a third of them and leaves room for the clock branch,
control wires and repeaters.

Macros
------

Each macro has its pins on one long edge (the south edge in R0), so every
macro is placed in R0 or MX with its pins facing the logic it serves. In the
array the row below a street is MX and the row above it is R0, and the two
middle rows stand back to back. In the east region the macros form one column
at the keep-out's west edge. The two reorder macros face each other across
the window street, which holds the window manager and its cache, and the
window-state and extractor-state macros face each other across a second
street above it. The link memory stands at the foot of the east strip with
its pins up, toward the buffer manager. The macros are placed by script from
their pin edges and the data flow, on the placement grid, with halos that
leave room for their hold-delay cells.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Interface
     - Edge
     - Notes
   * - Segment input
     - West
     - 88 pins beside the parser
   * - Packet output
     - East
     - 84 pins, all south of the keep-out, beside the extractor
   * - Register port, test access port, scan, test_mode
     - South
     - Under the east region
   * - core_clk
     - South
     - Below the gap between the payload columns, where the trunk starts
   * - reg_clk, resets
     - South
     - Beside the register port
   * - Supply taps
     - North and south
     - TopMetal1, see the power grid

Signal pins use the horizontal layers on the west and east edges and the
vertical layers on the south edge, between Metal2 and Metal5.


Power grid
==========

The block's grid has Metal1 rails along the cell rows, horizontal Metal5
straps, which also cross the macros' Metal4 supply pins, and vertical
TopMetal1 straps. TopMetal2 belongs to the chip and is not used. Supply comes
in only at ten taps, which are TopMetal1 pins on the straps and the block's
only supply pins. Each tap is a VDD pin and a VSS pin on neighbouring straps.

.. list-table::
   :header-rows: 1
   :widths: 20 15 30 35

   * - Tap
     - Edge
     - Position, fraction of width
     - At the estimated outline
   * - South 1
     - South
     - 1/6
     - 526 um
   * - South 2
     - South
     - 1/2
     - 1,579 um
   * - South 3
     - South
     - 5/6
     - 2,631 um
   * - North 1
     - North
     - 0.175 (a quarter of the edge west of the keep-out)
     - 552 um
   * - North 2
     - North
     - 0.525 (three quarters of that edge)
     - 1,657 um

The keep-out starts at 0.7 of the width, so both north taps lie west of it.

The peak power is estimated at 105 to 120 mW, so at 1.25 times the peak a net
carries up to 150 mW / 1.2 V = 125 mA, and a tap 25 mA if the five share it
evenly. The technology LEF allows 15 mA/um on TopMetal1, and 60% of that is
9 mA/um, so an even share needs 2.8 um. The taps will not share evenly,
because the keep-out shortens the north edge and the macros beside it draw
their current past its corner. The tap pins and the straps under them are
therefore at least 5 um wide, good for 45 mA each. Straps near the keep-out are
widened for the same reason.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - LEF DC limit
     - 60% of it
   * - Metal1
     - 1 mA/um
     - 0.6 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.2 mA/um
   * - TopMetal1
     - 15 mA/um
     - 9 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.24 mA per cut
   * - TopVia1
     - 1.4 mA per cut
     - 0.84 mA per cut

A 0.44 um rail may carry 0.26 mA, and because it is fed at each TopMetal1
strap it carries only the current of the cells between two straps. The rails
meet each strap of their net through a stack of four cuts on each of Via1 to
Via4 (1.5 um wide), which may carry 0.96 mA, more than the 0.52 mA that the
two rail ends beside it can bring. A stack as wide as the strap would close
Metal2 to Metal4 at every rail under it, a third of the block's width. The
project's own script scales the sign-off currents by 1.25 and keeps all
power wires and vias under 60% of the LEF's limit. The 60% covers a 125 C
junction and a 15-year field life.

The static drop limit is 2% at 1.25 times the peak power, which is 1.6% at
the peak power itself, and the sign-off limit is set at 1.6%. The 2% is the
block's share, since the chip grid's drop comes on top. The drop is estimated
at 0.35% to 0.9% at peak. The peak workload is the testbench's sustained run
with minimum-size segments on every channel and most flows out of order. We
take it from test=workload's phase of 64-byte segments, the smallest that the
block sustains at the full input rate, starting where the output is released
after its first hold and ending with the last 64-byte segments. The run prints
both ends (peak_from_ns and peak_to_ns), and sign-off's power, IR drop and
the supply EM script take the activity of that window alone.


Clock tree
==========

The core_clk pin is on the south edge below the gap between the two payload
columns. The trunk runs north in that gap, with branches east and west along
both streets, west to the parser strip, and east through the lower part of
the array to the east region. Trunk and branch nets above the leaf buffers
use a rule of double width and double spacing on Metal2 to Metal5, every
layer a clock net may take, for the same wearout reason as the supply limits. Leaves drive at most eight sinks
(the Liberty fanout limit), so about 1,750 leaf buffers serve the 14,000
sinks (estimate).

The trees are built by the project's own script (``flow/before_cts.tcl``)
before OpenROAD's tree builder runs, and the builder is then handed only the
pin's net, so it builds nothing. Every level drives at most eight loads.
Registers and SRAM clock pins are grouped into leaves of up to eight by
position, within 300 um and under 0.12 ns of estimated slew at the slow
corner. A clock gate's registers are split into leaves of their own, and
each leaf gets a copy of the gate beside its leaf buffer, sharing the gate's
enable and test inputs. The copies hang at the same level as the free leaf
buffers, so the trunk reaches each part of the die once. In run base-13 each
of the 331 gates had headed a subtree of its own, and these spread over up
to 1.7 mm (the realigner's word registers) gave 533 mm of wire under the
trunk rule. Global routing could not fit it (run clone). With copies the
same placement needs 1,730 copies and 222 mm of trunk wire. Branches are balanced with a delay
and slew model fitted to a trial tree of this block, and the repeaters keep
clear of the macros and the placement blockages. Timed with the slow
corner's own 1.08 V library, the model reads about 1.2 ns low, so it was
fitted at another voltage, and the tree misses its targets at that corner.
On run s18's placement, repeaters 600 um apart gave 3.232 ns of insertion
delay and 0.612 ns of skew, and 300 um gave 3.663 and 0.513 ns (1.809 and
0.504 ns, and 1.898 and 0.390 ns, at the fast corner). The flow uses 600 um.
The model must be fitted again at 1.08 V, and its fitting is not scripted.

Skew must stay under 0.6 ns and insertion delay under 3.0 ns over all
core_clk sinks, SRAM clock pins included. The SRAM clock pins are balanced
with the registers rather than clocked early, because an early SRAM clock plus
the spread between gated and free branches would break the skew limit. The
SRAM input hold (1.05 ns on ``A_DIN`` and ``A_BM`` at the slow corner,
0.41 ns at the fast one) is met with delay cells at the macro pins. Five
buffer levels with repeaters along about 4 mm from the pin to the far
corners take 2.9 to 3.7 ns at the slow corner, depending on the repeater
spacing and the wire estimate (runs s17 and s18).

reg_clk enters on the south edge beside the register port and serves the
register port, the test access port and the lockup latch in the east region.


Timing budgets
==============

Uncertainty is 0.26 ns for setup and 0.05 ns for hold on all clocks in all
modes, and sign-off adds 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Path
     - Budget
   * - SRAM read
     - 8.51 - 0.26 - 6.48 = 1.77 ns is left for the wire from ``A_DOUT``, the
       bypass mux and the read register's setup. We estimate 0.8 ns of slack
       with the register beside the macro.
   * - Segment input
     - 3.4 ns outside, so 8.51 - 3.4 - 0.26 = 4.85 ns from pin to input
       register. The minimum input delay is 0, so at the fast corner each
       input path needs about the insertion delay of its register's clock in
       delay cells.
   * - Packet output
     - 4.25 ns outside, so 4.0 ns from the clock pin's edge to the output pin.
       That holds the insertion delay (3.0 ns at most), the clock-to-output
       delay and the wire, so the output registers sit at the east pins.
   * - Register port and test access port
     - 9 ns outside each way on the 20 ns reg_clk, so 10.74 ns inside.
       ``tap_tdo`` is launched on the rising edge because a falling-edge
       launch would leave about 0.1 ns.
   * - Crossings
     - 8.5 ns from flop to flop
   * - Scan ports
     - 10 ns each way in the 40 ns shift cycle

Size
====

The plan allows about 31,000 placed instances, and ``CHANNELS`` is the
parameter that moves the count most. Each channel adds 512 word-store flops,
its share of the select muxes, a parser context and two cache entries, which
we estimated at about 1,300 instances, as well as two places in the
segment-end queue. The clock tree, port buffers and SRAM hold cells come on
top after synthesis, so the channel count is chosen from the placed count,
within the allowed 12 to 24.

The trial runs were made at 16 channels and came out far above the plan:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial run at 16 channels
     - Synthesised cells
     - Placed instances
   * - Partial RTL
     - 115,932, buffers included
     - 82,113
   * - Full RTL
     - 267,468, of which 137,513 are ``sg13g2_buf_1``
     - 194,412

We therefore set ``CHANNELS`` to 12, the smallest value allowed. The CI flow
run at 12 channels (run ci-12 in the run records, commit f6462a9) gave
232,205 synthesised cells, of which 120,484 are ``sg13g2_buf_1``, 21,900
flops and 161,804 placed instances. After the realigner was rewritten with
one tag per word instead of one per byte (run base-12c, commit 375703f),
synthesis gave 104,257 logic cells besides buffers and ties and 21,369 flops.
The window side, the word store and the extractor were then reworked for
timing, which took about 6,300 cells out of the window side and the word
store and added about 5,400 to the extractor (99,378 logic cells at commit
25c8852, run base-12d). ABC's speed script maps the same RTL to 82,176 logic
cells with 21,721 flops (run speed), against 99,378 with its area script, at
the same cell area and with far better placed timing, so the flow uses it.
That is under the specification's ceiling of 93,000 logic cells, but still
about 3.7 times the plan's 31,000 placed instances (115,489 placed). The
flops are close to the plan, but the logic between them is not, and that is a
matter for a review of the architecture rather than of a parameter, so
``CHANNELS`` stays at the smallest value allowed. The library has no enable
flip-flop, so a wide data register that loads only now and then (the word
store's assembly words, the realigner's slot words, the extractor's beat
registers and header entries, and the parse's records of the bus and its
read-ahead cell words) loads on a clock gate per word rather than through
a mux per bit. Synthesis of the RTL of run timing4 gives 89,964 logic
cells besides buffers and ties and 24,228 registers (``make flow-synth``,
then sign-off's size check), 3,036 under the specification's ceiling. Channels 12 to 31 in
``s_axis_tuser[4:0]`` are invalid and are dropped as channel errors.


Verification
============

The self-checking testbench is written from this document and the interface
specification by someone other than the RTL's author, and checks each frame
against a reference model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - test=workload
     - Sustained 64-byte segments on every channel with most flows out of
       order, and a second phase with 72-byte two-cell segments, with the
       output held for a while in each. Prints ``FIGURE in_words_per_cycle``
       and ``FIGURE out_words_per_cycle`` (counted as *USR interface
       specification*, section Performance, defines it, over the whole run),
       fails on any loss it did not cause, and gives the activity for power.
       Its stored frames are held to the pace rule of test=reorder, which
       lets them pause while the input runs at full rate, so in practice it
       checks the frames that leave after the input has stopped.
   * - test=latency
     - ``FIGURE latency_cycles`` with no other traffic, including
       back-to-back segments of one flow and frames over two segments,
       segments that end one to three bytes into a MAC header, and a granted
       segment that completes a held frame and then carries two whole frames,
       each segment sent once the frames before it have left. Then bursts
       of two to four granted segments of 60 to 90 bytes of one flow back to
       back, each starting on a frame once the output is idle, so that frames
       span two granted segments, the first an 85-byte segment with a 64-byte
       frame and 13 bytes of a 65-byte one followed by a 60-byte segment.
       Then eight pairs of granted segments back to back whose first segment
       ends one to five bytes into a MAC header, alone or behind a whole
       frame. Then come runs of short granted segments of one flow back to
       back, each starting on a frame with the output idle: forty runs of two
       to six segments of 9 to 60 bytes, a 57-byte frame over segments of
       10, 32, 13 and 34 bytes, four 189-byte frames over nine segments
       of 16 to 54 bytes, and six runs of four to twelve segments of 9 to 16
       bytes with frames of 6 to 14 bytes. Last come eight groups of three
       granted segments back to back, the first ending one to four bytes
       into a MAC header, alone or behind a whole frame, and the second
       holding fewer bytes than that header still needs. Then 48 runs of two
       to six granted segments of 17 to 130 bytes or two to four of 60 to
       200 bytes, with frames of 6 to 250 bytes. Every measured frame of
       the run counts in the figure, which is judged against the limit of
       14 as a goal of sign-off. The run itself fails only when a frame
       that starts a run of segments takes more than 14 cycles (the case
       marks 168 such frames). Nothing of its flow is on the output
       when such a frame's first byte arrives, so the interface counts it. The frames of the
       runs of 9 to 16 bytes and of the groups with a short second
       segment are not held to the limit, because 18 of them miss it (see
       Weaknesses)
   * - test=reorder
     - Out-of-order and multi-cell segments, frames over many segments, a
       same-flow segment ending during a 16-slot release, segments of 9
       to 63 bytes at one segment per 8 cycles, cache pressure from 256
       flows opening at full rate (model case T7), and the pace of stored
       frames: steady stored traffic on every channel, one flow alone on one
       channel, and a stored segment of a flow followed by its cut-through
       segments back to back. There a stored frame must leave at one beat
       per cycle while ``m_axis_tready`` is high, unless some of its bytes
       come from a segment with fewer than 8 payload bytes or the input runs
       at full rate. The bench takes a frame as stored when its first beat
       leaves 16 or more cycles after its last segment's last beat, and the
       input to run at full rate when a beat was taken in each of 16 cycles
       in a row that end no more than 16 cycles before the pause. Both
       margins are the bench's own, since the specification gives none.
       Last, a stored segment followed by cut-through segments
       that each start a frame at their first byte, so that the first may be
       granted while the back end takes up the stored frames, and its live
       job must wait until they have left. Between these, with cut-through
       off, eight flows send segments of 9 to 63 bytes with frames of 6 to
       100 bytes on eight channels, sixteen back to back every 300 cycles,
       so that short stored jobs follow each other, and the pace rule holds
       also for a frame that starts right after another job has ended
   * - test=loss
     - Single gaps, 20 consecutive lost segments, a flow whose numbering
       restarts, a flow that falls silent in mid-frame, the review's own
       case of a gap followed by held and ahead segments, and the model
       cases T1, T2 and T6. Also a segment that comes 0 to 7 idle cycles
       after the same flow's next segment has ended, with cut-through on,
       which must be stored, so its frames start only once it is in. Then
       a held cut-through frame while another flow's next segment breaks
       after its header and the one after waits behind the gap. At the loss
       timeout that flow's partial frame is dropped (FRAME_DROP), the frames
       from the pointer leave, and the held frame ends aborted and is sent
       again whole with its tail. Last, with ``m_axis_tready`` low, a live
       job reads ahead through sixteen short granted segments of one flow
       while another flow's gap is skipped and its partial frame dropped.
       The front end has finished the last granted segment before the
       stalled job reads ahead into it, and every frame of both flows must
       leave once ``m_axis_tready`` is high again
   * - test=errors
     - CRC, length, channel, pointer and framing errors, and frames of
       every LEN from 2 to 2,042 whose LEN + 6 carries through a run of
       ones, each alone in a new flow's first segment behind filler bytes,
       so that the realigner works out the length after the job starts
   * - test=exhaustion
     - Full-size frames on every channel until cells run out, then recovery
       within the loss timeout
   * - test=cut_through
     - Held cut-through frames aborted by another flow's frame, by the wait
       and by a lost tail, the whole frame sent again, a cut-through
       segment that runs out of cells, and the model cases T3 to T5 (a
       cut-through segment that fails its length rule while other releases
       queue, the last free cell, a segment granted right behind another).
       Also granted segments that break while they stream, by an oversized
       LEN field behind whole frames or split over two segments, a bad keep
       or a length past 2,048 bytes, after which the flow's next frame and
       another flow's frame must leave, and three granted segments back to
       back with the third failing at its header or second beat, after a
       first segment of 136, 1,000 or 2,048 bytes. Last, twenty flows whose
       stored frames are being sent, or have just gone, when the flow's next
       segment is granted and breaks at its header, first payload beat, last
       beat or 2,048th byte, some with a granted segment of whole frames
       between and some under a throttled output. Last, a granted segment
       opens a 171-byte frame with 49 bytes and the frame is held, or with
       2 or 3 bytes so that the live job waits inside the MAC header, and
       44 cycles after its header another flow's segment is stored with
       zero to three whole frames and then a MAC header with 6 + LEN >
       2048. The held frame must end aborted once the other flow's frames
       are ready (the waiting live job ends with nothing sent), those
       frames must leave, FRAME_ERROR counts once, that flow's next segment
       with pfv 0 is discarded, and the held flow's frame leaves whole with
       its tail. Before that, eighteen runs of four granted segments of one
       flow back to back (60 to 120 bytes, frames of 30 to 140 bytes) lose
       their first, second or last segment at its header beat, its first
       payload beat or its last beat. The frames that end in front of the
       failing beat must leave whole, also a frame held into the lost
       segment from the one before, the frame going at that beat must end
       aborted, and the flow takes up frame sync again at a later
       segment's pointer. A trace of the parser in a scratch copy showed its
       check ahead confirming segments in every such run. Then two long
       runs of granted segments of one flow back to back at one beat per
       cycle, each carrying about twice the bytes that the cells hold: 56
       segments with one whole frame of 1,000 to 2,040 bytes each, and 120
       segments of 64 to 2,048 bytes whose frames span segments. No segment
       may be dropped and every frame must leave whole, so the cells of sent
       frames must go back while the run goes on. STATUS must show 512 free
       cells at the end
   * - test=cut_through_behind
     - A segment that fails right behind a cut-through segment of the same
       flow, at its header beat or its second beat, and three segments back
       to back with the third failing: the held frame must end aborted, no
       cell may stay allocated and no later frame may be lost. Then the live
       walk. A held frame aborted by another flow's frame and carried on by
       the flow's next granted segment must wait for its last byte and leave
       whole once, and a stored segment that completes a held frame must not
       start the long frame it opens (FRAME_ABORT is read after these). A
       2,018-byte segment and seven more back to back under a throttled and
       held output, and short segments of twelve flows on random channels in
       four fixed patterns, must keep every frame within its own bytes. Last,
       in-order segments of one flow back to back with ``m_axis_tready`` low
       a quarter or half of the time: segments of 64 to 508 bytes, each
       granted cut-through in turn, then of 9 to 40 bytes, which leave the
       front end three granted segments behind the input, and then segments
       of 64 to 136 bytes with every fourth one failing at its header, which
       must still be granted and must cost no frame of the segments around
       it
   * - test=cut_through_split
     - First two patterns of short segments on random channels, of eight
       flows and of twelve. In the first a read lands while a granted
       segment's head cell is still unknown, and in the second a held frame
       ends aborted with its job's first word still queued. Aborted frames
       are not counted in this run. Then a MAC header split over three
       cut-through segments must leave whole,
       ahead of the next frame. Also cut-through segments back to back with
       every header field that the block ignores set (the reserved bit,
       sid_cluster 7, request 0xFFFF, and pointer 0x3FFF where pfv is 0),
       and a cut-through segment that ends 1 to 12 bytes into a frame with
       the flow's next segment one or two idle cycles behind it, followed by
       a new flow's frame on another channel. Then a segment whose pointer
       skips filler bytes, right behind a cut-through segment of the flow
       that ended on a frame boundary, which counts FRAME_ERROR, and the
       frames from the pointer must leave. Then a granted segment whose frame
       a stored job of its flow takes along before closing the queue, after
       which another flow's frame must leave, and a granted segment that the
       idle back end reads ahead while a job for the flow's complete frames is
       picked behind it, with the frame before it split 3 bytes into its MAC
       header, which must leave whole. Then short segments of a flow,
       each granted, with ``m_axis_tready`` high one cycle in 16 or 32, so
       that the live job walks their cells far behind the input, and a
       granted segment behind them that fails at its last beat. The output
       then runs free, the walk of those one-cell segments cannot keep up
       with it, and every whole frame of the short segments must still
       leave whole and in order. The same traffic follows for four flows in
       turn, in which one flow's live job ends as the link of its last cell
       arrives, and the next flow's live job must read its own cells rather
       than the cell that link names. Both parts then come once more with
       other frame sizes. There a live job stops in the cell where its last
       complete frame ends, that cell's words land as the fetch goes quiet,
       and the frame must still leave before the job ends for the lost
       segment. Then granted segments that end 3 to 20 bytes into a frame,
       each with the flow's next granted segment 0 to 20 idle cycles behind
       it and a pointer that contradicts the frame's LEN field. The frame
       must end aborted with none of the next segment's bytes, or leave
       nothing while its LEN field is incomplete. Then short granted
       segments with MAC headers split over them, 0 to 5 idle cycles apart,
       and short segments back to back under a throttled output, one flow at
       a time behind drains, and a segment handed to the back end in the
       cycle of the state write that ends it. Last, the read ahead behind a
       stored job comes once more with the second granted segment starting
       a frame, and the live job asked for at its hand-over must wait until
       the stored job has taken the complete frames, or one of them leaves
       twice.
       Last, twelve flows each send three granted segments of one long
       frame back to back while another flow's whole frame ends on a
       second channel 0 to 10 cycles after the first, so that the held
       frame may end aborted while its live job reads ahead.
   * - test=core_reset
     - Core reset alone in mid-traffic, and a segment and a register access in
       the first cycle after it. Also a read across a core reset at every
       step of its handshake, which must get one acknowledge with its data,
       and a Capture-DR of BIST_STATUS 30 ns after a core reset that follows
       a finished run, which must read 0. Also eight core resets while a
       granted segment's 1,000-byte frame is held and another flow's stored
       frame becomes ready, 0 to 60 cycles after that segment's last beat,
       so that the reset meets the held frame, its abort or the other frame
       on its way out. Both flows then start again from their first
       segment, and their frames must leave whole
   * - test=registers
     - All registers, counter clears against increments, and the register
       reset alone in mid-traffic and in mid-access, with an access in the
       first cycle after it. Also FRAMES_OUT read while a frame's last beat
       waits on ``m_axis_tready``, which must not count it yet
   * - test=bist
     - BIST through the test access port, then traffic right after the sweep.
       Also run on the final netlist. Two more runs follow: one after a
       single cut-through segment since a core reset, with a flow granted
       cut-through after the sweep, and one started while stored frames
       wait or are being sent, after which a new flow's frame must leave
       whole

The project's own checks cover what sign-off does not measure:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Check
   * - ``make scan-shift``
     - Traces every chain in the netlist of a placed or final database and
       shifts a pattern of 0011 with a marker through all eight in Verilator,
       with both clocks on one 40 ns tester clock. Each chain must return the
       pattern after exactly its traced length. A capture through the SRAM
       bypasses is not part of it yet.
   * - ``make four-state``
     - Icarus on the RTL (elaborated by Yosys first), from an unknown start
       through both resets together and each alone. No control output may be
       X or Z once its domain is out of reset.
   * - ``make bist-netlist``
     - The TAP-driven BIST run of test=bist on the synthesised netlist and on
       the netlist of a placed or final database, once with good macros and
       once with each of the 13 macros broken in turn, which must be reported
       alone.
   * - ``make clock-check``
     - Skew and insertion delay over every register and SRAM clock pin of
       each clock, at the slow and fast corners, against 0.6 ns and 3.0 ns,
       with exactly the library files that the flow reads at each corner.
       It fails if the libraries of a corner give more than one nominal
       voltage, which it was seen to do with the 1.65 V and 1.32 V fast
       libraries together.
   * - ``make trunk-width``
     - Every trunk net of the routed database (a clock net whose loads are
       all tree buffers and clock gates) must carry the trunk rule and be
       routed at twice the layer's width on Metal2 to Metal5.
       ``make trunk-width-fixtures`` builds four small databases and shows
       it passing the good one and failing single width, a missing rule and
       an unrouted net.
   * - ``scripts/check_floorplan.py``
     - The floorplan and scan targets, in CI.
   * - ``make supply-em``
     - Reads sign-off's supply currents of each wire and via segment, the
       routed DEF and the LEFs, scales the currents by 1.25 and holds every
       power wire (by its width) and via (by its cuts) under 60% of the
       technology LEF's DC limit. The kit's via limits (0.4 on Via1 to Via4,
       1.4 on TopVia1) are read as milliamps per cut. This is an assumption
       that was not checked against the kit's layout rules; read as milliamps
       per square micron of cut, as the LEF format defines a cut layer's
       density, they would be about 28 times stricter for a Via1 cut.
       ``make supply-em-fixtures`` shows it passing a good input
       and failing one over the limit and one with a damaged line.

``signoff run --only lock,design,bench,goals,coverage,mutants`` at commit
102aa7c gave the results below, except that the bench row comes from
``signoff run --only bench`` at commit 79e1ef5 and the mutant row from
``signoff run --only mutants`` at commit 1fe0858.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - lock, design
     - PASS (lock not applicable in a checkout without the lock folder)
   * - bench
     - PASS, all twelve runs. Sign-off counts 39.9 s of simulation for the
       twelve runs with other jobs on the machine (a load of about 6), and
       they took 23.5 s one after another with the bench already built, at
       a load of 3.5
   * - goals
     - ``in_words_per_cycle`` 1.000. ``out_words_per_cycle`` 0.994 against
       1.0 and ``latency_cycles`` 77 against 14, both open items. All 18
       frames of test=latency over 14 cycles are in its runs of four to
       twelve granted segments of 9 to 16 bytes and in its groups whose
       second granted segment is too short to complete a MAC header (see
       Weaknesses)
   * - coverage
     - PASS, 98.2% of lines and 97.7% of branches
   * - mutants
     - FAIL over all modules, an open item: 25 of 30 against 26, with one
       more proved equivalent and one set aside. Control logic passes with
       18 of 20. test=latency's limit on frames that start a run catches two
       control mutants that change only latency: the front end's run check
       with ``state == PARSE_LOST`` inverted in ``run_stop``, which stops
       every run, and the fetcher's ``if (over)`` in FETCH_LIVE never taken
       for ``ahead_far``. The seven survivors are in the table below

We worked each survivor through the RTL against the interface
specification. As far as the RTL and tracing copies of it show, none of them
changes anything that the interface defines at the ports in a case that the
bench can reach, so no run was added for them. Each one but the collar's was
also put by hand into a scratch copy of the RTL, and all twelve runs passed.
The first five are over all modules, and the all-modules bar can only be met
once a redraw replaces some of them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor at commit 1fe0858
     - Why no run catches it
   * - Scheduler's turn group stuck at 0 (all modules)
     - After a pick the search skips the rest of the picked flow's group of
       16 flows and reaches it again only after wrapping to the lowest ready
       flow. Every frame still leaves, and only the order across flows
       changes, which the interface leaves free. The grant rules look only
       at whether a stored frame is being sent, and both searches keep the
       output busy alike.
   * - Segment monitor's lookup forced to report a hit (all modules)
     - The lookup matters only while the front end works on a granted
       segment that the monitor has neither started nor kept among the
       three before its current one. The grant and the release come from
       the same window update, and the release then passes the window's
       release register and the extractor's queue, so the front end enters
       PARSE_CT_START at least one cycle after the monitor starts the
       segment. It cannot fall more than three segments behind, because a
       grant needs an empty release queue in the window manager and the
       extractor's queue holds two. In a tracing copy of the RTL the
       front end entered PARSE_CT_START 3,719 times in the seven runs with
       cut-through traffic, at the earliest one cycle after the start, and
       none of the twelve runs used a lookup that missed.
   * - A BIST collar's fail flag stuck at 0 (all modules)
     - It shows only with a faulty macro, and the bench may not reach
       inside the design to break one. Raising ``test_mode`` during a run
       would make every collar fail, but the interface allows
       ``test_mode`` only for scan. ``make bist-netlist`` breaks each macro
       in turn on the netlists.
   * - Parser's ``other_seen`` without its reset (all modules)
     - The flop loads ``other_ready`` in every cycle, and its only reader is
       the abort term, which is gated by ``held_seen``. That flop is reset
       and is still 0 in the first cycle after a reset, when ``other_seen``
       is first loaded, so no output can differ.
   * - Bit 61 of the parser's prefetched state word stuck at 0 (all
       modules)
     - The bit lies in the spare field of the extractor's state word (bits
       63 to 55). No logic reads that field. It only goes back to the state
       memory with a front-end write, the back end's writes mask it, and the
       sweep writes it with 0, so it is always 0.
   * - Realigner's ``event_lost`` stuck at 0 (control)
     - A frame end hands back no cells when ``event_lost`` is set, or when
       ``lost_now`` is set in the event's own cycle and the job does not end
       there. The two differ only for a frame end of a lost live job in the
       cycle of the job's end, or after the front end has left PARSE_END,
       PARSE_SAVE and PARSE_DRAIN while the job runs. Only a job that is not
       live ends at a frame end, and the front end leaves those states only
       once the back end has let go of the flow, or for PARSE_ABORT when the
       job's frame is held, and that abort ends the job. In a tracing copy
       of the RTL, 139 frame ends of lost live jobs in the four runs with
       lost segments all came while the front end was in those states, and
       in no cycle did a lost job run with the front end elsewhere. 24 probes
       of test=cut_through with other lengths for its runs of four granted
       segments that lose one met no cycle in which the two terms differ.
   * - Fetcher's ``if (over)`` in FETCH_STEP for ``ahead_far`` (control)
     - Whichever bit of that arm is changed, ``ahead_far`` can differ only
       in FETCH_STEP with ``ahead_far`` set. On a job end the later
       ``if (over)`` clears it in the same cycle, and otherwise the arm
       clears it only for a dropped segment. The fault then leaves
       ``ahead_far`` set in FETCH_PARK, or for one cycle in FETCH_IDLE,
       until the job ends. There it reaches only the far flag of the
       realigner's next slot, and a slot opens only in FETCH_CELL or
       FETCH_LIVE, so no output can differ. No bench run reaches the case.
       A probe of 48 runs of four granted segments of one flow reached it
       twice, and passed with the fault put in by hand. Each run had a
       segment of 64 to 300 bytes ending in 3 to 12 frames of 6 to 9 bytes,
       one of 9 to 16 bytes, one of 67 bytes that fails at its ninth beat,
       and one of 48 bytes.

test=workload gives ``out_words_per_cycle`` 0.994, still short of 1.0, and
no stored frame pauses in it. Of the 24,107 cycles in its five stretches of
waiting frames, 135 send nothing. A probing copy of the bench outside the
repository sorts them: in 53 a new job waits for its first words or its first
LEN field, in 76 the next stored frame waits for stock under the start rule,
in 5 the framer waits for the next LEN field, and 1 is of none of these
kinds.

On the traffic of the workload with ``m_axis_tready`` high throughout (the
same probing copy, seeds 1 to 12, 12 channels), the rate is 0.991 to 0.995,
and 0 to 3 stored frames a run still pause (11 frames, 20 cycles). In seeds
13 to 24 the rate is 0.990 to 0.995 and 29 frames pause. Each of the 12
pauses of seeds 1 to 12 starts when the realigner's queue runs dry while the
fetcher waits, in 9 for a read of bank 0 and in the other 3 for a link or
segment-link read kept back by a full link write queue. The pauses of seeds
13 to 24 were not traced. No frame end waits for the return queue in seeds 1
to 24, where it held up 3 frames for 19 cycles before returns could pass the
queued link writes. With 24 channels (seeds 1 to 6) the rate is 0.943 to
0.956 with 32 to 43 paused frames a run, because a burst of 48 link writes
fills the eight-entry link write queue, which then goes ahead of every link
read for about 40 cycles.

Weaknesses
----------

Probes of random traffic, reading of the RTL and the mutant check found
these weaknesses. Each is kept here until a change removes it. The runs of
short segments and the MAC headers starved by a short segment also show in
test=latency's figure, and the others break no bench run.

* The window manager blocks every grant while an open found no cache entry
  to pin. Removing that counter fails no run, and neither does removing the
  term that covers a done cancelled behind a run. A probe with a burst of 32
  flows showed the wrong grant without the counter, with the output still
  right. The per-entry counts assume that no segment is in flight across a
  memory sweep.
* test=bist finds the stale link that a BIST run used to leave at one moment
  of the walk only, and the clear of the parser's chain flags has no case.
  The loss timer's tick count and the tick prescaler keep their phase through
  the sweep.
* A Capture-DR of BIST_STATUS, or a load of ``csr_rdata``, in the very cycle
  in which a core reset is asserted can take a mix of old and new bits, and
  the reset can shorten a ``csr_ack`` pulse. For about 40 ns after a BIST
  start the status still shows the last result. The read across a core reset
  in test=core_reset passes on the RTL before its synchroniser too, since
  zero-delay simulation shows no metastability. FRAME_ABORT under a stalled
  output has no case of its own.
* A granted segment that carries on a frame begun in a stored segment does
  not stream it, and a live job that stopped at the last complete frame in a
  stored cell does not start again when a granted segment follows. Both are
  allowed, and such frames leave as stored frames.
* While a flow's live job waits inside a split MAC header, other flows are
  granted cut-through only once their frames are ready, as behind a held
  frame. While the ingress holds back a deferred cell, no segment is
  granted, and the cell can wait up to one segment's length behind a granted
  segment.
* With 64-byte segments of one flow back to back and every fourth failing at
  its header, the front end keeps pace only because it asks for word 1 of the
  head cell at the header check. A granted segment that fails in mid-stream
  still waits for the back end to drain.
* The free-cell count at the end of each run misses a leak and a double
  return that cancel out, which five probe variants did. The lost-segment
  variants of test=cut_through rely on their timing to be granted, one
  short-segment pattern of test=cut_through_split relies on cell 0 being in
  use at its start, and that run's last part meets a live job ending as its
  link arrives only with the frame sizes of its own seed. The last part of
  test=loss has a stalled live job read ahead into a segment that the front
  end has already finished only with its own frame lengths, as 18 of 200
  random length sets did in probes of the same layout. Timing changes
  elsewhere can stop any of these from reaching their cases.
* No case exercises the front end's route by which a later release closing
  a flow's queue withdraws a pending live request. A read ahead can still
  start in the cycle in which the flow's frames are made ready, and is then
  given up at a cost of a few cycles.
* The reference model follows the interface's rule for a granted segment
  dropped while it streams only where the case gives the beat at which the
  segment fails. It then parses the segment's bytes up to that beat, so the
  frames that end there leave whole, a frame held into the segment
  included, and the frame going at that beat ends aborted. Without it, the
  model ends aborted the frame that was going when the segment started,
  which is wrong when that frame ends in front of the failing beat. The
  runs of test=cut_through that lose a segment of a run confirmed ahead give
  the failing beat and have the output free. The older loss cases, some of
  them under a throttled output, keep the old rule and list the frames of
  the dropped segment by hand as whole or aborted. The model cannot give the
  failing beat of a segment that runs out of cells.
* In a run of short granted segments of one flow back to back, the front end
  trails the input by one or two segments, and this costs frames when a
  segment late in the run breaks a length rule. Once a release waits for the
  front end at a header, the window manager stores that segment, and the
  later ones of the run while it is not done. A stored segment that breaks
  is dropped whole without moving E, so the flow's next segment is held and
  its frames wait for the loss timeout. A frame held into the dropped
  segment may end aborted when ``CT_WAIT`` runs out, and it is dropped at
  the skip (FRAME_DROP). A granted segment that breaks while the front end
  is still behind it loses the whole frames in front of its failing beat
  that have not left yet. A frame held into it from the segment before is
  lost too, and ends aborted only if it was already on the output. Both
  outcomes meet the specification, since a grant needs a front end that is
  free for the flow, and a dropped granted segment's bytes are lost with it.
  The reference model's rule above expects those frames to leave, though. We
  ran a random probe of this in a scratch copy of the generator, on the RTL
  of commit 1fe0858. Each of its 96 flows sends two to six segments of 9 to
  24 bytes back to back and then a 67-byte segment whose last beat has a
  split keep. Over seeds 1 to 20 the window manager stored 527 of the 1,920
  breaking segments, and each cost its flow one loss timeout. Of the 930
  granted ones with whole frames in front of the failing beat, 151 lost some
  of them (522 of 1,979 frames). Every cell came back once the loss timers
  had acted. The runs of test=cut_through that lose a segment use segments
  of 60 to 120 bytes, where the front end keeps pace.
* The bench's latency figure counts every frame that leaves after its
  segment's last beat, also those that the interface excludes because an
  earlier frame of the flow was being sent when their first byte arrived. It
  is therefore stricter than the specification. In random probes of
  back-to-back granted segments such frames reached 15 to 34 cycles. The
  runs of short segments in test=latency have such frames too, but their
  57-byte and 189-byte frames are alone in their runs, so the interface
  counts them.
* Runs of granted segments of one flow back to back, in a probing copy of
  the testbench with 40 runs a probe: 30 probes of runs of two to ten
  segments of 9 to 60 bytes (four of them with up to three idle cycles
  between segments), four of two to five segments of 40 to 200 bytes, and
  two single runs (a 57-byte frame over segments of 10, 32, 13 and 34
  bytes, and a 189-byte frame over nine segments of 16 to 54 bytes). All but
  three give 11 to 14 cycles, and the two single runs 11. The three others give
  18, 36 and 41 cycles. Two of them have a segment too short to complete
  the MAC header that the segment before it ended in. The front end spends
  six or seven cycles on it (PARSE_DECIDE waits for the check on the cell
  register, then PARSE_LIVE and PARSE_RESOLVE), and no check ahead covers
  it. In the 36-cycle one, and in the 41-cycle one after the first segment
  of its run, the front end falls three releases behind, and the window
  manager stores the rest of the run. Runs of four to twelve segments of 9
  to 16 bytes fail the same way in all six probes of them (72 and 73
  cycles). The front end spends six cycles on the first segment of such a
  run (one in PARSE_LOAD for the flow's state word and one in PARSE_MSB for
  the first LEN field) while the next segments arrive every two cycles, and
  the window manager stores the fifth segment and every one after it. The
  latency limit is not met for such runs. On the present RTL test=latency's
  runs of 9- to 16-byte segments still reach 60 cycles. The front end spends
  at least four cycles (PARSE_CT_START, PARSE_DECIDE, PARSE_LIVE and
  PARSE_COMMIT) on each segment in which a frame starts, while such segments
  arrive every two cycles, so it falls three releases behind and the window
  manager stores the rest of the run. The stored segments' ends are
  reported while the run goes on, but the front end spends four to six
  cycles on each of them, and their frames leave from a stored job of the
  flow, which starts only once the live job has ended. A front end that
  finishes a one-beat granted segment in two cycles would keep such a run
  granted. A segment of one byte that does not complete the MAC header in
  front of it now costs three cycles while the live job reads it, but flow
  27's group in test=latency (one, one and 24 bytes of a 26-byte frame)
  still takes 15 cycles, since its first segment takes five, one of them in
  PARSE_LOAD. A probe of 150 runs in a scratch
  copy of the bench, with the first frame of each run held to the limit,
  found one more such frame. It is a 213-byte frame over segments of 9, 9,
  16, 38 and 181 bytes, which leaves 16 cycles after the last beat. Every
  first frame of a run without a segment under 17 bytes kept the limit, and
  test=latency's mixed runs come from that probe.
* In earlier random probes of back-to-back granted segments (77 runs with
  2,903 measured frames: bursts of two to six segments of 9 to 2,048 bytes,
  some with up to two idle cycles between them, and split MAC headers with 0
  to 3 idle cycles), two frames that the interface counts took 15 cycles,
  besides those of runs of short segments. Both are frames held over two
  60- to 90-byte segments, where the front end first waits for the flow's
  state word in PARSE_LOAD and then two cycles in PARSE_LSB for the low byte
  of a LEN field that straddles two cells. These probes were not run again
  on the present RTL.
* A partial MAC header that the check at the header keeps is carried on by
  PARSE_DECIDE from the bytes left registered at the header, and the check
  on the cell register does not run. That check alone handles the other
  outcomes, so the two must agree whenever the early one keeps the frame. Both read the same bytes and the same flow state, and
  the early one is made only when the kept bytes complete the LEN field, so
  it cannot meet the short outcome. This rests on reading the RTL and on
  the twelve bench runs, which pass. The probes above ran while the early
  check still needed three kept bytes, and were not run again. The kept
  words and their byte counts add 268 flops beside the header entries, and
  the check adds a 12-bit add and compare in front of ``spec_confirm``. With
  the two shortcuts of PARSE_CT_START and PARSE_START that go with it, and
  the entries' head cell, length and last cell moved onto clock gates, the
  block synthesises to 91,928 logic cells at commit bf2f121 against 91,780
  at commit 71c18da, which has none of these (``make flow-synth`` and
  sign-off's size check). The kept word's select in front of the cell
  register's word 1 has not been timed. Nor has
  the timing of the state word read for a release that enters the empty
  queue been measured, which puts a select of the window manager's release
  register in front of the state memory's address.
* The short outcome is decided at the header as well, for a segment with
  pfv 0 that has ended whole, and the check on the cell register then does
  not run. Both compare the same payload length with the same number of
  header bytes still needed. When the live job's read ahead is confirmed in
  PARSE_DECIDE, the segment skips the hand-over as a segment confirmed ahead
  does. The hand-over would be taken at once anyway, since the live job
  continues, and its state write would carry the old tail. This rests on
  reading the RTL and on the twelve bench runs, which pass. With this and
  the ingress's bank 0 term, the block synthesises to 91,843 logic cells at
  commit 15a70ae, against 91,928 at commit 1fe0858 (``make flow-synth`` and
  sign-off's size check). Placed with ``make flow-checks``, commit 15a70ae
  gives WNS -2.423 ns and TNS -1,932 ns (worst path in the realigner, from
  ended_job to event_extend), and commit 1fe0858 gives -3.040 ns and
  -1,526 ns (in the parser's eleven_byte). Summed over their flops, the
  parser's negative slacks come to -310 ns against -795 ns and the
  realigner's to -1,467 ns against -554 ns.
  These are single placements, which we have not repeated to see how far
  they spread.
* The check ahead of the parse must reach the outcome that the parse later
  reaches for every segment it confirms, because the parse then confirms
  nothing more for it, and a disagreement would show only as frames sent
  from a segment that the parse drops. It follows the bytes left of one
  frame whose LEN field the parse has read, and ends the run at anything
  else. This rests on reading the RTL and on the bench and the probes above.
  Within a confirmed run, the flow's state word in the state memory can lag
  the front end's copy by several segments, since the state write of a
  segment that ends inside a frame is left to a later one. A job far behind
  that follows the flow's tail through those writes then steps on later,
  and the idle timer's report of the partial frame comes with the run's last
  write.
* The check ahead, the second read-ahead segment and the run shortcuts were
  placed once, with ``make flow-checks`` on their branch at commit d8d8674:
  WNS -3.066 ns and TNS -3,504 ns over 2,697 endpoints. The RTL of commit
  bde67ed, placed in the same way on the same day, gave WNS -4.602 ns (in
  the parser's eleven_byte) and TNS -2,766 ns over 2,631 endpoints. The
  worst paths of the branch end in the realigner's stock and word tags, and
  most of the difference in the total is in the parser's cell words and the
  realigner's word queue, which these changes reach only through the
  streaming flag (now an OR of two flops) and the read-ahead slot flags. The
  check ahead's own registers add 13 ns. Whether the rest is the placement's own
  variation was not settled, since each design was placed only once.
* The parse's record of the bus beats ahead of its cell register is right
  only because every word of a granted segment's cell comes over the bus
  after word 0 of the cell's present use, and a beat hidden by landing read
  data starts the record again. This rests on reading the RTL and on the
  probes above, which all passed. The record adds about 600 flops to the
  parse, each word on a clock gate of its own, and a select in front of the
  cell register's words on the path from the bank data, whose timing has not
  been measured.
* The frame start that is worked out in PARSE_LIVE's last cycle puts the
  state memory grant in front of the load enables of the parse's state
  register, its want register and its copy of the flow state, and the commit
  of a segment that ends one byte into a LEN field adds a select of the cell
  register's bytes there. Neither has been timed. A segment can reach
  PARSE_COMMIT in the cycle after its hand-over, and a hand-over that the
  back end has not taken by then is dropped (6 times in test=cut_through and
  3 times in test=cut_through_split, counted in a tracing copy of the
  testbench).
* The race case of test=loss for a granted segment's cell drop hits the
  same-channel race only at exactly 7 idle cycles with the present timing.
  The Murphi message model still ignores a cell drop at a granted segment's
  done, since rumur was not available to run it again.
* A link read still in flight when a fetch job ends could be taken by the
  next job's head or step, and the fetcher's read-ahead flags are not
  cleared when a job is taken. No probe saw either, and this rests on
  reading the RTL. The fetcher also marks a segment as checked on a confirm
  or cancel of any flow, which can keep a live job of another flow from
  reading ahead.
* Every abort of a live job through the quiet fetch now comes one cycle
  later, held frames included, and no run's outcome changed with it.
* The random short-segment probes at one segment every 8 to 11 cycles
  granted only 2 to 5 of about 410 headers a run, so the failures of that
  kind came from variants with pauses. The probe generators and their
  tracing copy of the testbench are not part of the repository.
* A read still in flight for a read-ahead slot that was given up and
  released could fill that slot after it is opened again, which needs three
  other slots opened first. This rests on reading the RTL. When neither of
  the two segments that a live job has read ahead is checked by the end of
  the farther one, the job waits there until the nearer one is. Counted in a
  tracing copy of the testbench before the second segment was allowed, this
  wait took no cycle in test=latency and test=cut_through, 16 cycles in
  test=cut_through_behind and 43 in test=cut_through_split, and it has not
  been counted again since.
  The split-header and throttled groups of test=cut_through_split were
  picked by seeds that failed before their mends, and they do not check the
  count of aborts.
* Two short words in a row, a cell's partial last word followed by a
  segment with fewer than 8 payload bytes, give the framer's window less
  than a beat, and a stored frame over them pauses while the framer merges
  them. The framer takes at most two queue words a cycle, so a frame over
  several segments of one to seven payload bytes can need more words for
  one beat than it gets. The interface allows this pause, and the pace
  check of test=reorder leaves such frames out.
* Stored frames still pause on the workload's traffic with other seeds
  (see above). The interface allows these pauses while the input runs at
  full rate, and they cost output rate. Bank 0 is the busiest bank. A 72-byte segment writes it three times
  (the head cell with its header word, the one-word last cell and the header
  patch), and the extractor reads it twice (the header word and the last
  word). With every channel in step, these writes come in a run of 24 to 36
  cycles, since a deferred cell can wait only until its channel's next beat.
  Letting the header patch wait for a read of bank 0 gave 34 paused frames
  over seeds 1 to 24 against 40, but two in test=workload, and deferring
  more cells or holding a one-word cell past the next first beat gave more.
  A start rule that asks for 80, 96 or 128 bytes in hand while any cell is
  deferred leaves 5, 2 and 0 paused frames in seeds 1 to 12, but the rate
  there falls to 0.985 to 0.990, 0.980 to 0.988 and 0.962 to 0.972. The
  start rule's 40 bytes were
  picked from probe runs, not derived. With 56 bytes the rate on those seeds
  was 0.988 to 0.992, and with 24 bytes up to eight frames a run paused.
* With 24 channels the link memory cannot keep up with the cell bursts. In a
  probing copy with a 64-entry link write queue, the rate rose to 0.978 to
  0.985 over four seeds, and frame ends then waited instead for chain
  returns. The queue of eight is sized for 12 channels only.
* The deferral of full cells and of one-cell segments adds 768 assembly
  flops in slice 7. The count of logic cells moves by a few hundred with
  small changes of the RTL, so the margin to the size limit (2,169 cells in
  run int4) cannot be read exactly from one run. A header patch
  at the head of the segment-end queue waits while a deadline beat is in
  the context stage, also one that writes no bank for a bad keep pattern,
  and no case reaches that meeting.
* The compare of the bytes in hand with the frame length feeds the send
  decision and has been synthesised but not placed. A chain that waits
  closed for a full return queue, and the frame ends that wait with it, are
  reached by none of the twelve runs. The frame end that waited for the
  return queue came only on other seeds of the workload's traffic, and no
  bench case shows it.
* Three terms that the extractor's timing repair shortened rest on
  invariants read from the RTL rather than proven. The fetcher's ``quiet``
  takes the segment's wanted words alone in FETCH_LIVE, because the walk is
  in a segment in FETCH_LIVE and FETCH_STEP and in no other state. The
  snoops take the beat cell compares from the cycle before, because a cell
  is open at the earliest in the second cycle of the walk on it.
  The realigner's ``nothing_behind`` leaves the snoops out, because a quiet
  fetcher snoops only while it reads ahead, into a speculative slot that the
  read point never uses. Each was run once through the twelve bench runs
  beside the logic it replaced, with no difference in any cycle (run timing4
  in the run records).
* Two more terms rest on invariants read from the RTL. The parser's
  ``rel_mine`` stands for the compare of the release queue head's flow with
  its own, because its flow moves only on a take or on an abort from
  PARSE_IDLE. The fetcher's ``quiet`` takes the newer beat's cell compare
  without the snoop decision, because that beat is snooped only in
  FETCH_LIVE. Both were run once beside the old logic through the twelve
  bench runs, with no difference in any cycle (run timing6). All twelve
  runs still pass when either term is broken, and when the extractor's
  ``clear`` flop leaves ``bist_busy`` out of its input.
* The bench does not notice when the parser's registered match with the
  monitor's segment record skips the load of ``next_id``. That variant
  differed from the compare in 379 cycles of test=cut_through, which still
  passed.
* Several registers copy a match a cycle ahead from next values that are
  written out beside the registers they follow: the monitor's pick of the
  history record for the front end's segment, the flags of its header
  entry, kept word and length, the scheduler's flags of the groups of
  flows with a ready flow, the extractor's match of the parser's flow with
  the fetcher's (``fe_fetch_same``), its fill selects of the newer beat
  (``fill_from_newer``) and the parser's match of its prefetch with the
  release queue head (``pre_head_same``). The parser's
  ``cell_index_next`` and ``cell_index_after_next`` follow ``cell_index``
  in the same way. A change to how any of those registers loads must be
  made in both places. The fetcher's ``snoop_cell`` and ``snoop_bank`` load
  in every cycle and equal ``recent_cell`` and ``recent_bank`` only while
  ``beat_valid[0]`` is asserted, which is the only time they are read. The
  monitor's pick is an AND-OR, which is right because the numbers in its
  history are consecutive. The state memory's
  read merge matches a write in the cycle of arrival by the writer's own
  flow number, because neither writer may write while ``clear`` is asserted
  and the port address can then only be one of theirs. Each was run beside
  the logic it replaced through the twelve bench runs with no difference
  in any cycle (run timing10). The checks saw each fault put in on
  purpose. The bench failed too, but the faults went in three or four at a
  time, so which of these terms the bench holds on its own is not known.
  The same holds for ``fe_fetch_same``, ``snoop_bank`` and
  ``fill_from_newer`` (run timing11). ``snoop_cell`` was checked in the
  same way, and with its fault alone the bench failed in four runs (run
  timing13). The cell index registers were only seen to leave the twelve
  bench logs unchanged.
* ``pre_head_same`` was checked against ``pre_same`` in every cycle with
  ``rel_valid`` (run timing12). Of three faults put into it, the bench
  failed only on the one that leaves the flag clear when the prefetch
  loads (in test=latency). Left set for a cycle after a take, the flag
  differed in 9,111 cycles, but nothing reads it then, because the parser
  is never in PARSE_IDLE or PARSE_COMMIT just after a take and a take
  clears the prefetched state. With the head compare left out it never
  differed, because while the queue holds a release a prefetch of the
  head's flow is always of the head itself. Both rest on reading the RTL.
