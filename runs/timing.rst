=====================================================
Run timing4: the extractor's deep paths cut, placed
=====================================================

Run timing4 takes the RTL of commit 9988a79 through synthesis and detailed
placement with ``make flow-checks``, six threads. Runs timing1 to timing3
are the same flow on earlier commits of the same series, and each was read
before the next set of changes was made. For every placed database we sorted
the failing endpoints by register and start register, and for the worst
path of each group we listed the registers in the fan-in of every gate on
it. That names the RTL terms along a path whose nets synthesis has renamed.
The script that does this reads the placed database through the flow's
``run`` target and is not part of the repository.

.. code-block:: text

   Placed, slow corner, func: WNS -2.439 ns, TNS -2294.341 ns, 122302 instances
   Placed checks in func passed
   Placed checks in shift passed
   Placed checks in capture passed
   Placed checks in mbist passed

Causes and changes
==================

In run int4 most failing paths ran through the realigner's job end.
``job_ends`` loads the job registers and, through ``over``, every register of
the fetcher, and the placer drives it through a chain of nine buffers
(2.6 ns). It waited on the fetcher's ``quiet``, and ``quiet`` took the
stored cell's stop compare (``walk_cell`` against the ready cell), the
wanted words, the snoops and the read request one after another. We now
work out ``quiet`` state by state, with the segment's wanted words alone in
FETCH_LIVE, and ``nothing_behind`` leaves out the snoops, which cannot meet
a usable read point while the fetcher is quiet (the plan's Weaknesses gives
the reasoning). The snoops themselves now take the beat cell compares and
the check for a read into another slot from flops set a cycle ahead, and a
landing fetcher read comes from flops of its own rather than from the read
tag, whose decode loaded 3,400 endpoints.

The ``CT_WAIT`` compare (17 bits, 3.5 ns) ran through ``abort_now`` and
``rel_ready`` into the load enables of the parser's 512-bit cell register.
The register file now gives the value ``CT_WAIT`` holds from the next cycle,
and the parser registers the compare of the next count against it, so
``wait_over`` is the same in every cycle and comes from a flop.

In run timing1 the cell register and the realigner's queue words failed
from the monitor's ``segment_id`` (1,570 endpoints). The parser compared it
with its own segment number in every use, in front of ``lost_now``, ``stop``
and the head cell landing. The monitor now gives its record's next flag and
number, and the parser registers the match against the number it will
have. The realigner's stock count went from eleven adders in a row to a
tree, and the fill data selects decode word numbers of their own, which
took 512 loads off ``recent_bank`` (its clock-to-output was 1.48 ns).

Each change was checked with the twelve bench runs, which gave the same
cycle counts and figures as before. The four that replace a compare or a
term by a register or rest on an invariant were also run once beside the
logic they replace, with a check in every cycle. None saw a difference, and
each saw differences when its term was broken on purpose (the commit
messages give the counts).

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Placed instances
     - Logic cells
   * - int4 (eight threads)
     - 262399f
     - -2.921
     - -2989.5
     - 2,586
     - 124,790
     - 90,831
   * - timing1
     - 80918c0
     - -3.137
     - -3428.4
     - 2,934
     - 126,691
     - 90,997
   * - timing2
     - 087e392
     - -3.174
     - -3418.3
     - 2,643
     - 124,751
     - 90,753
   * - timing3
     - f83f199
     - -2.836
     - -3559.0
     - 2,648
     - 122,545
     - 90,559
   * - timing4
     - 9988a79
     - -2.439
     - -2294.3
     - 2,416
     - 122,302
     - 89,964
   * - timing5, merged with main
     - 15f35cd
     - -2.517
     - -1833.4
     - 2,529
     - 123,148
     - 90,408

