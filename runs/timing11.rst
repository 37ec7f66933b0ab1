=====================================================
Runs timing11 to timing13: compares moved onto flops
=====================================================

Runs timing11, timing12 and timing13 take three commits of the timing
branch, all on main's RTL of commit 1fe0858, through synthesis and
detailed placement with ``make flow-checks`` on three threads. Run timing10 (commit fa8f747, in
the record of runs timing8 to timing10) is the starting point.

Causes
======

We listed every failing endpoint of the placed database with the start of
its worst path, and read the worst path of each large group gate by gate.
In run timing10 two starts were behind 821 of the 2,254 failing endpoints
and 1,493 ns of the total. In both worst paths a size-1 gate drives a long
wire:

.. code-block:: text

   timing10, front_flow[5] to run_left[9], slack -3.173
      0.005    0.129    0.197    1.025 ^ _174720_/Y (sg13g2_xnor2_1)
      0.112    2.013    1.637    2.662 v _174728_/Y (sg13g2_nand4_1)
   timing10, recent_bank[6] to owner_flow[12], slack -2.777
      0.112    0.297    0.407    0.859 v place83230/X (sg13g2_buf_2)
      0.082    2.158    1.808    2.667 ^ _188692_/Y (sg13g2_nor4_1)

The nand4 closes the compare of the parser's flow with the fetcher's
(``fetch_owner_flow``). It sits beside the two registers and its output
runs 593 um to the back end's ownership checks, which lead on into the
parser's run check. The parser's ``flow`` and ``flow_copy`` had been merged
by synthesis into the one register ``front_flow``, so the copy gave no
second driver. The nor4 reduces ``recent_bank`` for the fetcher's snoop
decision. It is placed near the register, but the nand3 that it drives
stands 457 um away among the parser's loads of the same register, and the
result returns to the fetcher.

The resize step did not buffer either net because neither breaks a limit
that it repairs. The SDC names neither net and no net is dont-touch.
At the slow corner the library allows 2.507 ns of slew and 0.3 pF, both
nets stay under that, and the step may only swap a cell for one of the
same footprint. Setup repair first runs after the clock tree. The placed
figures therefore read such gates as synthesis left them. This is a
matter of the flow, and we changed no setting for it.

The third start was the parser's ``cell_index`` into the cell register
(490 endpoints, -415 ns, worst -1.790 ns), which began with the increment
of ``cell_index`` into the choice of the next cell.

Changes
=======

* ``fe_fetch_same`` registers the compare of the parser's flow with the
  fetcher's. Each moves only when it loads (a take or an abort from
  PARSE_IDLE, a job or a read ahead), so the flag is worked out a cycle
  ahead from the values they load. It feeds the ownership checks and the
  fetcher's ``front_here``.
* ``snoop_bank`` is the fetcher's own copy of the newer beat's bank. It
  loads in every cycle and has a reset, so synthesis keeps it apart from
  ``recent_bank``.
* ``fill_from_newer`` is registered from the next values of the beat word
  numbers, which takes ``recent_word`` (0.88 ns from the flop into 139 fF,
  78 endpoints) off the realigner's fill.
* ``cell_index_next`` and ``cell_index_after_next`` hold ``cell_index`` + 1
  and + 2.

These went into timing11 (commit 836bea6), except the cell index
registers, which were committed as the run started. In timing11 the
cell register was reached from the release queue's head instead
(``release_entry``, 573 endpoints, -704.6 ns, worst -3.045 ns). The head's
flow bit drives 164 fF straight from the flop, and its compare with the
prefetch (``pre_same``) gates the load of all 512 bits at a take:

.. code-block:: text

   timing11, release_entry[0][15] to cell_words[286], slack -3.045
      0.164    1.032    0.982    0.982 ^ release_entry[0][15]$_DFFE_PP_/Q
      0.116    0.737    0.835    1.817 ^ fanout95107/X (sg13g2_buf_1)
      0.149    0.937    0.764    5.770 ^ _263232_/X (sg13g2_and2_1)

* ``pre_head_same`` is ``pre_same`` for the queue head, registered. Without
  a take the head moves only when a release enters the empty queue, and a
  prefetch always loads the head or that release, so the flag is set when
  the prefetch loads and otherwise compares the prefetch with the queue's
  next head. The cell register's load and the take's choice of state read
  it.

Timing12 (commit 2d57e35) has all five changes. Timing13 (commit b671de5)
adds one more, for the worst start of timing12 (see below).

* ``snoop_cell`` is the fetcher's own copy of the newer beat's cell, made
  like ``snoop_bank``. The parser keeps ``recent_cell``.

Checks
======

