=====================================================
Run s17: release repair settings, the tree re-measured
=====================================================

Run s17 took the RTL of run int2 (commit a106311) through the flow of
commit 1bc9b6f on eight threads. It was the first run with the release
repair settings (setup and hold repair after the tree, and repair after
global routing), the trunk rule on Metal2 as well, and the clock-tree check
reading the flow's own library files of each corner. Synthesis gave 83,387
logic cells besides buffers and ties and 22,108 registers, which sign-off's
size check passes (at most 93,000).

Tree and repair
===============

The tree step printed:

.. code-block:: text

   core_clk tree: 5 levels, 332 clock gates with 1713 copies, 2015 repeaters, 2.23 ns estimated
   reg_clk tree: 3 levels, 3 clock gates with 13 copies, 73 repeaters, 1.10 ns estimated
   Clock trunk rule: 4564 trunk nets, 2862 leaf nets
   [INFO RSZ-0038] Inserted 538 buffers in 204 nets.
   [INFO RSZ-0040] Inserted 82 buffers.
   [INFO RSZ-0032] Inserted 1133 hold buffers.
   Took 699 seconds: repair_timing -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
   tns max -22.04
   wns max -0.43

Setup repair after the tree, with propagated clocks and placement
parasitics, took the design to -0.43 ns. The worst path runs from the
fetcher's ``next_word`` through the realigner's framer into
``m_axis_tkeep``, about 30 cells deep, with a chain of nine ``buf_1``
rebuffers on it and 0.29 ns of clock skew against it.

``make clock-check`` on the tree database, now with exactly the flow's
libraries (1.08 V slow, 1.32 V fast), and a trial of the repeater spacing on
the same placed database (hold repair only, ``USR_TRIAL=1``):

.. list-table::
   :header-rows: 1

   * - Repeater spacing
     - core_clk slow insertion / skew (ns)
     - core_clk fast insertion / skew (ns)
     - slow, Metal4's resistance (ns)
   * - 300 um (s17)
     - 3.475 / 0.422
     - 1.751 / 0.309
     - 3.417 / 0.524
   * - 450 um
     - 3.118 / 0.444
     - 1.683 / 0.382
     - 3.062 / 0.618
   * - 600 um
     - 3.036 / 0.464
     - 1.706 / 0.426
     - 2.899 / 0.673

reg_clk had 1.671 / 0.167 ns slow and 0.838 / 0.099 ns fast at 300 um. The
insertion target of 3.0 ns is missed at the slow corner at every spacing
with the check's own estimate (the platform's clock wire value, 2.49 ohm/um).
The figures of run s16 (2.469 ns) were taken with whatever library the
directory listing gave first, so they do not stand. The tree builder's own
estimate (2.23 ns) is about 1.2 ns low. The last column re-times the same
trees with Metal4's resistance for every clock wire (not the project's
check, a probe): the long branches then speed up and the skew grows, so
neither spacing meets both targets under both estimates. The flow now uses
600 um, the closest to both targets under the check's own estimate.

Global routing
==============

The first route converged at extra iteration 41 with no overflow (695 s):

.. code-block:: text

   Metal2          808174        425111           52.60%
   Metal3         1527218        863007           56.51%
   Metal4         1126864        258652           22.95%
   Metal5         1403006        331866           23.65%

With global-route parasitics the same design read -1.525 ns, about 1.1 ns
worse than after the tree, on the same ``m_axis_tkeep`` path. Setup repair
there worked for 1,431 s and ended at -1.499 ns (RSZ-0062, unable to repair
all setup violations), then added 136 hold buffers. The incremental route
after it ended with overflow, and ORFS, which calls it without
``-allow_congestion``, stopped the stage (GRT-0116). No global-route database
was written, so there is no layout picture of this run.

Changes from this run
=====================

The incremental routes after repair now go on with leftover overflow, as
the first route does, and the tree uses repeaters 600 um apart (commit
01f5c22). The ``m_axis_tkeep`` path family is the next RTL work for timing,
since repair at global routing cannot close 1.5 ns on it.

Not done: detailed routing, the placed checks in every mode, and the
layout picture.
