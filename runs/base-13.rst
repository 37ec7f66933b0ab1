===============================================
The speed script, the own tree and the new gap
===============================================

Run base-13 is the flow of commit 9f37f91 (ABC's speed script, the 300 um
column gap with its blocked channel, constraints read again after scan
replacement, the project's own clock trees) on the RTL of commit 25c8852,
six threads, hold-only repair after the tree and no repair at global
routing. It is the first run in which the flow's hold repair saw every hold
check and the tree step ran the project's own trees on the present RTL.

.. code-block:: text

   synth_stat.txt   173837 cells, 91646 of them buffers; 82176 logic cells, 21721 flops
   3_place          Placed, slow corner, func: WNS -4.653 ns, TNS -5557.262 ns, 116620 instances
   4_1_cts          core_clk tree: 6 levels, 328 clock gates, 2951 repeaters, 2.39 ns estimated
                    reg_clk tree: 4 levels, 3 clock gates, 50 repeaters, 1.09 ns estimated
                    Clock trunk rule: 3855 trunk nets, 2847 leaf nets
                    [INFO RSZ-0046] Found 1049 endpoints with hold violations.
                    [INFO RSZ-0032] Inserted 994 hold buffers.
                    tns max -6472.73
                    wns max -4.95

``make clock-check`` on the tree step's database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (ns)
     - core_clk skew (ns)
     - reg_clk insertion / skew (ns)
   * - slow
     - 2.616
     - 0.353
     - 1.160 / 0.090
   * - fast
     - 1.949
     - 0.384
     - 0.835 / 0.068

Both meet the 3.0 ns and 0.6 ns limits. The latest sink is a realigner word
register and the earliest an ingress register, 0.35 ns apart.

The placed timing is 0.5 ns worse than run speed's (-4.146 ns), which had
the same RTL and synthesis but placed against the flow's earlier SDC, in
which the crossing bounds covered every path from their clocks. The
difference was not traced further. Both worst paths are inside the
extractor.

Global routing
==============

With the flow's own global routing (pin access first, 667 s), the overflow
came down until iteration 20 and then rose again, and it lay mostly over the
middle payload rows and the east stack, where only Metal5 is free:

.. code-block:: text

   congestion-5.rpt    11,175 tiles  overflow 101,410
   congestion-10.rpt    4,818 tiles  overflow  71,260
   congestion-15.rpt    3,421 tiles  overflow  46,949
   congestion-20.rpt    2,945 tiles  overflow  32,559
   congestion-25.rpt   11,297 tiles  overflow 120,461

That is far worse than run gap300 at the same iterations (1,306 tiles at
iteration 10). The own tree gives 3,855 nets the double-width,
double-spacing trunk rule, against 1,744 for the stock tree of run full1,
and about 2,900 of the overflowing tiles' net entries at iteration 10 were
clock nets. Two trials on the tree step's database, in a session of their
own without the pin-access step, with the same layer adjustments:

.. list-table::
   :header-rows: 1

   * - Iteration
     - trunk rule kept: tiles / overflow
     - trunk rule removed: tiles / overflow
   * - 5
     - 552 / 19,871
     - 954 / 1,173
   * - 10
     - 47 / 474
     - 195 / 295
   * - 20
     - 183 / 278
     - 51 / 63
   * - 25
     - 63 / 64
     - 37 / 38
   * - 30
     - a second round began, with the rule taken off one net
     - 11 / 13, finished with congestion

Without the pin-access step the router converges far better in both cases,
so the gap to the flow's own run lies in that step or in what it blocks,
and it was not traced in this session. The trunk rule costs some routing
but is not the main cause.
