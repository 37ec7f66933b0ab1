=====================================================
Trial route: the supply via stacks block Metal2
=====================================================

This run took the tree database of run tree-fit (run int4's placement, the
refitted tree, hold repair only) through global and detailed routing with the
trial settings (``USR_TRIAL=1``, no repair after global routing), to find out
why the detailed router cannot clear Metal2 on this block. Six threads. The
machine ran two other placements beside it.

Global routing
==============

With the adjustments of run s18 (0.30 on Metal2, 0.20 on Metal3, 0.05 above)
the router reached no overflow at extra iteration 12. Pin access took 260 s
and the route 193 s, 487 s for the stage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          857615        437567           51.02%             0 /  0 /  0
   Metal3         1626431        890376           54.74%             0 /  0 /  0
   Metal4         1195966        273819           22.90%             0 /  0 /  0
   Metal5         1495956        371366           24.82%             0 /  0 /  0

Counted from the route guides, Metal2 used about 40% of its tracks all over
the streets and 23 to 41% in the vertical passages beside the middle payload
rows, Metal3 55 to 70% in the streets, and Metal4 and Metal5 mostly 10 to
30%.

We tried two ways of leaving more of Metal2 and Metal3 to the detailed
router:

- Region adjustments of Metal2 and Metal3 over the streets only, as run s16
  proposed. The router reported ``GRT-0113 Underflow in reduce: cap,
  reducedCap: 0, 65531`` on 439 edges and counted Metal2 at 60,715,518
  tracks, 47 times its real size. A street band of 285 um, clear of every
  macro, still gave 46 such edges spread along it, even with an adjustment
  of 0, so no region adjustment can be used.
- 0.45 on Metal2 and Metal3 everywhere. The overflow fell to 388 tiles at
  iteration 15 and then stayed near 160 tiles (489 overflow) from iteration
  25 to 60, around the corners of the window memories and at the mouths of
  the column gap. The router then took the trunk rule off a clock net
  (``GRT-0273 Disabled NDR (to reduce congestion) for net:
  core_clk_tree_l2_247_r599``) and started again, so we stopped it.

Detailed routing
================

The detailed router started on the first global route. Pin access took 5:00
and track assignment 0:38, and each of the first two passes took 28.5
minutes on six threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 114884.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  20772      0   2447      0    558      0    382
   Recheck            194      0  13608      0   9120      0   3871      0   2461
   Short                0    185  39480    226  17968     19   1157     28   2311

   [INFO DRT-0199]   Number of violations = 50288.
   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
   Metal Spacing    14504      0    364    175     37
   Short            29644      0   4597    568    389

After the second pass 88% of the violations were on Metal2, as in runs s16
and s18. The report of that pass (``5_route_drc.rpt-1.rpt``, 20,010
markers) has them spread evenly over every street, with no hot spot. A
third of them name VDD or VSS (4,844 shorts and 1,883 spacing markers). All
of those lie under a TopMetal1 strap, 6 to 14 um and 30 to 38 um into each
50 um strap pitch, and at a Metal1 rail, where the rails meet the straps:

.. code-block:: text

   VDD via:via1_2_8000_440_1_19_410_410 7670x440
   VDD via:via2_3_8000_440_1_19_410_410 7670x290
   VDD via:via3_4_8000_440_1_19_410_410 7670x290
   VDD via:via4_5_8000_440_1_19_410_410 7670x290

Each of these stacks was 19 cuts and 7.67 um wide, so at every rail of its
net it closed Metal2, Metal3 and Metal4 over the width of the strap. The
straps cover a third of the width (8 um in each 25 um), so a third of the
vertical tracks on Metal2 and Metal4 could not pass from one row to the
next, and the detailed router kept running wires into them.

Fix
===

The rail stacks are held to four cuts (``add_pdn_connect -max_columns 4`` in
``flow/pdn.tcl``), 1.52 um wide. Four Via1 cuts may carry 0.96 mA at 60% of
the LEF's limit, against 0.52 mA from the two rail ends that meet there at
theirs, so the stack never binds before the rail. This changes the power
grid, so the design is placed again (run route-pdn). The detailed routing of
this run was stopped after its second pass.

Not done: any pass after the second, antenna repair, fill and GDS on this
database.
