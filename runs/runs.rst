====
Runs
====

Each row is one flow run of ``usr`` that decided something. Timing is the
slow corner (1.08 V, 125 C) in ``func`` with ideal clocks, placement
parasitics, 5% OCV and 0.26 ns setup uncertainty (``flow/placed_report.tcl``).
Up to run base-12c it was read after global placement, before the resize step
buffers long nets, which reads several nanoseconds worse; from run base-12d
on it is read after detailed placement. A row that says so was read after
the clock tree, with propagated clocks. The DRC column gives the detailed
router's own count where a run has reached it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Placed instances
     - Die (um)
     - Record
   * - trial-16-partial
     - 16 channels, extractor incomplete
     - global placement
     - -2.838
     - -377.5
     - not run
     - not routed
     - not routed
     - 82,113
     - 3465.12 x 2165.94
     - `Trial placement at 16 channels <trial-16.rst>`_
   * - base-16
     - 16 channels, first full RTL
     - global placement
     - -37.061
     - -75,722.9
     - not run
     - not routed
     - not routed
     - 194,412
     - 3964.32 x 2475.90
     - `Trial placement at 16 channels <trial-16.rst>`_
   * - base-12
     - 12 channels, realigner mid-rework
     - global placement
     - -7.149
     - -19,782.2
     - not run
     - not routed
     - not routed
     - 155,039
     - 3823.68 x 2388.96
     - `Twelve channels <trial-12.rst>`_
   * - ci-12
     - 12 channels, two-step realigner (commit f6462a9)
     - global placement, scan stitched
     - -4.442
     - -14,403.0
     - not run
     - not routed
     - not routed
     - 161,804
     - 3836.16 x 2396.52
     - `CI flow at twelve channels <ci-12.rst>`_
   * - ci-12b
     - 12 channels, cut-through fixes in the extractor (commit 9889d98)
     - global placement, scan stitched
     - -9.070
     - -16,842.3
     - not run
     - not routed
     - not routed
     - 160,516
     - 3833.28 x 2396.52
     - `CI flow at twelve channels <ci-12.rst>`_
   * - tree-12
     - the RTL of ci-12b, placed database of a local run of 8e3bb44
     - clock tree, global route stopped after 22 iterations
     - -10.60 after the tree
     - -18,901
     - no violation at repair
     - 78 tiles at iteration 20
     - not routed
     - 170,871
     - 3833.28 x 2396.52
     - `First clock tree and global route <trial-tree.rst>`_
   * - merge1
     - reworked RTL before the realigner rewrite
     - global placement, stopped when it diverged
     - not read
     - not read
     - not run
     - not routed
     - not routed
     - not read
     - 3838.56 x 2400.30
     - `Placement of the reworked RTL <base-12c.rst>`_
   * - base-12c
     - 12 channels, reworked RTL (commit 375703f, flow c656f93)
     - global placement, scan stitched
     - -11.265
     - -20,484.2
     - not run
     - not routed
     - not routed
     - 139,758
     - 3790.08 x 2370.06
     - `Placement of the reworked RTL <base-12c.rst>`_
   * - full1
     - the RTL of base-12c, flow 9e459e2 (test controls free in the flow)
     - clock tree; global route stopped at iteration 21
     - -10.48 after the tree
     - -19,228
     - untimed (see the record)
     - 10,617 tiles, 100,807 at iteration 20
     - not routed
     - 150,179 after the tree
     - 3790.08 x 2370.06
     - `First pass past placement <full1.rst>`_
   * - base-12d
     - 12 channels, reworked window, word store and extractor (commit 25c8852), ABC area script
     - detailed placement, scan stitched
     - -11.240
     - -9,019.3
     - not run
     - not routed
     - not routed
     - 138,230
     - 3789.60 x 2370.06
     - `The reworked units and ABC's speed script <speed-12.rst>`_
   * - speed
     - the RTL of base-12d, ABC speed script
     - detailed placement, scan stitched
     - -4.146
     - -4,419.4
     - not run
     - not routed
     - not routed
     - 115,489
     - 3792.48 x 2370.06
     - `The reworked units and ABC's speed script <speed-12.rst>`_
   * - gap300
     - commit b6db517 (window side reworked), ABC area script, 300 um column gap
     - global route, three rounds, stopped
     - -10.56 after the tree
     - -16,434
     - 972 hold buffers at the tree step
     - 656 tiles, 681 at iteration 25
     - not routed
     - not read
     - 3773.28 x 2358.72
     - `A wider column gap for global routing <gap300.rst>`_
   * - base-13
     - commit 25c8852, flow 9f37f91 (speed script, 300 um gap, own trees)
     - clock tree; global routing running at the record's writing
     - -4.653 placed, -4.95 after the tree
     - -5,557.3 placed, -6,472.7 after the tree
     - 994 hold buffers at the tree step
     - see the record
     - not routed
     - 116,620 placed
     - 3792.48 x 2370.06
     - `The speed script, the own tree and the new gap <base-13.rst>`_
   * - ci-13
     - commit 095df4d (cycle-exact extractor copies), the CI flow of a clean checkout
     - detailed placement, scan stitched
     - -4.725
     - -5,489.9
     - not run
     - not routed
     - not routed
     - 112,713
     - 3779.52 x 2362.50
     - this table: 79,848 logic cells, 21,829 flops, chains of 2,728 and 2,729 flops
   * - clone
     - commit 25c8852, base-13's placement, gate copies of commit 61327be
     - clock tree, global routing trials
     - see the record
     - see the record
     - hold-only repair
     - 2 tiles, 11 at iteration 25 in the best trial
     - not routed
     - as base-13
     - 3792.48 x 2370.06
     - `Clock gate copies and routing room <clone.rst>`_
   * - s14
     - commit 095df4d, flow of commit 61327be, eight threads
     - global routing, cut off at iteration 17 by a machine restart
     - -4.96 after the tree
     - -6,834.9 after the tree
     - 1,260 hold buffers, worst +0.05
     - 148 tiles, 656 at iteration 15
     - not routed
     - not read
     - 3779.52 x 2362.50
     - `The gate copies on the present RTL <s14.rst>`_
   * - s15
     - commit 095df4d, flow of commit d996049, eight threads
     - global routing converged at iteration 67; antenna repair stopped (GRT-0183)
     - -4.73 placed, -4.96 after the tree
     - -5,511.4 placed, -6,834.9 after the tree
     - 1,260 hold buffers, worst +0.05
     - 0 at iteration 67, after the router took the trunk rule off one net
     - not routed
     - 121,608 after the tree
     - 3779.52 x 2362.50
     - `Global routing converges, antenna repair stops <s15.rst>`_
   * - s16
     - commit 095df4d, flow of commit a42cfb1, eight threads
     - detailed routing, stopped in its fourth pass
     - -4.48 placed, -4.65 after the tree
     - -3,990.3 placed, -5,649.4 after the tree
     - 1,139 hold buffers
     - 0 at iteration 15, trunk rule on every trunk net
     - 40,863 after the third pass of the detailed router (98,242 after the first), 86% on Metal2
     - 121,777 after the tree
     - 3779.52 x 2362.50
     - `Clean global routing, detailed routing <s16.rst>`_
   * - int2
     - commit a106311 (extractor, realigner and buffer manager reworked), four threads
     - detailed placement, scan stitched, placed checks in every mode
     - -1.441
     - -883.8
     - not run
     - not routed
     - not routed
     - 113,824
     - 3800.64 x 2373.84
     - `Placement of the reworked extractor and buffers <int2.rst>`_
   * - s17
     - RTL of commit a106311, flow of commit 1bc9b6f (release repair settings), eight threads
     - global routing, stopped after repair by the overflow of an incremental route (GRT-0116)
     - -0.43 after the tree and its setup repair; -1.499 after repair at global routing
     - -22.0 after the tree
     - 1,133 hold buffers after the tree, 136 more at global routing
     - 0 at extra iteration 41 before repair
     - not routed
     - 122,650 after the tree
     - 3800.64 x 2373.84
     - `Release repair settings, the tree re-measured <s17.rst>`_
   * - s18
     - commit 01f5c22 (extractor, window, word store and counters mended), eight threads, repeaters 600 um apart
     - global routing with its repair, no overflow left
     - -0.66 after the tree and its setup repair; -0.768 after repair at global routing
     - -59.8 after the tree; -307 at global routing
     - 1,323 hold buffers after the tree; -0.142 left after repair at global routing
     - 0 at extra iteration 19, and none after repair
     - 48,414 after the second iteration of the detailed router (109,656 after the first), still running when recorded
     - 125,805 after the tree
     - 3832.32 x 2396.52
     - `The reworked extractor placed, repaired and routed <s18.rst>`_
   * - int3
     - commit 960597b (all the mends of that day), four threads, the CI job on a clean clone
     - detailed placement, scan stitched, placed checks in every mode
     - -2.411
     - -727.6
     - not run
     - not routed
     - not routed
     - 116,679
     - 3835.68 x 2396.52
     - `The CI flow on the mended extractor <int3.rst>`_
   * - int4
     - merge 262399f (the output-pace and latency mends), eight threads
     - detailed placement, scan stitched, placed checks in every mode
     - -2.921
     - -2989.5
     - not run
     - not routed
     - not routed
     - 124,790
     - 3894.72 x 2434.32
     - `The output-pace and latency mends, placed <int4.rst>`_
   * - timing4
     - commit 9988a79 (the extractor's deep paths cut), six threads
     - detailed placement, scan stitched, placed checks in every mode
     - -2.439
     - -2294.3
     - not run
     - not routed
     - not routed
     - 122,302
     - 3895.20 x 2434.32
     - `The extractor's deep paths cut, placed <timing.rst>`_
   * - timing5
     - merge 15f35cd (timing4 merged with main at bde67ed), six threads
     - detailed placement, scan stitched, placed checks in every mode
     - -2.517
     - -1833.4
     - not run
     - not routed
     - not routed
     - 123,148
     - 3894.72 x 2434.32
     - `The extractor's deep paths cut, placed <timing.rst>`_
   * - int5
     - commit 8c19c24 (check ahead of the parse, first timing round), eight threads
     - detailed placement, scan stitched, placed checks in every mode
     - -2.461
     - -3231.0
     - not run
     - not routed
     - not routed
     - 124,778
     - 3907.68 x 2441.88
     - `The check ahead of the parse and the timing round, placed <int5.rst>`_
   * - timing6
     - commit 113f3ca (the extractor's clear from a flop of its own, quiet and the release compare), eight threads
     - detailed placement, scan stitched, placed checks in every mode
     - -1.537
     - -1809.6
     - not run
     - not routed
     - not routed
     - 124,749
     - 3905.76 x 2441.88
     - `The extractor's deep paths cut, placed <timing.rst>`_
   * - int6
     - commit 102aa7c (RTL of timing6, four-cut supply stacks), eight threads
     - detailed placement, scan stitched, placed checks in every mode
     - -2.575
     - -1910.2
     - not run
     - not routed
     - not routed
     - 123,138
     - 3905.76 x 2441.88
     - `The second timing round on the grid with four-cut stacks <int6.rst>`_
   * - tree-fit
     - merge 262399f, the placed database of run int4, six threads
     - clock tree with hold repair only (trial settings)
     - -3.21 after the tree
     - -3,796.6 after the tree
     - 1,115 hold buffers, 0.05 left
     - not routed
     - not routed
     - 133,538 after the tree
     - 3894.72 x 2434.32
     - `Clock tree: stage delays fitted at 1.08 V <tree-fit.rst>`_
   * - route-trial
     - merge 262399f, the tree database of run tree-fit, six threads
     - detailed routing, stopped after its second pass
     - not read after global routing
     - not read
     - as tree-fit
     - 0 at extra iteration 12 (0.30 on Metal2, 0.20 on Metal3); about 160 tiles from iteration 25 on with 0.45 on both
     - 50,288 after the second pass (114,884 after the first), 88% on Metal2, a third of those at the supply via stacks
     - 133,538 after the tree
     - 3894.72 x 2434.32
     - `Trial route: the supply via stacks block Metal2 <route-trial.rst>`_
   * - route-pdn
     - merge 262399f placed again on the four-cut supply stacks (commit 0f658f8), six threads
     - detailed routing, stopped in its third pass
     - -3.54 after the tree
     - -4,147 after the tree
     - 1,475 hold buffers, 0.05 left
     - 0 at extra iteration 5
     - 39,224 after the second pass (103,999 after the first), 90% on Metal2
     - 132,239 after the tree
     - 3894.72 x 2434.32
     - `Route with narrow supply via stacks <route-pdn.rst>`_
   * - grt65
     - route-pdn's tree, global routing again at adjustments 0.65 / 0.50 / 0.15 / 0.15 (and 0.55 / 0.40 / 0.10 / 0.10), four threads
     - global routing
     - 
     - 
     - 
     - 0 at extra iteration 20 (7)
     - not routed; Metal2 demand 319,205 against 497,826
     - 
     - 3894.72 x 2434.32
     - `Global-route adjustments for Metal2 <grt-adjust.rst>`_
   * - release1
     - commit 513a131 on the flow of 897e094, release settings, eight threads
     - GDS
     - -0.79 after the tree, -1.186 at global routing
     - -258.8 after the tree
     - 1,621 and 240 hold buffers, 0.05 met after each repair
     - 0 at extra iteration 31
     - 0 after pass 8 and after each antenna round
     - 
     - 3905.76 x 2441.88
     - `Release run 1: the block routed to GDS <release1.rst>`_
   * - timing8
     - commit 591a331 (own_id's matches, the beat's bank, the read merge and the ready groups from flops of their own), four threads
     - detailed placement, scan stitched, placed checks in every mode
     - -1.501
     - -927.6
     - not run
     - not routed
     - not routed
     - 121,695
     - 3907.68 x 2441.88
     - `The starts of the worst paths cut <timing8.rst>`_
   * - timing9
     - commit cd8ac08 (timing8, the skid register off m_axis_tready, the next cell compared by source), four threads
     - detailed placement, scan stitched, placed checks in every mode
     - -1.933
     - -1222.4
     - not run
     - not routed
     - not routed
     - 119,260
     - 3906.72 x 2441.88
     - `The starts of the worst paths cut <timing8.rst>`_
   * - int7
     - main at commit 1fe0858 (the return, deadlock and latency mends), four threads
     - detailed placement, scan stitched, placed checks in every mode
     - -3.040
     - -1526.2
     - not run
     - not routed
     - not routed
     - 122,454
     - 3916.80 x 2449.44
     - `The starts of the worst paths cut <timing8.rst>`_
   * - timing10
     - commit fa8f747 (timing9 without the next-cell compares, merged with main at 1fe0858), four threads
     - detailed placement, scan stitched, placed checks in every mode
     - -3.173
     - -2159.4
     - not run
     - not routed
     - not routed
     - 121,421
     - 3915.36 x 2445.66
     - `The starts of the worst paths cut <timing8.rst>`_
   * - timing11
     - commit 836bea6 (timing10, the parser's flow against the fetcher's, the fetcher's beat bank and the fill selects from flops of their own), three threads
     - detailed placement, scan stitched, placed checks in every mode
     - -3.045
     - -1604.5
     - not run
     - not routed
     - not routed
     - 121,536
     - 3914.40 x 2445.66
     - `Compares moved onto flops <timing11.rst>`_
   * - timing12
     - commit 2d57e35 (timing11, the cell index's next values and the prefetch's match with the queue head from flops of their own), three threads
     - detailed placement, scan stitched, placed checks in every mode
     - -1.443
     - -1082.2
     - not run
     - not routed
     - not routed
     - 120,861
     - 3915.36 x 2445.66
     - `Compares moved onto flops <timing11.rst>`_
   * - timing13
     - commit b671de5 (timing12 and the fetcher's own copy of the newer beat's cell), three threads
     - detailed placement, scan stitched, placed checks in every mode
     - -1.346
     - -484.9
     - not run
     - not routed
     - not routed
     - 121,019
     - 3917.76 x 2449.44
     - `Compares moved onto flops <timing11.rst>`_
   * - release2
     - commit bb5948e (the return and deadlock mends, the packed queue) on the flow of 39db008, release settings, eight threads
     - GDS
     - -1.859 placed, -0.64 after the tree, -1.148 at global routing
     - -1661.1 placed, -134.6 after the tree, -304.6 at global routing
     - 941 hold buffers after the tree, 0.05 met
     - 0 at extra iteration 16
     - 0 after pass 8; one antenna violation left after five rounds
     - 122,359
     - 3908.64 x 2441.88
     - `Release run 2: the mended RTL routed to GDS <release2.rst>`_
   * - int8
     - main at commit 059ec2a (release2's RTL with the latency and timing rounds), four threads
     - detailed placement, scan stitched, placed checks in every mode
     - -1.530
     - -655.1
     - not run
     - not routed
     - not routed
     - 121,806
     - 3916.32 x 2449.44
     - `Release run 2: the mended RTL routed to GDS <release2.rst>`_
