===============
Twelve channels
===============

The run ``base-12`` took the 12-channel RTL through the flow while the
extractor's realigner was being split in two steps.

.. code-block:: text

   synth_stat.txt   226607 cells, 117872 of them sg13g2_buf_1, 21882 flops
   outline.tcl      Outline: cells 2387591 um2, macros 1732694 um2, die 3823.68 x 2388.96 um
   3_placed_func    wns_ns -7.149  tns_ns -19782.202  instances 155039
   worst path       u_extractor.u_realign.read_slot[0] -> u_realign.stream[251]

The worst paths all run from the realigner's slot select into its stream
queue. That is the single-step realigner that was being replaced when the
run started, so the figure does not describe the committed RTL. The early
sign-off run on this database (``signoff run signoff/usr.toml --early``)
gave SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passing,
after port entries for clocks, resets, scan outputs and the shift mode were
added to ``signoff/usr.toml``.

Synthesis still maps 108,735 logic cells besides buffers, over the
specification's limit of 1.5 times 62,000 cells, so ``size`` is open.
