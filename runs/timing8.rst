===========================================================
Runs timing8 to timing10: the starts of the worst paths cut
===========================================================

Runs timing8, timing9 and timing10 take three commits of the timing
branch through synthesis and detailed placement with ``make flow-checks``
on four threads, and run int7 takes main at commit 1fe0858 (with the
return, deadlock and latency mends) the same way. The unchanged RTL of
commit e00cc58, placed the same way first, gave the figures of run int6 to
the last digit (WNS -2.575 ns, TNS -1,910.155 ns, 123,138 instances), so
int6 is the starting point.

Causes
======

We listed every failing endpoint of the placed database with the start of
its worst path, and for the worst path of each group the registers in the
fan-in of each gate on it. In run int6 four start registers were behind
2,146 of the 2,466 failing endpoints:

.. list-table::
   :header-rows: 1

   * - Start
     - Failing endpoints
     - Total (ns)
     - Worst (ns)
   * - parser ``own_id``
     - 1,570
     - -1,059.0
     - -2.569
   * - ingress ``ws_beat_word``
     - 329
     - -336.6
     - -1.859
   * - extractor ``clear``
     - 183
     - -304.0
     - -2.465
   * - extractor ``ready_set``
     - 64
     - -131.3
     - -2.575

``own_id`` is the number of the front end's segment. The monitor compared
it with its three history records, and the extractor with the id of the
header entry it selects, in the cycle of use. Those matches gate the
parser's cell register, ``eleven_byte``, its state copy and, through the
loss and stop decisions, the realigner's word queue. The monitor's record
and the entry flags (header, kept word, length) are now worked out a cycle
ahead, from the next values of the records and of ``own_id``, and
registered. The parser gives the next number as ``own_id_load`` and
``own_id_loaded``, and ``take`` meets only the last mux in front of those
six flops.

``ws_beat_word`` is the ingress's register of the beat's word number, which
synthesis shares with ``ct_beat_word``. It steers all eight payload banks,
so its net crosses the die (1.9 ns to the first gate), and the extractor
decoded it into the bank of a cut-through beat for its read port, the
fetcher and the parser. The ingress now registers that one-hot bank as
``ct_beat_bank``.

The path from ``clear`` ran through the release queue and the read-ahead
compares into the state memory's port arbitration, and from the port
address into the read merge, which feeds the parser's state copy
(``state_wdata``), ``pre_st`` and the scheduler's ``job_state``. The merge
now matches a write in the cycle of arrival by the back end's and the front
end's own flow numbers. Neither may write while ``clear`` is asserted, and
whenever one writes the port address is that writer's flow, so the result
is the same.

The ready set's OR trees over 256 flops were driven by size-1 gates on
long nets (1.6 ns for one nor4). The scheduler now keeps a flag for each of
the 16 groups of flows in flops loaded from the set's next value. The idle
check, ``other_ready``, the one-flow check and the search for the next flow
read the flags, and the search reads the members of the chosen group only.

For timing9 the realigner's skid register was taken off ``m_axis_tready``
(71 failing endpoints in timing8). It now loads whenever it is empty, and
it is read only while full. In the same commit the parser compared a
landing cell with each of the three sources of the next cell before
choosing between them. That put the choice in front of twelve compares,
and timing9's worst group was the parser's cell register from
``cell_index`` (-1.933 ns against -1.423 ns in timing8), so we took it out
again before timing10.

Checks
======

Each new term was run beside the logic it replaces through the twelve bench
runs of scripts/bench_runs.sh with a check in every cycle. The checks are
not in the repository. With main merged, which brings the kept word 1 of
the header entries and the return and deadlock mends, they saw no
difference. Then the terms were broken on purpose, three or four at a time
in three builds. The checks saw every fault, and the bench failed in 4, 12
and 6 of its twelve runs:

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles checked
     - Differences
     - Fault put in
     - Differences with the fault
   * - monitor record
     - 1,228,291
     - 0
     - ``own_id_load`` ignored
     - 148
   * - entry flags
     - 1,228,291
     - 0
     - ``own_id_load`` ignored
     - 221
   * - ``candidate_valid``
     - 1,228,291
     - 0
     - group flags from the set, a cycle late
     - 482
   * - ``candidate``
     - 62,431 with ``candidate_valid``
     - 0
     - the turn's own group skipped
     - 17,120
   * - ``other_ready``, one-flow check
     - 1,228,291
     - 0
     - other groups left out
     - 42,930 and 42,925
   * - read merge
     - 13,514 arrivals
     - 0
     - front-end writes not matched
     - 3
   * - ``ct_beat_bank``
     - 1,228,291
     - 0
     - bank decoded without the beat's valid
     - 243,534
   * - skid register
     - 38,399 with the register full
     - 0
     - loaded only while the sink takes
     - 2,674

