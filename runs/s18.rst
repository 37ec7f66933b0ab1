=========================================================
Run s18: the reworked extractor placed, repaired and routed
=========================================================

Run s18 took the RTL of commit 01f5c22 through the flow of the same commit
on eight threads, with the release repair settings and clock repeaters
600 um apart. The RTL has the mended extractor, window manager, word store
and counters of that day up to the front end that finds its cut-through
segment however far behind it is. The later mends (cells of a lost segment,
the closed-queue live request, the read ahead behind a stored job, the
frame after a held frame, and the granted segment's cell drop) came after
it and were not placed.

Synthesis took 300 s and gave 85,748 logic cells besides buffers and ties
and 22,682 registers, which sign-off's size check passes (at most 93,000).
The outline follows the synthesised area, so the die grew to
3832.32 x 2396.52 um. Global placement took 831 s.

Tree and repair
===============

.. code-block:: text

   core_clk tree: 5 levels, 332 clock gates with 1744 copies, 1814 repeaters, 2.08 ns estimated
   reg_clk tree: 3 levels, 3 clock gates with 13 copies, 44 repeaters, 0.97 ns estimated
   Clock trunk rule: 4378 trunk nets, 2956 leaf nets
   [INFO RSZ-0038] Inserted 555 buffers in 229 nets.
   [INFO RSZ-0040] Inserted 188 buffers.
   [INFO RSZ-0032] Inserted 1323 hold buffers.
   Took 820 seconds: repair_timing -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
   tns max -59.77
   wns max -0.66

The database after the tree held 125,805 instances. ``make clock-check``
and a trial with repeaters 300 um apart on the same placed database (hold
repair only):

.. list-table::
   :header-rows: 1

   * - Repeater spacing
     - core_clk slow insertion / skew (ns)
     - core_clk fast insertion / skew (ns)
     - reg_clk slow / fast insertion (ns)
   * - 600 um (s18)
     - 3.232 / 0.612
     - 1.809 / 0.504
     - 1.474 / 0.742
   * - 300 um
     - 3.663 / 0.513
     - 1.898 / 0.390
     - 1.725 / 0.809

Both miss the 3.0 ns insertion target at the slow corner, and 600 um also
misses the 0.6 ns skew target. On the placement of run s17 the same two
spacings gave 3.036 / 0.464 and 3.475 / 0.422 ns, so the result moves by
0.2 to 0.3 ns with placement alone. The tree builder's stage delays were
fitted to an earlier trial tree and read about 1.2 ns low against the
1.08 V library, which suggests that they were fitted at another voltage.
Its balance and its choice of levels then rest on wrong delays, and refitting
them at 1.08 V is the next step for the tree.

Global routing
==============

The first route converged at extra iteration 19 with no overflow (265 s):

.. code-block:: text

   Metal2          829255        413968           49.92%
   Metal3         1562155        836280           53.53%
   Metal4         1155110        261723           22.66%
   Metal5         1441804        339133           23.52%

With global-route parasitics the design read -1.863 ns. Setup repair ended at
-0.768 ns (TNS -307 ns) on the realigner's ``skid_keep``, with RSZ-0062
(unable to repair all setup violations). Hold repair then found 958
endpoints, at worst -0.867 ns, on SRAM data inputs and scan data pins, where
the 0.6 ns of skew works against hold. It ended after 4,329 s of repair in
all at -0.142 ns (TNS -0.25 ns) on a scan data pin of the ingress
(``ws_cell_write[4]``), with RSZ-0064 (unable to repair all hold checks
within margin). The incremental routes after the repair left no overflow,
and the stage took 4,945 s. The layout picture (``runs/layout.png``) is of
this database.

Detailed routing was started on this database on eight threads. Its
iterations took 11 to 13 minutes each, against about 45 in run s16:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 109656.
   [INFO DRT-0199]   Number of violations = 48414.

It was still running when this record was written, and any later count is
not recorded here.

Not done: the placed checks in every mode. The figures of this run are those
of its RTL; the later mends were placed by run int3 only.
