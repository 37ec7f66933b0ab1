=============================================
Release run 1: the block routed to GDS
=============================================

Run release1 took the RTL of commit 513a131 from synthesis to GDS with the
release repair settings (``USR_TRIAL=0``) on eight threads, on the flow of
commit 897e094, which adds the global-route adjustments of run grt65. The
netlist came out as in run int6, so placement was that run's (-2.575 ns,
TNS -1,910 ns, ideal clocks). From the tree to GDS it took 2 h 58 min.

Tree and repair
===============

The tree step took 1,474 s, 1,305 s of it in setup and hold repair. Setup
repair ran over 2,982 endpoints and stopped at -0.750 ns (RSZ-0062), in the
parser's ``eleven_byte`` registers, and hold repair inserted 1,621 buffers.

.. code-block:: text

   tns max -258.82
   wns max -0.79
   worst slack min 0.05

``make clock-check`` on ``4_cts.odb`` (placement parasitics) failed at the
slow corner by 47 ps of insertion delay, on a gated branch of the parser's
``cell_words`` (3.047 ns, skew 0.421 ns; 1.706 and 0.380 ns at the fast
corner).

Global routing
==============

Global routing ended without overflow at extra iteration 31 (485 s, after
189 s of pin access), with Metal2 to Metal5 at 53.2, 59.3, 26.3 and 38.3%.
With global-route parasitics the design read -1.186 ns. Setup repair over
2,494 endpoints did not move it, hold repair inserted 240 buffers, and the
whole step took 3,072 s.

Detailed routing
================

With Metal2 at an adjustment of 0.65 the detailed router converged for the
first time on this block. Its passes fell from 58,578 violations to none in
40 minutes, where run route-pdn had 39,224 left after its second pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 58,578
     - 10,542
     - 8,549
     - 231
     - 25
     - 20
     - 2
     - 2
     - 0

Antenna repair then found 614 violations and inserted 1,131 diodes, and the
router cleared the changes again. A second round inserted one more diode,
and the third found none. The step took 1 h 30 min in all, and
``drt_antennas.log`` reports no net or pin violation. Fill, the final report
and the GDS took about eight minutes.

Netlist names
=============

Sign-off could not read the routed netlist. The tree builder named each
buffer's output net after the buffer, and Verilog allows no net and
instance of one name in a module (Yosys stops on ``core_clk_gate100_copy2``).
The stage ``make eco-names`` (``flow/eco/net_names.tcl``) renames the 6,955
such nets of this layout with a ``_net`` suffix before the final report, in
a variant of its own (``base-names``). Wires, GDS and timing are unchanged.
The tree builder now names its nets that way, so the stage is needed only
for layouts routed at commit 897e094 and before.

Checks on the routed database
=============================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, bench, coverage
     - pass
   * - placement, antenna, grid, gatesim
     - pass (their open items are removed)
   * - structure, equiv
     - pass, with the register port's 18 unread inputs listed and the
       inserted scan ports given their reason
   * - rtl
     - open: 36 of 24,425 registers' next states and 224 of 3,496 macro
       inputs differ from the RTL (``u_buffer.queue[1][*]``, slice 7's
       ``A_BM``), cause not yet found
   * - lvs
     - open: 11 of 12 items pass; one short between VDD and VSS inside
       ``sg13g2_inv_1 _165536_`` at (3030.96, 531.09)
   * - ``make clock-check``, routed parasitics
     - fail: core_clk skew 0.688 ns at the slow corner (insertion 2.844 ns,
       earliest pin an SRAM's ``A_BIST_CLK``); 1.348 and 0.333 ns at the fast
       corner; reg_clk passes
   * - mutants
     - 25 of 30 over all modules (open), 18 of 20 in control logic

The whole sign-off run on this database was stopped by the kernel for lack
of memory (12 GB in the sign-off process with eight jobs) after gatesim,
while the kit's DRC decks were running. DRC, power, IR drop, supply EM,
slack with extracted parasitics, corners and the record were therefore not
judged. The DRC decks of this run and of the first one, on the database
before renaming, went on alone and had not finished after 1 h 40 min and
2 h 27 min. Sign-off's routing, timing and clock checks were started on four
jobs afterwards; their results are in the open items where they finished.
