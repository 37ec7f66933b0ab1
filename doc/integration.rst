=======================
USR integration notes
=======================

The USR is one hard block, ``usr``, for the chip's top level. Its function,
ports and registers are in the *USR interface specification*, and its
floorplan, clocking and power grid in the *USR design plan*. This note lists
what the chip team needs to place it, feed it, clock it and test it. The
block is not signed off yet, and the README's table says which targets are
still missed.

Views
=====

``make views`` writes the hand-off views of the routed database into
``build/views``. No run has reached routing yet, so none has been written.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - ``usr.gds``
     - Layout with the SRAM and standard-cell layouts merged
   * - ``usr.lef``
     - Abstract from OpenROAD's write_abstract_lef, with the signal pins on
       Metal2 to Metal5 and the supply pins on TopMetal1
   * - ``usr_slow.lib``, ``usr_fast.lib``
     - Timing models, each written in an OpenROAD session that loads only
       its own corner, because a session with both corners loaded gave the
       fast view the slow clock-to-output delays
   * - ``usr.v``
     - Final netlist, with scan stitched
   * - ``usr.spef``
     - Parasitics extracted at the slow corner
   * - ``usr.sdc``
     - The func constraints as the flow wrote them

Placement at the top
====================

The outline is a 1.6:1 rectangle fixed at RTL freeze, and its northeast
corner (30% of the width by 40% of the height) is left empty for the chip's
eFuse bank: the block has no cells, straps, routing or pins there.
TopMetal2 is the chip's and is free over the whole block.

Segment input pins are on the west edge, packet output pins on the east edge
south of the keep-out, and everything else on the south edge, with core_clk
below the gap between the payload columns.

Supply
======

The block has five VDD and five VSS pins, all on TopMetal1: three of each
on the south edge and two of each on the north edge west of the keep-out.
The chip grid must join every one of them, from TopMetal2, with at least the
5 um of strap width that each pin has. The block's own static drop is held
to 2% at 1.25 times the peak power, so the chip grid's drop to the pins comes
on top of that and has to be budgeted at the top level.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Frequency
     - Notes
   * - core_clk
     - 117.5 MHz
     - Insertion delay up to 3.0 ns and skew up to 0.6 ns inside the block,
       SRAM clock pins included
   * - reg_clk
     - 50 MHz
     - Asynchronous to core_clk. Also the TCK of the test access port

Both resets are active low, asserted asynchronously and released through a
synchroniser in their own domain. Either may be asserted alone. The
interface specification says what each does.

Test
====

Scan has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted at
25 MHz with ``test_mode`` and ``scan_en`` high and both clock pins driven by
the same tester clock. The reg_clk flops form the head of chain 0, and a
negative-level lockup latch joins them to the core_clk flops. In
``test_mode`` every SRAM is disabled and its read register loads a bypass of
the macro's own address and data inputs, and each domain's internal reset
follows its reset pin directly.

The pattern generator must pulse only one clock domain in each capture
cycle. The two trees differ in insertion delay, so a capture edge on both
at once could let a reg_clk flop change a core_clk flop's data before that
flop's own edge. The capture mode in the constraints times each domain
alone on that basis.

Memory BIST is started and read out through the test access port (IEEE
1149.1, on reg_clk), as the interface specification describes.
