===================================================================
Run int6: the second timing round on the grid with four-cut stacks
===================================================================

Run int6 takes main at commit 102aa7c (RTL of run timing6, flow with the
supply via stacks held to four cuts and the tree model fitted at 1.08 V)
through synthesis and detailed placement with ``make flow-checks``, eight
threads. The CI job on a clean clone of commit 742f408, which has the same
RTL and flow, placed it on four threads with the same figures to the last
digit, so the thread count does not change the placement.

.. code-block:: text

   Placed, slow corner, func: WNS -2.575 ns, TNS -1910.155 ns, 123138 instances
   Placed checks in func passed
   Placed checks in shift passed
   Placed checks in capture passed
   Placed checks in mbist passed

The die is 3905.76 x 2441.88 um. Run timing6 placed the same RTL on the
old grid, with stacks 19 cuts wide, at -1.537 ns (TNS -1,810 ns). The
narrower stacks change only the grid step, yet the worst paths moved to
other groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Start
     - Worst (ns)
   * - extractor ``candidate``
     - extractor ``ready_set``
     - -2.575
   * - parser ``eleven_byte``
     - parser ``own_id``
     - -2.569
   * - parser ``state_wdata`` and ``pre_st``
     - the extractor's ``clear``
     - -2.465
   * - realigner ``word_data`` and ``word_tag``, parser ``cell_words``
     - parser ``own_id``
     - about -1.9

The parser's ``own_id`` starts the worst path of 1,538 of the 2,466
failing endpoints (-1,030 ns of the total). The ``eleven_byte`` family moved
between -1.60 and -3.14 ns over runs int4 and timing1 to timing4 with no
change to its logic, and the total is the steadier figure: -2,989 ns in run int4,
-1,810 ns in timing6 and -1,910 ns here. The placed WNS of the present RTL
is therefore not shown to be better than -1.441 ns. The run was not taken
through the tree or routing.
