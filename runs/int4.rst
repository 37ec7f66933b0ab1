=====================================================
Run int4: the output-pace and latency mends, placed
=====================================================

Run int4 takes the RTL with the mends of the output pace (realigner end and
start rules, deferral of full cells in the ingress, returns ahead of queued
link writes) and of the latency over back-to-back granted segments (parser
cell register fed from the bus, early check of a split MAC header, grant
right behind a granted segment, merged LIVE and START states) through
synthesis and detailed placement with ``make flow-checks``, eight threads,
on the merge commit 262399f. The bench and the case files of commit 02a7443
do not change the RTL.

Synthesis gives 90,831 logic cells besides buffers and ties and 24,208
registers, and sign-off's size check passes (at most 93,000). The RTL of
commit 0587b37 gave 86,103 and 22,704 in the same flow. Most of the growth
is the parser's record of bus beats and the word store's assembly word for
word 7, both loaded on gated clocks. Before those records were gated, the
merged RTL gave 93,103 and failed the size check.

.. code-block:: text

   Placed, slow corner, func: WNS -2.921 ns, TNS -2989.483 ns, 124790 instances
   Placed checks in func passed
   Placed checks in shift passed
   Placed checks in capture passed
   Placed checks in mbist passed

The RTL of commit 0587b37, placed the same way, repeats run int3 exactly
(-2.411 ns, TNS -728 ns, 116,679 instances). Sorting the 2,586 failing
endpoints of int4 by register shows where the mends cost time:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - int3 worst (ns)
     - int4 worst (ns)
     - int3 total (ns)
     - int4 total (ns)
   * - realigner ``held_flow``
     - -0.187
     - -2.921
     - -1.3
     - -23.1
   * - fetcher ``got``, ``open_cell``, ``index`` and ``state``
     - -0.941
     - -2.878
     - -19.3
     - -71.9
   * - parser ``cell_words``
     - -0.019
     - -2.306
     - 0.0 (1 endpoint)
     - -564.4 (470 endpoints)
   * - realigner ``word_data`` and ``word_tag``
     - -0.755
     - -2.575
     - -253.8
     - -824.3
   * - parser ``eleven_byte``
     - -2.411
     - -1.910
     - -118.3
     - -108.9

The start points with the largest totals are the fetcher's ``open_cell``
(445 endpoints, -931 ns), the monitor's ``segment_id`` (847 endpoints,
-771 ns), the ``CT_WAIT`` register (524 endpoints, -577 ns) and the
extractor's ``recent_bank`` (269 endpoints, -278 ns). A trial on the same
merge without the early state read of a release that enters the empty
queue (commit d67f99f) placed at -2.808 ns (TNS -2,356 ns), so that change
alone does not explain the loss. No timing change was made in this round,
and the run was not taken through the clock tree.

``signoff run --only lock,design,bench,goals,coverage,mutants`` at commit
197f635, four threads:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 94 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 94 s
   OPEN  mutants      1 of 2 items passed, 981 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  goals        2 of 3 items passed, 0 s

Coverage was 98.2% of lines and 97.5% of branches, latency 14 cycles,
out_words 0.994, and control logic passed the mutant check with 18 of 20.
The machine ran a placement beside it (load average near 8), and the same
runs took under 40 s without the last case. The draw moved with the new
RTL. At commit 73747aa the channel bit of a queued segment end was caught by
test=reorder, and ``!fetch_owner_spec`` inverted in the extractor's
``held_by_back`` survived in its place (24 of 30). The case of commit
0125a3e, a read ahead of a granted segment that starts on a frame behind a
stored job of its flow, catches it: the mutant sends the 17-byte frame a
second time.

The CI job on a clean clone of commit 73747aa, with an empty HOME and four
threads, passed in 1,673 s while the sign-off run above shared the machine.
Its flow part gave the same placed figures. The floorplan and scan check
passed every item: the outline is 3894.72 x 2434.32 um (1.600), utilisation
at the floorplan 52.01% of the core less the keep-out, and 24,208 scan flops
in eight chains of 3,026 with one lockup latch. ``signoff run --early`` on
the placed database passed its sdc, constrained and exceptions checks. Its
bench noted 49 s of runs in all, over the 40 s that sign-off asks for,
with the flow running beside it.

What was not checked: the tree, global routing and repair on this RTL, and
``signoff run --early`` on this placed database outside the CI job.
