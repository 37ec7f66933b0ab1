=========================================================
Run int2: placement of the reworked extractor and buffers
=========================================================

Run int2 placed the RTL of commit a106311 with the flow of commit a42cfb1
on four threads, through the CI flow's stages (synthesis to detailed
placement and the placed checks in every mode). The RTL differs from run
s16's in four places, each taken from the placed paths of runs s14 to s16:

- The parser takes its decisions on landed read data a cycle after it
  lands, compares the LEN field with the room left instead of adding it to
  the write point first, and keeps its limits less six in registers.
- The fetcher works out its choices from both the monitor's record and its
  own copy and picks one last. Held cut-through beats of one word are
  handed over a cycle apart.
- The realigner's send decision is worked out with and without a frame
  going, and the late start permission picks one. Three ripple adders on
  that path were written out without carry chains, and the leftover tags
  carry their cells.
- The buffer manager gives each requester a return slot of its own, so that
  ``free_ready`` comes from a flop, and its port decision reads only flops.
  The ingress's first delay stage loads only with a beat, so that synthesis
  no longer merges it with the window manager's copies at the far end of
  the wire.

Every bench run passed on it, with the output rate up from 0.978 to 0.985
beats per cycle and latency still 14 cycles, and test=cut_through_split,
a listed miss until then, passed too.

Results
=======

.. code-block:: text

   Outline: cells 2337965 um2, macros 1732694 um2, die 3800.64 x 2373.84 um
   Placed, slow corner, func: WNS -1.441 ns, TNS -883.801 ns, 113824 instances
   Placed checks in func passed
   Placed checks in shift passed
   Placed checks in capture passed
   Placed checks in mbist passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s16 (RTL of commit 095df4d)
     - Run int2
   * - Placed WNS (ns)
     - -4.48
     - -1.44
   * - Placed TNS (ns)
     - -3,990
     - -885
   * - Logic cells besides buffers and ties, flops (synthesis)
     - 58,019, 21,829
     - 61,297, 22,108
   * - Die (um)
     - 3779.52 x 2362.50
     - 3800.64 x 2373.84

The worst families by start register are now spread over several units:

.. list-table::
   :header-rows: 1

   * - Start
     - Worst slack (ns)
     - Ends in
   * - ``u_window.update_filled``
     - -1.44
     - the window manager's release queue
   * - ``u_extractor.u_parse.front_flow``
     - -1.27
     - ``u_realign.left_tag`` and ``word_tag`` (303 endpoints)
   * - ``u_extractor_init.bist_active``
     - -1.18
     - the extractor's read tags and the word store's requests
   * - ``u_extractor.u_realign.job_number``
     - -1.04
     - ``u_realign.left_bytes`` and ``left_tag``
   * - ``u_extractor.read_tag_owner``
     - -0.98
     - the realigner's output registers and the parser's state
   * - ``u_extractor.release_entry``
     - -0.97
     - ``u_parse.state_wdata``

The placed report times with ``test_mode`` left free, so it also shows a
capture path from the lockup latch into ``u_buffer.queue`` at -0.92 ns,
which ``func`` sign-off does not time.

Unit timing (synthesis and OpenROAD without wires) had put the extractor's
worst path at +1.0 ns and the buffer manager's at +3.6 ns; placement reads
about 2.4 ns worse than that for the extractor.

The mutant check on this RTL caught 24 of the 30 mutants over all modules,
below its bar of 85% (25 with the cases added after it, an open item). Read in the RTL, two of the survivors (``other_seen``
never reset, and a bit of ``pre_st`` stuck at 0 on a clear) change no
output, because the flags that gate those registers (``held_seen`` and
``pre_state_have``) are cleared at the same time.