Logic cells are sign-off's size figure after ``make flow-synth`` (at most
93,000). Run timing5 places the series merged with main at bde67ed, whose
parser aborts a held frame of another flow while the front end waits on the
back end. Its worst paths are the ``eleven_byte`` family (-2.517 ns) and
the realigner's queue tags from the fill data selects, which now start at
``recent_word`` (-2.457 ns). The worst slack and the total over each group of endpoints, in ns:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - int4 worst
     - timing4 worst
     - int4 total
     - timing4 total
   * - realigner ``held_flow``
     - -2.921
     - -1.052
     - -23.1
     - -7.7
   * - fetcher ``got``
     - -2.878
     - -1.787
     - -22.8
     - -14.1
   * - realigner ``job``
     - -2.545
     - -1.632
     - -175.0
     - -105.6
   * - parser ``cell_words``
     - -2.306
     - -0.935
     - -564.4
     - -159.8
   * - realigner ``word_tag``
     - -2.575
     - -1.628
     - -359.8
     - -357.5
   * - realigner ``word_data``
     - -1.505
     - -1.619
     - -464.6
     - -546.7
   * - realigner ``stock``
     - -2.195
     - -0.239
     - -20.9
     - -0.9
   * - parser ``eleven_byte``
     - -1.910
     - -1.599
     - -108.9
     - -84.5
   * - fetcher ``seen_index``
     - -2.594
     - -2.439
     - -15.1
     - -13.7

What is still open
==================

The goal of -1.441 ns is missed by 1.0 ns. The worst paths of timing4
start at the fetcher's ``state`` (576 endpoints, worst -2.439 ns) and run
through ``snoop_next``, which still compares the newer beat's cell with
``walk_cell`` in the same cycle, into ``quiet``, the job end and ``over``,
and end at the fetcher's segment record and walk registers. The parser's
flow number (967 endpoints, worst -1.619 ns) is compared with the head of
the release queue in ``lost_now`` and reaches the realigner's queue words
through ``stop`` and the frame start. The parser's ``eleven_byte`` family
moves with placement alone: -1.910, -3.137, -2.328, -2.836 and -1.599 ns
over the five runs with no change to its logic, and the window manager's
``match_b_flow`` went from -0.455 ns in int4 to -2.402 ns in timing1 the
same way. A run of one commit therefore says little about a single path.

Run int4 used eight threads and these runs six. The RTL of run int4
(commit a6a6b99) placed with six threads from a plain export gave exactly
the int4 figures (-2.921 ns, TNS -2,989.483 ns, 124,790 instances), so the
thread count does not move this flow's result, and the rise in TNS from
timing1 to timing3 came with the RTL and its new placement. Nothing here went through the clock tree, routing or
``signoff run --early``, and the mutant and coverage checks were not run on
these commits.

Run timing6: clear, quiet and the release compare
=================================================

Run timing6 takes commit 113f3ca through ``make flow-checks`` with eight
threads. Its base is main at 8c19c24, which placed at -2.461 ns in run int5
(TNS -3,231 ns, 2,925 failing endpoints), and we listed int5's failing
endpoints with the same path script before making the changes.

.. code-block:: text

   Placed, slow corner, func: WNS -1.537 ns, TNS -1809.554 ns, 124749 instances
   Placed checks in func passed
   Placed checks in shift passed
   Placed checks in capture passed
   Placed checks in mbist passed

Causes and changes
------------------

In int5 the worst path to 1,977 of the failing endpoints started at the
extractor's copy of ``bist_active``, and those endpoints held -2,586 ns of
the TNS. That flop is a size-1 cell on a long net (1.10 ns clock to output,
1.57 ns at the first gate), and ``clear`` was its OR with ``init_active``,
merged into the first gate of paths all over the extractor. The init unit
now also registers ``init_active || bist_active`` from the next values of
both, and the extractor takes that flop as ``clear``.

``quiet`` tested ``snoop_next``, which waits on the snoop decision and so on
the fetcher's ``state``. Quiet needs no snoop in the current cycle and the
newer beat is snooped only in FETCH_LIVE, so ``quiet`` now takes the beat's
cell compare (``beat_here``) alone. The compare itself is still made in the
same cycle.

