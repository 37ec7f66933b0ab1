==============================================
Run int3: the CI flow on the mended extractor
==============================================

Run int3 is the rehearsal of the CI job on a clean clone of commit 960597b
with an empty HOME, four threads, through ``.ci/run``. It took 1,515 s and
passed. The sign-off part gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 96 s
   OPEN  mutants      1 of 2 items passed, 843 s
           fail all: 80 % (at least 85), 24 of 30 caught
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_out_words_per_cycle: 0.99 (at least 1)

Coverage was 98.2% of lines and 97.4% of branches, and control logic passed
the mutant check with 18 of 20. The lock item was not applicable in the
clone, which has no lock folder beside it.

The flow part placed the present RTL. The floorplan and scan check passed
every item: the outline is 3835.68 x 2396.52 um (1.601), utilisation at the
floorplan 52.03% of the core less the keep-out, and 22,704 scan flops in
eight chains of 2,838 with one lockup latch. After detailed placement, with
ideal clocks and placement parasitics, the placed report read:

.. code-block:: text

   wns_ns -2.411
   tns_ns -727.552
   instances 116679
   macros 13

The worst paths all start at the parser's ``eleven_byte`` register and end
in it, a family that was also the worst of run s16 and that moves with
placement alone. Run s18, on the RTL before the last mends, went from its
placed figure to -0.66 ns after the tree and its setup repair, and this
RTL has not been taken that far. ``signoff run --early`` on the placed
database passed its sdc, constrained and exceptions checks.
