==================================================================
Run int5: the check ahead of the parse and the timing round, placed
==================================================================

Run int5 takes main at commit 8c19c24 through synthesis and detailed
placement with ``make flow-checks``, eight threads, on the flow of run int4.
The RTL holds the parser's abort of another flow's held frame while the
front end waits on the back end, the check ahead of the parse for runs of
short granted segments (with the second read-ahead segment and the shorter
front-end steps), and the first timing round of run timing4.

Synthesis gives 91,791 logic cells, and sign-off's size check passes (at
most 93,000).

.. code-block:: text

   Placed, slow corner, func: WNS -2.461 ns, TNS -3230.998 ns, 124778 instances
   Placed checks in func passed
   Placed checks in shift passed
   Placed checks in capture passed
   Placed checks in mbist passed

The die is 3907.68 x 2441.88 um. Of the 2,925 failing endpoints, the
realigner's word queue (``word_data``, 448 endpoints, -803 ns in all, worst
-2.461 ns) and tags (``word_tag``, 315, -560 ns, worst -2.319 ns) and the
parser's cell register (``cell_words``, 503, -470 ns, worst -1.820 ns) hold
most of the total. The worst path of 1,977 endpoints, -2,586 ns of the
total, starts at the extractor's copy of ``bist_active``. The extractor's
``clear`` is the OR of that flop and ``init_active``. It gates every grant
and the release take, so it enters the cones at their start, and the flop
drives it through a tree of buffers into thousands of loads (1.10 ns at its
output and 2.12 ns after the first gate). The next start is the parser's
``state_wdata`` (454 endpoints, -443 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Placed instances
     - Logic cells
   * - int4
     - 262399f
     - -2.921
     - -2989.5
     - 2,586
     - 124,790
     - 90,831
   * - timing4 (six threads)
     - 9988a79
     - -2.439
     - -2294.3
     - 2,416
     - 122,302
     - 89,964
   * - int5
     - 8c19c24
     - -2.461
     - -3231.0
     - 2,925
     - 124,778
     - 91,791

The placed WNS stays 1.0 ns short of the -1.441 ns that the RTL of run
int2 gave. A register of the extractor's own for ``clear``, loaded from the
next values of ``init_active`` and ``bist_active``, is the next change the
paths point to. The run was not taken through the tree or routing.