Each new flag was run beside the logic it replaces through the twelve
bench runs with a check in every cycle. The checks are not in the
repository. Then a fault was put into each, and the checks saw every
fault:

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles checked
     - Differences
     - Fault put in
     - Differences with the fault
   * - ``fe_fetch_same``
     - 1,228,291
     - 0
     - abort load ignored
     - 2
   * - ``snoop_bank``
     - 84,999 with ``beat_valid[0]``
     - 0
     - bank rotated by one
     - every checked cycle
   * - ``fill_from_newer``
     - 87,871 with a beat valid
     - 0
     - ``clear`` ignored and the older beat's valid taken a cycle late
     - 12
   * - ``pre_head_same``
     - 92,638 with ``rel_valid``
     - 0
     - not set when the prefetch loads
     - 16,698
   * - ``snoop_cell``
     - 84,999 with ``beat_valid[0]``
     - 0
     - lowest bit inverted
     - every checked cycle

The first three faults went in together, and the bench failed in nine of
its twelve runs, most of them early. With the fault in ``pre_head_same``
the bench failed in test=latency alone (a frame 16 cycles after its
segment), and with the fault in ``snoop_cell`` in four runs. Two more faults in that flag (left set for a cycle after a
take, and the head compare left out) showed in no bench run, for reasons
given in the plan's list of weaknesses. The cell index registers were only
seen to leave the bench logs unchanged. The twelve bench logs of every
commit equal those of commit fa8f747, cycle counts and figures included,
so sign-off's goals give the same figures: 0.994 beats per cycle out and
76 cycles of latency.

Results
=======

.. code-block:: text

   timing11  Placed, slow corner, func: WNS -3.045 ns, TNS -1604.472 ns, 121536 instances
   timing12  Placed, slow corner, func: WNS -1.443 ns, TNS -1082.246 ns, 120861 instances
   timing13  Placed, slow corner, func: WNS -1.346 ns, TNS -484.923 ns, 121019 instances

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Placed instances
     - Logic cells
   * - timing10
     - fa8f747
     - -3.173
     - -2,159.4
     - 2,254
     - 121,421
     - 90,567
   * - timing11
     - 836bea6
     - -3.045
     - -1,604.5
     - 2,314
     - 121,536
     - 90,776
   * - timing12
     - 2d57e35
     - -1.443
     - -1,082.2
     - 1,830
     - 120,861
     - 90,702
   * - timing13
     - b671de5
     - -1.346
     - -484.9
     - 1,328
     - 121,019
     - 91,597

Logic cells are sign-off's size figure after synthesis (at most 93,000).
In timing11 ``recent_bank`` and ``recent_word`` start no failing path, and
the parser's flow starts 120 (-72.4 ns, worst -1.151 ns).

In timing12 the release queue's head starts no failing path, and the
total is half that of timing10. The worst start is now the extractor's
``recent_cell`` (427 endpoints, -424.3 ns, worst -1.443 ns). Its flop
drives 205 fF straight from Q (1.19 ns) into the parser and the fetcher's
compare of the newer beat's cell with its walk cell. In timing11 it
started 335 endpoints (-168.5 ns, worst -0.890 ns) with the same logic.
Next come the realigner's ``job_number`` (911 endpoints, -400.4 ns, worst
-1.409 ns), whose flop drives 213 fF from Q into the job compares, and
the parser's ``eleven_byte`` (136 endpoints, -118.8 ns, worst -1.319 ns),
a long path of small gates with no single slow stage.

In timing13 neither ``recent_cell`` nor ``job_number`` starts a failing
path, although only the first was worked on. The worst group runs from
the parser's cell register into ``eleven_byte`` (63 endpoints, worst
-1.346 ns). The largest totals start at the parser's flow (578 endpoints,
-196.2 ns, worst -1.298 ns, into the realigner's jobs), the cell register
(124, -104.7 ns) and the parser's ``seg_known`` (373, -89.9 ns, worst
-0.827 ns). The die is 3917.76 x 2449.44 um.

What is still open
==================

The placed WNS of timing13 (-1.346 ns) is within the -1.441 ns of the RTL
before the repairs, and its TNS is a third of that of main at commit
1fe0858 (-1,526.2 ns, run int7). The specification's -0.43 ns is still
missed. Each commit was placed once, and a group moved by 0.55 ns between
timing11 and timing12 with no change to its logic (``recent_cell``), so
the gain of each change on its own is not known.

The weak gates on long wires are left to the flow at this stage, as
described above. The job compares of the realigner still start at flops
that drive over 200 fF straight from Q (``job_number`` in timing12), and
they may come back in another placement. Nothing here went through the
clock tree, routing or ``signoff run --early``, and the mutant and
coverage checks were not run on these commits. The size grew by 895 logic
cells from timing12 to timing13 for nine flops, which is how synthesis
mapped the netlist this time.
