===============================================
Run s16: clean global routing, detailed routing
===============================================

Run s16 took the netlist of run s15 (RTL of commit 095df4d, the same
synthesis and floorplan step) through the macro step again with the fixes
of that run's record: blockages along the keep-out's west and south edges
and over the pocket above the extractor's state memory, Metal3 and Metal5 at
0.20 and 0.05 in global routing, and antenna repair after detailed routing
only. The flow is that of commit a42cfb1, on eight threads.

Placement and tree
==================

Global placement took 1,691 s, with a run of another flow beside it.
After detailed placement, with ideal clocks and placement parasitics, WNS
was -4.48 ns and TNS -3,990 ns. The worst families by start register:

.. list-table::
   :header-rows: 1

   * - Start
     - Worst slack (ns)
     - Endpoints
   * - ``u_extractor.u_parse.eleven_byte``
     - -4.48
     - 64 into itself, and ``want``
   * - ``u_extractor.u_parse.seg_id``
     - -3.41
     - 97, into the realigner's slot registers
   * - ``u_extractor.u_monitor.segment_id``
     - -2.21
     - 37
   * - ``u_extractor.u_parse.state_flow``
     - -1.68
     - 30, into ``u_realign.word_tag``
   * - ``u_buffer.list_count``
     - -1.58
     - 60

The placement moved the worst path from ``read_landing`` (run s15) to
``eleven_byte``, which shows how far these deep paths swing with placement
alone.

The tree step printed:

.. code-block:: text

   core_clk tree: 5 levels, 328 clock gates with 1738 copies, 1970 repeaters, 2.31 ns estimated
   reg_clk tree: 3 levels, 3 clock gates with 12 copies, 51 repeaters, 1.07 ns estimated
   Clock trunk rule: 4520 trunk nets, 2880 leaf nets
   [INFO RSZ-0038] Inserted 576 buffers in 207 nets.
   [INFO RSZ-0032] Inserted 1139 hold buffers.

After hold repair, WNS was -4.65 ns and TNS -5,649 ns with propagated
clocks. ``make clock-check`` on the tree database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (ns)
     - core_clk skew (ns)
     - reg_clk insertion / skew (ns)
   * - slow
     - 2.469
     - 0.339
     - 1.094 / 0.085
   * - fast
     - 1.833
     - 0.350
     - 0.780 / 0.062

The check counted 21,721 core_clk sinks and 135 reg_clk sinks.

Global routing
==============

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run s15 (tiles / overflow)
     - Run s16 (tiles / overflow)
   * - 5
     - 10,119 / 44,152
     - 10,054 / 59,287
   * - 10
     - 551 / 1,332
     - 43 / 478
   * - 15
     - 148 / 656
     - 10 / 21

Run s16 reached zero overflow at iteration 15 with the trunk rule on every
trunk net (no ``GRT-0273``), and the step took 1,240 s in all:

.. code-block:: text

   Metal2          796160        404350           50.79%             0 /  0 /  0
   Metal3         1507073        845062           56.07%             0 /  0 /  0
   Metal4         1111696        243629           21.92%             0 /  0 /  0
   Metal5         1384694        348716           25.18%             0 /  0 /  0
   Total          4799623       1841757           38.37%             0 /  0 /  0

Detailed routing
================

Pin access and track assignment took about 12 minutes. The first pass of
the detailed router took 50 minutes on eight threads and ended with 98,242
violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 98242.
   [INFO DRT-0267] cpu time = 06:22:15, elapsed time = 00:50:07, memory = 8036.31 (MB), peak = 8347.92 (MB)

Most of them were shorts and spacing on Metal2 and Metal3, where global
routing had used 51% and 56% of the room:

.. code-block:: text

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  14898      0   2195      0    359      0    208
   Short                0    180  33951    227  17046     12    756     19   1606

The next passes took 45 and 42 minutes and fell only slowly:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Metal2 shorts and spacing
     - Metal3 shorts and spacing
   * - 0
     - 98,242
     - 48,849
     - 19,241
   * - 1
     - 43,180
     - 37,485
     - 4,668
   * - 2
     - 40,863
     - 35,352
     - 4,584

Metal2 holds 86% of what is left, while global routing had used only 22%
of Metal4, the other vertical layer. The adjustment of 0.30 on Metal2 let
global routing fill it to 51%, and with every cell pin reached from Metal2
the router cannot clear it. The sign-off command's notes on closing
(``signoff help closing``, section "ihp-sg13g2, at size") report that
adjustments of 0.65 on Metal2 and 0.5 on Metal3 took under half the routing
time of a flat 0.2 on a large block. The next run should reserve more
of Metal2 for pin access and push the vertical wires up to Metal4, judged at
global routing by the overflow over the middle payload rows, where Metal2
and Metal4 are both blocked and only the column gap and the array's sides
carry vertical wires.

A trial of global routing on the tree database of run s16, with 0.60 on
Metal2 and 0.40 on Metal3 (0.05 on Metal4 and Metal5), showed that the
reserve cannot simply be raised everywhere:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run s16 (tiles / overflow)
     - Trial (tiles / overflow)
   * - 5
     - 10,054 / 59,287
     - 10,256 / 59,504
   * - 10
     - 43 / 478
     - 4,663 / 17,163
   * - 15
     - 10 / 21
     - 2,064 / 13,393

Of the trial's 2,064 tiles at iteration 15, 1,866 were vertical, and 1,766
lay between y = 1,000 and 1,400 um, over the two middle payload rows, where
only the column gap and the array's sides carry vertical wires. The trial
was stopped there. A next run would keep the present Metal2 room in the
column gap and at the array's sides and reserve more of it in the streets
only, by a regional adjustment.

Run s16 was stopped in its fourth pass of detailed routing, so it has no
routed database, GDS or sign-off run.
