====================================
Placement of the reworked RTL
====================================

This is the local flow through global placement and its checks on the RTL
of commit 375703f, in which every bench run passes, with the flow of commit
c656f93 (six threads). Two earlier attempts on nearly the same RTL decided
settings and are recorded here too.

Attempts that decided something
===============================

Run merge1 (the reworked RTL before the realigner rewrite) diverged in
global placement. Right after its second timing-driven resize, at an
overflow of 0.2, the wire length rose tenfold in 40 iterations and the
overflow stayed near 0.26 for another 1,000 iterations:

.. code-block:: text

   [INFO GPL-0110] Timing-driven: new target density: 0.6691234
        1820 |   0.2185 |  1.220797e+07 |   +9.58% |  9.94e-08 |
        1840 |   0.3356 |  4.064047e+07 |  +93.36% |  6.13e-08 |
        1860 |   0.3345 |  1.057192e+08 |  +14.12% |  3.40e-08 |

It was stopped, and the Nesterov step limit (``MAX_PLACE_STEP_COEF``) was
lowered from the flow's 1.05 to 1.03. The next placement converged to an
overflow of 0.0997 in 2,769 iterations (34 minutes), against about 1,770 for
ci-12b.

That placement then stopped in the hook after global placement, twice:

.. code-block:: text

   Ties: 15432 before sharing, 3016 after
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_place.tcl, 78 EST-0104

The buffer trees for ``scan_en`` and ``test_mode`` (a script that called
insert_buffer) fail once the session has estimated parasitics, and run for
more than 20 minutes when they are estimated again first. The script was
withdrawn, so both nets stay single nets of 22,000 and 1,400 pins, which
sign-off's fanout check will not pass. They need trees built by database
edits. The second stop came from the shared ties:

.. code-block:: text

   Error: global_place.tcl, 78 invalid command name "NULL"

The tie sharing had merged the ties that the RTL gives ``scan_out``, which the
scan stitching replaces. Only the ties of flop resets are now merged. Both
fixes were tried on the database of this RTL before global placement, where
the hook then ran through to the stitched chains.

Results
=======

.. code-block:: text

   synth_stat.txt   215634 cells, 111375 of them sg13g2_buf_1, 21369 flops
                    104257 logic cells besides buffers and ties
   outline.tcl      Outline: cells 2314880 um2, macros 1732694 um2, die 3790.08 x 2370.06 um
   3_placed_func    Placed, slow corner, func: WNS -11.265 ns, TNS -20484.206 ns, 139758 instances
   3_3_place_gp     Ties: 15432 before sharing, 4123 after
                    Scan: 21369 flops in 8 chains, 134 reg_clk flops at the head of chain 0

.. list-table::
   :header-rows: 1

   * - Figure
     - ci-12b
     - This run
   * - Logic cells (buffers and ties aside)
     - 110,862
     - 104,257
   * - Flops
     - 21,901
     - 21,369
   * - Die (um)
     - 3833.28 x 2396.52
     - 3790.08 x 2370.06
   * - Placed instances
     - 160,516
     - 139,758
   * - Worst setup slack, func, slow corner (ns)
     - -9.070
     - -11.265
   * - TNS (ns)
     - -16,842
     - -20,484

The worst path has moved. The word store's registered macro inputs took
the ci-12b path out, but the extractor's link request now runs from its
cut-through monitor (``u_extractor.u_monitor.segment_id``) through the new
write queue's arbitration in the buffer manager into the link memory and the
free-cell prefetch queue, 11.27 ns short. The next step is to register the
extractor's link request at the buffer manager, as was done for its payload
reads, and to go through the other units' paths in the same way. The
placement hook shared 15,432 reset ties into 4,123 and stitched eight chains
of 2,671 to 2,672 flops.

The size is still over the specification's ceiling of 93,000 logic cells,
and placed timing is far from the target of -0.43 ns, so no detailed
routing follows this run.
