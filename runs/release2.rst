=============================================
Release run 2: the mended RTL routed to GDS
=============================================

Run release2 took the RTL of commit bb5948e from synthesis to GDS with the
release repair settings on eight threads, on the flow of commit 39db008
(the tree builder names its nets with a ``_net`` suffix, so no renaming
stage is needed). That RTL holds the realigner's parked return chain, the
fetcher's release of a read-ahead segment that the front end has already
finished, the packed prefetch queue and the header slice's own mask
register. It does not hold the later latency and timing changes of commits
1fe0858, 1ddb4bf and 059ec2a, which were placed only (runs int7 and
merged1, ``runs/timing11.rst``).

Placement
=========

Synthesis took 300 s and global placement 1,066 s. Read by
``flow/placed_report.tcl`` on ``3_place.odb``:

.. code-block:: text

   Placed, slow corner, func: WNS -1.859 ns, TNS -1661.093 ns, 122359 instances

Tree and repair
===============

The tree step took 1,589 s. The builder made five levels for core_clk with
369 clock gates, 1,958 gate copies and 1,320 repeaters (2.90 ns estimated).
Setup repair stopped at -0.64 ns (RSZ-0062), and hold repair inserted 941
buffers.

.. code-block:: text

   tns max -134.64
   wns max -0.64
   worst slack min 0.05

``make clock-check`` on ``4_cts.odb`` (placement parasitics) passed at both
corners: core_clk 2.956 ns insertion and 0.430 ns skew at the slow corner,
1.665 and 0.392 ns at the fast one; reg_clk 1.392 and 0.157 ns slow.

Global routing
==============

Global routing ended without overflow at extra iteration 16, with Metal2 to
Metal5 at 53.7, 59.8, 26.8 and 39.8%. With global-route parasitics the
design read -1.148 ns. Setup repair over 2,606 endpoints left the worst
slack there and brought the violating endpoints to 1,077 (TNS -304.6 ns),
and the whole step took 3,362 s, 2,668 s of it in repair.

Detailed routing
================

The router's passes fell from 57,734 violations to none in nine passes,
and antenna repair then took five rounds, each followed by the router's
passes again:

.. list-table::
   :header-rows: 1

   * - Round
     - Antenna violations
     - Diodes
   * - 1
     - 529
     - 974
   * - 2
     - 52
     - 89
   * - 3
     - 4
     - 9
   * - 4
     - 2
     - 2
   * - 5
     - 1
     - 1

``drt_antennas.log`` names the one net left:

.. code-block:: text

   Net: net89692
     Pin:   _200437_/B2 (sg13g2_a22oi_1)
       Layer: Metal2
         Cumulative area ratio:  339.02
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

Detailed routing took 8,795 s in all, and the final report and the GDS
another 739 s.

Checks on the routed database
=============================

Sign-off ran in groups, each with its own output folder, from a checkout of
commit bb5948e with the present sign-off configuration, since the RTL had
moved on by then.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, equiv, crossings
     - pass
   * - gatesim
     - pass: the 24 items of the bench runs on the routed netlist
   * - rtl
     - pass (the open item from run release1 is removed)
   * - placement, grid, power
     - pass
   * - lvs
     - open: 11 of 12 items pass; one short between VDD and VSS at the
       supply pins of ``_166583_`` (3058.32, 493.29), in the cell rows
       between the two reorder-slot memories, near where run release1 had
       its one short (3030.96, 531.09)
   * - antenna
     - fail: the one net above
   * - drc (the kit's main rules, 2,715 s)
     - open: 3 of 6 items pass; TopVia1 width (TV1.a, 3,461 markers) and
       spacing (TV1.b, 26,636), and Metal5 space or notch (M5.b, 905), all
       in the power grid's straps between Metal5 and TopMetal1
   * - ``make clock-check``, routed parasitics
     - fail: core_clk skew 0.667 ns at the slow corner (insertion 2.749 ns,
       earliest pin ``u_extractor.candidate[2]``); 1.320 and 0.319 ns at the
       fast corner; reg_clk passes
   * - ``make trunk-width``
     - fail: 12,001 of 34,457 trunk segments on Metal2 to Metal5 at single
       width, as in run release1
   * - ``make scan-shift``
     - pass: eight chains of 3,056 and 3,057 flops on the routed netlist
   * - ``make bist-netlist``
     - pass on the routed netlist, each of the 13 macros broken in turn
       reported alone

The tree passed its check with placement parasitics (0.430 ns) and misses
it with routed ones, so the routed clock wires spread the arrivals by about
0.24 ns more than the tree builder's model allows. The trunk rule is on
every trunk net, yet a third of their segments are drawn at the default
width, as in run release1.

The present RTL
===============

After the layout started, the latency and timing rounds were merged
(commit 059ec2a). That RTL was placed once on four threads (run int8):

.. code-block:: text

   Placed, slow corner, func: WNS -1.530 ns, TNS -655.070 ns, 121806 instances

with 1,846 failing endpoints and 91,389 logic cells, against -1.859 ns and
TNS -1,661 ns for release2's RTL. It has not been taken through the tree
or routing.

Sign-off's ir, slack, corners, parasitics, clocks, electrical,
sdc, constrained, exceptions, routing and macros checks, had not finished
when this record was written, about 40 minutes after they started, so
supply EM has no currents to read yet.
