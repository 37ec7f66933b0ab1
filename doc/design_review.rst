=================
USR design review
=================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Only faults
that could be shown with a failing case were kept. Rows P1 to P18 come from
that review, and rows S1 to S6 from a second review of the revised plan. The
fixes are in the plan and the interface specification, and no requirement was
eased.

The last column names the bench runs and checks that cover each row, with
their state where one is known. Bench results are from ``signoff run --only
lock,design,bench`` at commit 375703f, in which every run passes. The move
to twelve channels, the refusal of a segment at a full segment-end queue and
the rework of the word store, buffer manager and extractor for timing and
throughput came later, and no review of them is recorded here yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, and state
   * - P1
     - One-cell 24-byte segments every three cycles give the link memory four
       accesses in three cycles, 1.67 a cycle while the output drains.
     - serious
     - The block is sized for segments of 64 bytes and up, and every link
       access is budgeted (0.66 a cycle).
     - test=workload, test=reorder (short segments). Both pass.
   * - P2
     - Sixteen flows of 1,518-byte frames in 24-byte segments fill all 512
       cells with unfinished frames. Later segments are dropped, no timer is
       armed, and the block stops for good.
     - serious
     - At 64 bytes a frame takes 28 cells (448 for 16 frames), and a segment
       dropped for lack of cells, or refused at its header, arms its flow's
       loss timer.
     - test=exhaustion, which passes
   * - P3
     - A 100-byte frame over segments 20 to 26 cannot be followed, because the
       extractor kept one resume cell and nothing linked one segment to the
       next.
     - serious
     - The extractor state keeps head and tail, and each released segment is
       linked behind the tail by a masked link write.
     - test=reorder, Murphi message model
   * - P4
     - Segment E fails its CRC, E+1 to E+15 are held and E+16 onward are
       dropped as ahead. After the skip to E+16 every later segment is still
       ahead, until the sequence wraps.
     - serious
     - A segment ahead of the window arms the timer and sets the drop flag, a
       timeout with nothing held and the flag set unsynchronises the flow, and
       flows start unsynchronised.
     - test=loss, which passes, and test=core_reset
   * - P5
     - After a reset the first segment reads flow state left from before (X in
       four-state simulation), and after BIST every allocation returns cell 0.
     - serious
     - A 512-cycle sweep after reset and after BIST, with ``s_axis_tready``
       and ``csr_ack`` held low until it ends
     - test=core_reset, test=bist, four-state reset simulation
   * - P6
     - A 0 shifted into the last reset-synchroniser flop clears its domain in
       the middle of a shift.
     - serious
     - In test_mode each domain's reset comes from its pin through a mux, and
       the lockup latch's ``RESET_B`` is tied high.
     - ``make scan-shift``, which shifts a pattern of 0011 through all
       eight chains of the placed database with the resets held released,
       and passes
   * - P7
     - Flow 3 sends two full-length segments back to back on an idle block.
       The second is not cut through, because the extractor is busy, and its
       frame ends about 200 cycles after its last beat.
     - serious
     - Cut-through is also granted when the extractor is busy only with the
       same flow's previous cut-through segment.
     - test=latency, which measures 14 cycles, the limit, at commit 375703f
   * - P8
     - A cut-through frame whose tail comes with the next grant a millisecond
       later blocks the output, and minimum-size traffic fills the buffer in
       about 1,500 cycles.
     - serious
     - A held cut-through frame ends aborted when another frame is ready or
       the wait runs out (completed by S1).
     - test=cut_through
   * - P9
     - With the register file on core_clk, the port carried its 9 ns external
       delay into crossings bounded at 8.5 ns.
     - serious
     - The port ends in reg_clk registers on both sides, and only the
       handshake and held words cross.
     - sign-off timing, port budgets in func and mbist
   * - P10
     - An acknowledge already in the reg_clk synchroniser reaches ``csr_ack``
       after the core reset, with read data 0.
     - moderate
     - The core reset, through a reg_clk synchroniser of its own, clears the
       register port's whole handshake at once, so ``csr_ack`` stays low and
       the request is answered again after the sweep.
     - test=core_reset, test=registers (register reset cases)
   * - P11
     - A release of slots 1 to 15 takes two slot reads, and a segment of the
       same flow ending a cycle later writes a slot that the second read has
       not covered yet.
     - moderate
     - A run's slot reads finish before any later slot write of that flow.
     - Murphi pipeline model, test=reorder
   * - P12
     - ``s_axis_tready`` stays high, so a figure of accepted beats reads 1.0
       even when a third of the segments are dropped.
     - moderate
     - The input figure counts only beats of stored segments, and the run
       fails on any loss it did not cause.
     - test=workload. It passes, with 1.000 beats a cycle in and 0.978 out,
       so the output figure misses 1.0 (see S3).
   * - P13
     - Clocking the SRAMs 0.3 ns early, plus 0.27 to 0.33 ns between gated
       and free branches, breaks the 0.6 ns skew limit, and hold cells are
       still needed.
     - moderate
     - SRAM clock pins are balanced with the registers, and SRAM hold is met
       with delay cells at both corners.
     - skew measurement, sign-off hold at both corners
   * - P14
     - The clock tree, port buffers and hold cells add about 3,500 instances
       after synthesis, and a channel costs about 1,300, so sizing
       ``CHANNELS`` on the synthesised count overshoots.
     - moderate
     - ``CHANNELS`` is set from the placed count. Trial runs at 16 channels
       placed 82,113 instances on partial RTL and 194,412 on the full RTL, so
       ``CHANNELS`` is 12, the lowest value allowed.
     - Trial synthesis and placement. The placed count at 12 channels is
       still far over 31,000, so this is open.
   * - P15
     - A falling-edge ``tap_tdo`` leaves about 0.1 ns of the 9 ns output
       budget.
     - moderate
     - ``tap_tdo`` is launched on the rising edge, a stated difference from
       IEEE 1149.1.
     - sign-off timing, test=bist
   * - P16
     - The payload array is taller than the region under the keep-out, the
       middle of the south edge falls under a macro, and the upper street's
       read data has no way out.
     - moderate
     - The clock pin sits below the gap between the columns, the south margin
       is small, and a strip of at least 200 um is kept between the array and
       the keep-out.
     - floorplan check in CI, global-route overflow
   * - P17
     - The 16,000 flops alone are 0.84 mm2 before scan, and sign-off's
       utilisation counts the whole core.
     - minor
     - The cell area estimate is raised (1.30 mm2 with scan flops) and the
       utilisation denominator is named (core less keep-out).
     - floorplan check in CI
   * - P18
     - A multi-cell segment's transaction needs its first cell, but links only
       point forward.
     - minor
     - Each channel context keeps the segment's head cell.
     - test=reorder
   * - S1
     - Flow 5 streams the first 500 bytes of a 1,500-byte frame in
       cut-through and waits. A short frame of flow 9 becomes ready, so flow
       5's frame is aborted and never delivered, although no segment was
       lost.
     - serious
     - A frame aborted for another frame or for the wait keeps its cells and
       is sent again whole once complete. Only a lost tail ends it for good.
     - test=cut_through. Built and covered, and the run passes. It also
       holds a cut-through segment that runs out of cells.
   * - S2
     - A modem falls silent after a segment that ends inside a frame. Nothing
       arms a timer, the frame holds 16 cells, and 32 such flows hold all 512
       cells until a reset.
     - serious
     - An idle timer runs while a flow holds an unfinished released frame and
       restarts at each accepted segment. At expiry the partial frame is
       dropped and its cells return.
     - test=loss, test=exhaustion. Built and covered, and both runs pass.
   * - S3
     - 72-byte segments at full rate need two cells each, the 16-bit slot has
       no room for the tail cell, and walking the chain costs 10 link
       accesses in nine cycles.
     - serious
     - The tail cell and length go into the header word by a masked write of
       bank 0. The parser's link writes wait in a write queue that the
       extractor's link reads may pass, and the realigner's queue holds seven
       words, so the extractor walks the two links of a 72-byte segment
       without running dry.
     - test=workload, 72-byte phase. It passes with no drop, at 0.978 beats
       a cycle out against 1.0, so the case is still open on its figure.
   * - S4
     - Flow 7 expects 3000 and its modem restarts at 0. Every segment up to
       2999 is late, nothing arms a timer, and 3,000 segments are lost.
     - serious
     - A late segment arms the timer and sets the drop flag, progress of the
       flow cancels both, and an expiry with nothing held and the flag set
       unsynchronises the flow.
     - test=loss. Built and covered, and the run passes.
   * - S5
     - A functional ``A_BM`` bit of a reorder macro stuck at 0 escapes scan,
       whose bypass saw only address and data, and BIST, which uses the BIST
       port. In the field it corrupts head cells.
     - moderate
     - The bypass also folds ``A_BM``, the write enable and the memory enable
       taken before its test_mode gate into the read register.
     - Scan shift simulation, with a capture through each SRAM bypass. The
       shift is built and passes, the capture is not, so the case is open.
   * - S6
     - In a capture cycle with both clocks pulsed, a reg_clk flop with 1 ns
       insertion launches into a core_clk flop clocked at 3 ns, which takes
       the new value. No timing mode checks capture.
     - moderate
     - Only one clock domain is pulsed in each capture cycle, and capture is
       timed in its own mode at both corners.
     - The capture mode in the constraints and the sign-off configuration,
       with paths between the domains bounded as crossings. The flow's
       placed checks read it, and sign-off times it once a routed database
       exists, so the case is open until then.