The parser compared the release queue head's flow with its own in
``lost_now``, ``pass_now`` and the run's kill. Its flow moves only on a take
or on an abort from PARSE_IDLE, so the extractor gives the head's flow for
the next cycle in both cases and the parser registers the compare as
``rel_mine``. Every use is under ``rel_valid``, where ``rel_mine`` equals
the old compare.

Each change gave main's figures and cycle counts in the twelve bench runs.
Each was also run once beside the logic it replaces, with a check in every
cycle. The checks saw no difference, and saw differences when the new term
was broken on purpose:

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles checked
     - Differences
     - Fault put in
     - Differences with the fault
   * - ``quiet``
     - 1,110,632
     - 0
     - ``beat_here`` without ``in_segment``
     - 1,399
   * - ``clear``
     - 87,347 with ``clear`` asserted
     - 0
     - ``bist_busy`` left out of the flop's input
     - 4
   * - ``rel_mine``
     - 90,836 with ``rel_valid`` asserted
     - 0
     - the take case compares the kept head's flow
     - 6,202

Note that all twelve bench runs passed with each of these faults in place,
so the bench alone does not hold these three terms.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Placed instances
     - Logic cells
   * - int5 (eight threads)
     - 8c19c24
     - -2.461
     - -3231.0
     - 2,925
     - 124,778
     - not measured here
   * - timing6 (eight threads)
     - 113f3ca
     - -1.537
     - -1809.6
     - 2,176
     - 124,749
     - 91,270

The worst slack and the total over each group of endpoints, in ns:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - int5 worst
     - timing6 worst
     - int5 total
     - timing6 total
   * - realigner ``word_data``
     - -2.461
     - -1.522
     - -803.1
     - -517.3
   * - realigner ``word_tag``
     - -2.319
     - -1.333
     - -560.1
     - -325.8
   * - realigner ``left_tag``
     - -1.899
     - -0.775
     - -204.2
     - -15.0
   * - realigner ``left_bytes``
     - -1.905
     - -1.407
     - -80.4
     - -68.5
   * - realigner ``job``
     - -1.385
     - -1.251
     - -84.6
     - -73.9
   * - parser ``cell_words``
     - -1.820
     - -1.537
     - -469.9
     - -312.9
   * - parser ``state_wdata``
     - -1.832
     - -1.449
     - -82.8
     - -48.3
   * - parser ``pre_st``
     - -1.631
     - -1.067
     - -62.2
     - -30.2
   * - fetcher ``got``
     - -1.999
     - -1.237
     - -15.9
     - -9.8
   * - fetcher ``open_cell``
     - -1.972
     - -1.424
     - -17.2
     - -12.6
   * - word store ``ram_addr``
     - -1.889
     - none failing
     - -35.9
     - 0

What is still open
------------------

The goal of -1.441 ns is missed by 0.096 ns. The worst groups of timing6
are the parser's ``cell_words`` from its own ``cell_index`` (499 endpoints,
worst -1.537 ns), the realigner's ``word_data`` and ``word_tag`` from
``word_tag`` (763 endpoints, worst -1.522 ns), and the realigner's ``job``
and ``left_bytes`` from the monitor's ``segment_beats``. The new ``clear``
flop still starts the worst path to 159 endpoints (worst -1.449 ns, through
the parser's ``state_wdata`` and ``pre_st``). The fetcher's ``beat_here``
compare is still made in the same cycle, and ``recent_word`` and the front
end's ``recent_cell`` paths were not worked on.

This is one placement of each commit, and placement alone moves single paths
by up to 1.5 ns between runs, so the gain of each change on its own is not
known. The logic cell figure of 8c19c24 was not measured here. Nothing in
this run went through the clock tree, routing or ``signoff run --early``,
and the mutant and coverage checks were not run on these commits.
