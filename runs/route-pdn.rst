==========================================
Route with narrow supply via stacks
==========================================

This run placed run int4's netlist again on the power grid of commit
0f658f8, whose rail-to-TopMetal1 stacks are four cuts (1.52 um) wide instead
of 19 (7.67 um), and took it through the tree and global routing with the
trial settings (``USR_TRIAL=1``), then into detailed routing. Nothing else
changed from run route-trial. Six threads, with two other placements on the
machine.

Placement and tree
==================

Only the grid step and the steps after it ran again. Global placement took
1,082 s and detailed placement 120 s. The tree step took 205 s and inserted
1,475 hold buffers, and after it WNS was -3.54 ns (TNS -4,147 ns) with
propagated clocks and placement parasitics, against -3.21 ns on run int4's
placement, which is the spread that a new placement alone gives here.

``make clock-check`` on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow insertion / skew (ns)
     - Fast insertion / skew (ns)
   * - core_clk
     - 2.994 / 0.453
     - 1.682 / 0.412
   * - reg_clk
     - 1.498 / 0.227
     - 0.776 / 0.127

Both clocks pass at both corners, but the slow insertion delay is now 6 ps
inside its 3.0 ns (14 ps on run int4's placement).

Global routing
==============

The narrow stacks give the router 37% more Metal2 and Metal4 tracks, and
the route needed only 5 of its extra iterations (71 s, after 310 s of pin
access):

.. code-block:: text

   Layer     Direction    Original      Derated      Reduction
   Metal2     Vertical      1293057  ->  1771868      (33.68% -> 33.12%)
   Metal4     Vertical      1309624  ->  1788435      (8.68% -> 7.08%)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2         1185041        497826           42.01%             0 /  0 /  0
   Metal3         1630480        814402           49.95%             0 /  0 /  0
   Metal4         1661752        186961           11.25%             0 /  0 /  0
   Metal5         1499646        308154           20.55%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2 / Metal3 / Metal4 / Metal5 usage
     - Wire length (um)
     - Iterations to no overflow
   * - route-trial (19-cut stacks)
     - 51.0 / 54.7 / 22.9 / 24.8%
     - 17,504,121
     - 12
   * - route-pdn (4-cut stacks)
     - 42.0 / 50.0 / 11.3 / 20.6%
     - 16,082,042
     - 5

No net lost its trunk rule (no ``GRT-0273``).

Detailed routing
================

Pin access took 4:41 and track assignment 0:37. The first pass took
33 minutes and ended with 9% fewer violations than run route-trial's, with
fewer shorts on every metal layer:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 103999.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  22108      0   2113      0    116      0    380
   Recheck            223      0  13547      0   9341      0   2643      0   1984
   Short                0    213  33744    238  16089     13    183      8   1025

.. list-table::
   :header-rows: 1

   * - Pass 0
     - All
     - Metal2 shorts / spacing
     - Metal3 shorts / spacing
     - Metal4 and Metal5 shorts
   * - route-trial
     - 114,884
     - 39,480 / 20,772
     - 17,968 / 2,447
     - 3,468
   * - route-pdn
     - 103,999
     - 33,744 / 22,108
     - 16,089 / 2,113
     - 1,208

The first pass says little about convergence, since run route-trial fell to
50,288 in its second pass and then stood still in runs s16 and s18. The
detailed route was started again on the same global-routing database, six
threads, and repeated the first pass exactly. Its second pass took 25.6
minutes and left 39,224 violations, against 50,288 for run route-trial:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39224.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing    14948    331     50     26
   Short            20551   2891     91    324

Metal2 still holds 90% of them. The run was stopped during its third pass,
so whether the route converges is not known. Not done on this database:
the passes after the second, antenna repair, fill, GDS, ``make trunk-width``
and the clock check with routed parasitics.
