====================================================
First pass past placement: tree and global routing
====================================================

Run full1 took the RTL of base-12c (commit 375703f) through the flow of
commit 9e459e2 towards GDS, with eight threads, hold-only repair after the
tree (``USR_CTS_REPAIR=hold``) and no repair at global routing, since setup
was known to be about 11 ns short. It was stopped in global routing. Three
things were learned, and each changed the flow.

Test-control trees
==================

The constraints now leave ``scan_en`` and ``test_mode`` free in the flow's
own timing, with paths from them not timed. The placement resize step then
gave both nets buffer trees: after detailed placement each port drives a
single buffer, and the only nets above nine pins are the clock nets that the
tree step builds.

Clock tree
==========

The committed tree settings (buffers 300 um apart, leaves of eight sinks in
60 um) built 1,744 nets above the leaves and about 1,600 buffers, with 250
delay buffers on the gated branches. ``make clock-check`` on the database of
the tree step, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk sinks
     - Insertion (ns)
     - Skew (ns)
     - reg_clk insertion / skew (ns)
   * - slow
     - 21,261
     - 2.800
     - 0.649
     - 1.091 / 0.247
   * - fast
     - 21,261
     - 2.288
     - 0.588
     - 0.858 / 0.222

Insertion is under the 3.0 ns limit at both corners. Skew misses 0.6 ns at
the slow corner by 49 ps, between a cache entry of the window manager
(latest) and the buffer manager's write words (earliest). Setup after the
tree, with propagated clocks: WNS -10.48 ns, TNS -19,228 ns.

Hold that the flow could not see
================================

The tree step reported no hold violation, and ``report_worst_slack -min``
printed INF. With the fast corner loaded alone and the constraints read
afresh, the same database showed -0.47 ns at an SRAM address pin and
-0.81 ns at payload data pins. Two causes were found.

The flow's own SDC had lost its crossing lists. The floorplan hook creates
every scan flop as a new instance, and the exceptions held in that session
lost the cells that they named, so ``2_1_floorplan.sdc`` and every later SDC
of the flow held ``set_false_path -hold -from [get_clocks core_clk]`` (and
the same for reg_clk) with no ``-to``, and the matching 8.5 ns bounds, on
every path. The flow now reads the constraints again onto the floorplan's
database after scan replacement (``flow/constraints_again.tcl``, which
fails if the bound names no register).

Separately, with both corners loaded and the committed constraints read
afresh, the hold analysis was also empty while the exceptions through the
lockup latch's output stood beside the reset ports' bound and hold false
path; leaving out any one of the three brought it back. The lockup latch's
load flop now joins the crossing list instead (the same constraint).
``after_cts.tcl`` stops if the worst hold slack is unbounded, and it stopped
the next trial (gap300) on the first cause before that was fixed.

Global routing
==============

Pin access took 24 minutes. Global routing then left overflow that grew from
iteration to iteration, and the run was stopped at iteration 21:

.. code-block:: text

   congestion-5.rpt    11,957 tiles  overflow  95,345
   congestion-10.rpt   10,891 tiles  overflow  88,242
   congestion-20.rpt   10,617 tiles  overflow 100,807

Nearly all of it lies in three places: the middle of the payload array
(between y 990 and 1,382 um, over the two middle macro rows), the east stack
of reorder and state memories, and the upper street next to the realigner.
Tracing the nets of the middle tiles back through their buffers showed that
most are short vertical nets in the 100 um gap between the payload columns,
driven by cells that the placer had put in that gap, and word-store nets
(BIST ports, write data, read data) that cross the middle rows. Over the
macros only Metal5 is free, since the SRAMs block Metal1 to Metal4, so the
gap between the middle rows is the only vertical path across the middle of
the array.

For the next run the gap is widened from 100 to 300 um and kept free of
cells by a placement blockage between the middle rows (``flow/macros.tcl``).

Not run
=======

Detailed routing, GDS and sign-off were not reached. No hold repair took
effect, because of the fault above.
