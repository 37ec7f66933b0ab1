===================================
First clock tree and global route
===================================

This run took the placed database of the local run of commit 8e3bb44 (the
RTL of ci-12b, 160,516 placed instances) through the new stages after global
placement: repair_design and detailed placement, the clock tree with the
trunk rule of ``flow/after_cts.tcl``, and global routing. Its purpose was to
try the stages and find the floorplan's and the tree's faults before the RTL
changes land, so setup repair was left out (``USR_CTS_REPAIR=hold``,
``SKIP_INCREMENTAL_REPAIR=1``) and the run was stopped in global routing.
Six threads throughout.

Clock tree
==========

The first tree used buffers 100 um apart. The register tree had 23 to 24
levels of ``sg13g2_buf_16``, the macro tree (SRAMs and the 234 clock gates)
17, and the builder then added 292 delay buffers to balance them. Two more
trees were built on the same placed database, with only the buffer distance
changed. ``scripts/clock_tree_check.tcl`` measured them at the slow corner
with placement parasitics, over 21,801 core_clk sinks:

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Levels, registers / macros
     - Delay buffers
     - Insertion (ns)
     - Skew (ns)
     - Trunk nets
   * - 100 um
     - 23-24 / 17
     - 292
     - 4.330
     - 0.903
     - 4,203
   * - 300 um
     - 11-12 / 9
     - 212
     - 3.465
     - 0.865
     - 1,982
   * - 600 um
     - 6-7 / 6
     - not read
     - 3.519
     - 0.839
     - not read

.. code-block:: text

   clock_tree_check  core_clk slow: 21801 sinks, insertion 3.465 ns (u_word_store.g_slice[4].u_slice.write_addr[1]$_DFF_P_/CLK),
                     earliest 2.600 ns (u_extractor.u_monitor.segment_head[4]$_DFFE_PN0P_/CLK), skew 0.865 ns
                     FAIL core_clk insertion delay 3.465 ns over 3.0 ns
                     FAIL core_clk skew 0.865 ns over 0.6 ns
                     reg_clk slow: 135 sinks, insertion 1.197 ns, skew 0.187 ns

Both targets are missed. The path to the latest sink of the 600 um tree shows
why: 0.36 ns in the clock pin's own transition (a ``sg13g2_buf_2`` driver was
assumed), 0.18 ns in a repair buffer before the root, then four trunk levels,
and then a chain of up to eight delay buffers in front of each SRAM clock pin
and of the clock gates. The gated branches (clock gate, then two or three
levels) are about 1 ns deeper than the free ones, and the builder balances
everything to them. The next run assumes a ``sg13g2_buf_8`` clock driver,
which the port limits allow, and keeps the 300 um distance. Balancing the
gated branches without delay chains is still open.

Hold repair found nothing to repair. Setup after the tree was -10.60 ns
(TNS -18,901 ns) with placement parasitics, the same paths as at placement.

Global routing
==============

Pin access took 1,058 s. The router then ran its 30 extra iterations without
the project's layer adjustments, which the flow had read only at the
floorplan of the older database. Its congestion reports counted about 2,500
overflowing tiles after 5 iterations, about 780 after 10 and 78 after 20,
where it slowed to over 15 minutes an iteration. The run was stopped there,
because the remaining tiles have no capacity at all and more iterations
could not clear them.

.. code-block:: text

   congestion-20.rpt  violation type: Horizontal congestion
                      comment: capacity:0 usage:11 overflow:11
                      bbox = (2154.6000, 1001.7000) - (2160.9000, 1008.0000)

The tiles lie at the corners of the payload array: in the 60 um gap between
the two columns (x 1,304 to 1,379 um), at the array's east and west edges
(x 2,142 to 2,167 and 529 um), and at the heights of the streets' macro
edges (y 990 to 1,020 and 1,348 to 1,386 um). Every signal between the upper
and lower halves of the array, and the clock trunk, crosses that column gap.
The next run widens the gap to 100 um and the macro halo from 10 to 15 um,
reads the layer adjustments again before global routing
(``PRE_GLOBAL_ROUTE_TCL``), and sets them to 0.5 on Metal2, 0.3 on Metal3
and 0.15 above.

What else the run showed
========================

``scan_en`` reached global routing as one net of 22,122 pins, and
``test_mode`` had 1,374, because both are constant in every timing mode and
repair left them alone. ``flow/test_nets.tcl`` now builds a tree of
``sg13g2_buf_4`` for each after global placement, with at most eight loads a
buffer (3,161 buffers for scan_en, 197 for test_mode on this database). The
flow's per-flop tie cells (14,934) are merged by ``flow/share_ties.tcl`` into
3,008, one for every eight pins in a 40 um square. Neither script had run in
this database.
