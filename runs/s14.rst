===========================================
Run s14: the gate copies on the present RTL
===========================================

Run s14 took the RTL of commit 095df4d through the whole flow of commit
61327be on eight threads, with hold-only repair at the tree step
(``USR_CTS_REPAIR=hold``) and no repair after global routing
(``SKIP_INCREMENTAL_REPAIR=1``). It was the first run of the gate copies
from synthesis on. The machine was restarted while global routing was at
iteration 17, which ended the run, and its build folder was lost with the
machine. Run s15 repeats it from synthesis with the same settings.

What it reached
===============

Global placement took 1,247 s and detailed placement 172 to 209 s a pass
on a die of 3779.52 x 2362.50 um. The tree step printed:

.. code-block:: text

   core_clk tree: 5 levels, 328 clock gates with 1737 copies, 1981 repeaters
   reg_clk tree: 3 clock gates with 12 copies
   Clock trunk rule: 4536 trunk nets, 2883 leaf nets
   [INFO RSZ-0038] Inserted 562 buffers in 217 nets.

Hold repair then added 1,260 buffers, and left the worst hold slack at
+0.05 ns and setup at WNS -4.96 ns, TNS -6,834.92 ns (propagated clocks,
placement parasitics). The step took 275 s. ``make clock-check`` on its
tree database passed at both corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (ns)
     - core_clk skew (ns)
   * - slow
     - 2.458
     - 0.301
   * - fast
     - 1.830
     - 0.330

Global routing spent 441 s on pin access, then reported:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Overflowing tiles
     - Total overflow
   * - 5
     - 10,119
     - 44,152
   * - 10
     - 551
     - 1,332
   * - 15
     - 148
     - 656

So the adjustments of ``flow/global_route.tcl`` (0.30, 0.30, 0.05 and 0.15
on Metal2 to Metal5) were converging, a little more slowly than the trial on
run clone's tree with 0.20 and 0.05 on Metal3 and Metal5, which had 81
tiles at iteration 15. Whether it would have reached zero within ORFS's 30
iterations is not known. The flow now allows 60, and stops as soon as the
overflow is gone.

Placed paths
============

The worst families after detailed placement, by start register:

.. list-table::
   :header-rows: 1

   * - Start
     - Worst slack (ns)
     - Endpoints
     - Ends in
   * - ``u_extractor.read_landing``
     - -4.94
     - 1,097
     - the parser (``eleven_byte``) and the realigner
   * - ``u_buffer.list_count``
     - -3.72
     - 400
     - the extractor's free-list registers
   * - ``u_extractor.older_last``
     - -3.02
     - 462
     - ``u_realign.word_tag``
   * - ``u_extractor.u_parse.state_flow``
     - -2.96
     - 720
     - ``u_realign.frame_left``
   * - ``u_extractor.u_realign.moved_sent``
     - -1.75
     -
     - the realigner

The paths are 30 to 40 cells deep, so they are logic depth in the RTL and
not fanout.
