===========================
CI flow at twelve channels
===========================

This is the flow as ``.ci/run`` runs it, on a clean clone of commit f6462a9:
the bench through ``signoff``, synthesis, the scripted floorplan, power grid,
scan replacement and stitching, global placement, the placed reports in the
three modes, ``scripts/check_floorplan.py`` and ``signoff run --early``. It
passed (exit 0) in about 45 minutes on four threads, 27 of them in global
placement.

.. code-block:: text

   synth_stat.txt    232205 cells, 120484 of them sg13g2_buf_1, 21900 flops
   outline.tcl       Outline: cells 2414961 um2, macros 1732694 um2, die 3836.16 x 2396.52 um
   check_floorplan   utilisation at the floorplan: 52.04% of the core less the keep-out
                     keep-out size: 0.300 of the width by 0.401 of the height (12.02% of the outline)
                     8 scan chains ... 2738, 2738, 2738, 2738, 2737, 2737, 2737, 2737 flops, 21900 of 21900
                     one lockup latch, in chain 0
   3_placed_func     wns_ns -4.442  tns_ns -14403.033  instances 161804
   signoff --early   exceptions, constrained, sdc PASS; SIGNOFF PARTIAL

Timing
======

The worst path runs from the realigner's slot select (``read_slot``) into its
stream queue, 4.44 ns short. It is not alone. A report of the worst endpoint
of 5,000 paths (``report_checks -format end`` on this database) puts 2,109 of
them in the realigner, 1,009 in the window manager's cache, 805 in the
extractor's parse stage, and more in the buffer manager's prefetch queue, the
extractor's ready set and the window manager's release queue. The worst
slack per unit is -4.4 ns (realigner), -4.3 ns (parse), -4.0 ns (word store),
-3.9 ns (fetch) and -3.5 ns (cache). No timing repair runs before this
report, so part of it is buffering that repair will fix, but the spread of
3.5 to 4.4 ns over several units is RTL depth: the unit estimates made
earlier without placement (for example +1.2 ns for the realigner) did not
hold once the units were placed on the full die.

The target for this stage, -0.43 ns (5% of the period), is missed by about
4 ns. The next step is to read these paths unit by unit and cut them in the
RTL, starting with the realigner's slot select, which fans out to 2,048
slot flops.

Size
====

The placed count is 161,804 instances against the plan's 31,000, with
``CHANNELS`` already at its minimum of 12. Synthesis maps 111,721 logic
cells besides buffers, over the specification's ceiling of 1.5 x 62,000.
The flops (21,900) are close to the plan's 16,000 plus the queues added
since. The logic between them is several times what the plan assumed, so
the size target needs a review of the architecture, not a parameter. Part of
the count is not logic at all: every flop without a reset gets a tie cell of
its own after scan replacement (about 14,900 ``sg13g2_tiehi`` cells in the
flow's last full run), which a shared tie per group of flops would cut to a
tenth.

Not checked
===========

The clock tree, routing, hold, GDS and every whole-run sign-off check. The
workload power and the IR and EM checks need a routed grid.

Second run, commit 9889d98
==========================

The same CI flow on a clean clone of commit 9889d98, whose RTL differs from
f6462a9 only in the extractor's cut-through fixes, also passed. Its worst
path is a different one:

.. code-block:: text

   synth_stat.txt    230536 cells, 119674 of them sg13g2_buf_1, 21901 flops
   check_floorplan   utilisation at the floorplan: 51.99% of the core less the keep-out
   3_placed_func     wns_ns -9.070  tns_ns -16842.296  instances 160516
   worst path        u_extractor.u_monitor.segment_id[1] -> u_word_store.g_slice[5] payload macro, -9.070
   next              u_extractor.u_realign.read_slot[1] -> u_realign.stream[11], -5.383

The path from the extractor's cut-through monitor through the word store's
read arbitration into a payload macro's pins crosses the die from the east
region to the payload array with no register on the way. In run ci-12 the
same path was placed shorter and hid behind the realigner. It needs a
register stage at the word store's read port, which costs one cycle of
cut-through latency that the 14-cycle budget does not have today.
