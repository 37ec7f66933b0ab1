=====================================
Clock gate copies and routing room
=====================================

Run clone took the detailed placement of run base-13 (RTL of commit 25c8852)
through the tree step again with the gate copies of ``flow/before_cts.tcl``,
six threads and hold-only repair, and then tried global routing on the tree
database in sessions of its own. Those sessions read the tree step's SDC,
so that the router knows the clock nets, and skip the pin-access step.

Why base-13 did not route
=========================

Run base-13's global routing with the flow's own step rose again after
iteration 20. Its record blamed the pin-access step, because trials without
it converged. Those trials had not read the SDC, and the router then found no
clock nets (``GRT-0019 Found 0 clock nets``) and seems to have routed the
trunk nets at single width: with the SDC read, the same database
overflowed on 9,916 tiles at iteration 10 with the trunk rule and on 180
without it. So the trunk rule was the cause.

In base-13 every one of the 331 clock gates headed a subtree of its own,
placed over the gate's registers. Many gates' registers spread across the
die (a realigner word of 64 registers over 1.7 mm, a word-store slice over
1.7 mm), so the trunk wiring was repeated for each gate:

.. code-block:: text

   base-13 tree   3853 trunk nets, 533,274 um of trunk wire (half perimeters)
   clone tree     4729 trunk nets, 222,289 um
   signal nets    13,204,094 um

Each leaf of a gate's registers now gets its own copy of the gate beside its
leaf buffer, and the copies join the free leaves in one tree. The tree step
printed ``core_clk tree: 5 levels, 328 clock gates with 1720 copies, 2200
repeaters, 2.33 ns estimated``. repair_design then buffered the shared
enable nets (562 buffers in 217 nets on run s14). ``make clock-check`` on
the tree database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (ns)
     - core_clk skew (ns)
     - reg_clk insertion / skew (ns)
   * - slow
     - 2.524 (base-13: 2.616)
     - 0.375 (0.353)
     - 1.147 / 0.125
   * - fast
     - 1.890 (1.949)
     - 0.354 (0.384)
     - 0.827 / 0.084

Global routing trials
=====================

Tiles and total overflow at each report, with the layer adjustments of
Metal2 to Metal5 given:

.. list-table::
   :header-rows: 1

   * - Iteration
     - base-13 tree, rule kept, 0.5/0.3/0.15/0.15
     - clone tree, rule removed, same
     - clone tree, rule kept, same
     - clone tree, rule kept, 0.3/0.2/0.05/0.05
   * - 5
     - 13,270 / 124,715
     - 1,103 / 1,305
     - 10,480 / 96,699
     - 10,170 / 94,303
   * - 10
     - 9,916 / 118,454
     - 193 / 301
     - 7,140 / 58,700
     - 243 / 10,498
   * - 15
     - stopped
     - stopped
     - 5,588 / 56,224
     - 81 / 340
   * - 20
     - 
     - 
     - 5,063 / 55,688
     - 70 / 125
   * - 25
     - 
     - 
     - stopped
     - 2 / 11

In the third trial, 4,645 of the 4,871 overflowing tiles at iteration 20
had no vertical capacity at all. They lay over the two middle rows of
payload banks and the east stack, which block Metal2 to Metal4, and the
nets on them were mostly placement buffers' nets running straight over the
banks (about 96 nets over 53 tiles each). Only 729 nets have pins both
south and north of the middle rows, so the channels are not short of room
in total, but with the trunks taking two tracks each the router gave up
finding the way round. Giving the vertical layers more room converged.
Restricting the clock to Metal2 to Metal4 or to Metal3 to Metal5 made it
worse (130,678 and 388,974 at iteration 5).

The flow now has its own global-route adjustments
(``flow/global_route.tcl``): 0.30 on Metal2, 0.30 on Metal3, 0.05 on Metal4
and 0.15 on Metal5. Only the vertical layers move from placement's values,
since the horizontal overflow was small. The placer keeps its own. Run
gap300 had routed to 681 with 374 mm of trunk wire from OpenROAD's tree, at
the placement's adjustments, on a different netlist; why it needed less room
was not traced.