The faults were put into the branch before main was merged, where the
clean run saw 1,193,441 cycles. The fault in the skid register went in with
a fault in the next-cell compares that timing10 no longer has. The twelve bench logs of each commit equal those
of its base (e00cc58, then main at 1fe0858), cycle counts and figures
included, and sign-off's goals give the same figures as main: 0.994 beats
per cycle out and 76 cycles of latency.

Results
=======

.. code-block:: text

   timing8   Placed, slow corner, func: WNS -1.501 ns, TNS -927.553 ns, 121695 instances
   timing9   Placed, slow corner, func: WNS -1.933 ns, TNS -1222.432 ns, 119260 instances
   timing10  Placed, slow corner, func: WNS -3.173 ns, TNS -2159.434 ns, 121421 instances
   int7      Placed, slow corner, func: WNS -3.040 ns, TNS -1526.175 ns, 122454 instances

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Placed instances
     - Logic cells
   * - int6
     - e00cc58
     - -2.575
     - -1,910.2
     - 2,466
     - 123,138
     - 91,270
   * - timing8
     - 591a331
     - -1.501
     - -927.6
     - 2,113
     - 121,695
     - 90,551
   * - timing9
     - cd8ac08
     - -1.933
     - -1,222.4
     - 2,045
     - 119,260
     - 89,796
   * - int7
     - 1fe0858 (main)
     - -3.040
     - -1,526.2
     - 2,430
     - 122,454
     - 91,928
   * - timing10
     - fa8f747, main merged
     - -3.173
     - -2,159.4
     - 2,254
     - 121,421
     - 90,567

Logic cells are sign-off's size figure after ``make flow-synth`` (at most
93,000). In timing8 the four starts above are gone from the failing list.
The groups that take their place start at the realigner's ``left_count``
(852 endpoints, -310.7 ns, worst -1.009 ns), the parser's ``cell_index``
into its cell register (471, -268.9 ns, worst -1.423 ns) and the fetcher's
``open_live`` (359, -193.2 ns, worst -1.501 ns, through the realigner's job
end and the fetcher's link request into the link port).

What is still open
==================

The goal of -1.441 ns is not met. On the RTL before the mends the changes
took the placed WNS from -2.575 to -1.501 ns and the TNS from -1,910 to
-928 ns (timing8). Main with the mends places at -3.040 ns (int7), and
there the starts that these changes remove still lead the list: the parser's
``own_id`` (883 endpoints, -412.6 ns), ``clear`` (165, -158.2 ns) and
``ws_beat_word`` (315, -155.2 ns), beside the parser's ``cell_index``
(512, -433.2 ns, worst -2.380 ns) and ``eleven_byte`` (143, -243.0 ns,
worst -3.040 ns). In timing10 ``own_id`` and ``ws_beat_word`` start no
failing path and ``clear`` starts 9, and there are 176 fewer
failing endpoints and 1,361 fewer logic cells than in int7, but the WNS
and TNS are worse. Two new starts carry most of the total. The
extractor's ``recent_bank`` (411 endpoints, -900.3 ns, worst -2.777 ns)
reaches the realigner's jobs through the fetcher, and its worst path loses
1.8 ns in one size-1 nor4 that drives 82 fF. Its flops now load from
``ct_beat_bank``, which holds the value they decoded before, so whether
that change moved them is not known. The parser's ``front_flow``
(410 endpoints, -593.4 ns, worst -3.173 ns) runs through the back end's
ownership compare into the parser's run check. Neither was worked on.

The parser's cell register from ``cell_index`` is in the worst groups of
every run here (worst -1.423 to -2.380 ns), and its last 2 ns are the
buffer tree of a select that loads all 512 bits. The realigner's
``left_count`` and ``recent_word`` drive long nets straight from the flop
(1.2 to 1.3 ns clock to output).

Each commit was placed once, and placement alone moves a group by up to
1.5 ns, so the gain of each change on its own is not known. Nothing here
went through the clock tree, routing or ``signoff run --early``, and the
mutant and coverage checks were not run on these commits.
