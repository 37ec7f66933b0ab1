==============================
Trial placement at 16 channels
==============================

The first two flow runs took the block at ``CHANNELS`` = 16 through synthesis,
the scripted floorplan and global placement. The first used RTL whose frame
extractor was still being written, the second the first complete RTL.

What the reports said
=====================

.. code-block:: text

   trial-16-partial  synth_stat.txt   115932 cells, chip area 3428989.8 um2
                     3_placed_func    wns_ns -2.838  tns_ns -377.510  instances 82113
                     worst path       u_extractor.word[0] -> m_axis_tdata[48], 6.838 ns arrival
                                      against 4.000 required (4.25 ns output budget)
   base-16           synth_stat.txt   267468 cells, 137513 of them sg13g2_buf_1
                     3_placed_func    wns_ns -37.061  tns_ns -75722.908  instances 194412
                     worst path       u_extractor.ready_set[158] -> ready_set[80], 44.9 ns
                                      through about 300 nand2 cells in series

Diagnosis
=========

Two faults in the extractor set the timing. The packet output was decoded
combinationally from the realigner's state, so the 4.25 ns output budget was
spent inside the block. The scheduler that picks the next flow with a
complete frame searched its 256-bit ready set as one ripple chain. Both are
RTL faults, not placement ones: the registers on either side are close.

The size is the larger problem. The plan expected about 31,000 placed
instances, of which 16,000 flip-flops. Synthesis gave about 17,000 flops on
the partial RTL and 23,800 on the full one, but 65,000 to 100,000 logic cells
besides. The deepest contributors are the word store (8,289 flops), the
extractor's realigner (2,915 flops at this point), the window manager's
cache (2,242) and the ingress segment-end queue (2,144).

What followed
=============

The extractor's output now leaves from registers with a skid stage, and the
ready-set search is a priority tree. ``CHANNELS`` was set to 12, the smallest
value allowed, because the placed count at 16 is far over the planned 31,000
(design review finding 14 asks for the choice to follow the placed count).
The placed count stays far above the plan at 12 too, which is an open item
of the specification, not something a parameter can close.

Not checked
===========

Hold, the clock tree, routing and every sign-off check other than the early
constraint check were not run on these databases.
