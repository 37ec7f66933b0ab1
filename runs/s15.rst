=======================================================
Run s15: global routing converges, antenna repair stops
=======================================================

Run s15 repeated run s14 from synthesis on a new machine, with the RTL of
commit 095df4d and the flow of commit d996049, on eight threads. Every
stage up to the tree step gave exactly s14's figures (1,737 gate copies,
562 buffers from repair_design, 1,260 hold buffers, WNS -4.96 ns after the
tree), so the flow repeats at a fixed thread count.

Placed timing
=============

After detailed placement, with ideal clocks: WNS -4.73 ns, TNS -5,511 ns.
The worst families by start register were the same as in run s14
(``read_landing`` at -4.73 ns into ``u_parse.eleven_byte``,
``u_buffer.list_count`` at -3.57 ns into the extractor's free-list
registers, ``older_last`` at -2.81 ns into ``u_realign.word_tag`` and
``u_parse.state_flow`` at -2.78 ns into ``u_realign.frame_left``). The paths
of ``u_buffer.list_count`` end in the extractor: its endpoints with lost
names drive ``u_extractor.re_free_tail``.

Global routing
==============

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
   * - 20
     - 16
     - 46
   * - 25
     - 9
     - 20
   * - 40
     - 8
     - 17
   * - 55
     - 3
     - 10

From iteration 25 on, the tiles left over were of two kinds. Four sat at
the keep-out's southwest corner (2642 to 2657, 1404 to 1425 um), where the
keep-out cuts the tile grid, the tiles had no capacity left at all, and
cells in the 32 um pocket between the extractor's state memory and the
keep-out had their pins in them. The others were single overflows on
Metal3 and Metal5 at the corners of the east payload column.

After its 60 iterations the router took the trunk rule off one net and
went on:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_tree_l4_5_r1851
   [INFO GRT-0096] Final congestion report:
   Total          4422847       1831594           41.41%             0 /  0 /  0

It reached zero overflow at iteration 67, in 2,141 s. The antenna repair
that follows in the stock step then found 712 violations, inserted 443
jumpers and 817 diodes, and stopped in its incremental routing:

.. code-block:: text

   [ERROR GRT-0183] Net core_clk_tree_l2_193: heap underflow during 3D maze routing.

Fixes
=====

Run s16 takes three changes, all from the floorplan step on:

- Blockages one routing tile (7.2 um) wide along the keep-out's west and
  south edges, and over the pocket between the extractor's state memory and
  the keep-out, so that no cell has its pins in a tile that the keep-out
  empties (``flow/macros.tcl``).
- The global-routing adjustments of Metal3 and Metal5 drop to 0.20 and
  0.05, as in the trial on run clone's tree that came down to 2 tiles by
  iteration 25 (``flow/global_route.tcl``). A run that still has a few tiles
  over after 60 iterations goes on to detailed routing
  (``-allow_congestion``), and the routing item then stays open with the
  count.
- Antennas are repaired after detailed routing only
  (``SKIP_ANTENNA_REPAIR = 1``), where the stock step repairs up to five
  times.

The router's own release of the trunk rule on a congested net is not under
the flow's control. If run s16 does the same, the net is named in its
record and the clock tree item stays open.
