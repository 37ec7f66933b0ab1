=======================================
Clock tree: stage delays fitted at 1.08 V
=======================================

The project's tree (``flow/before_cts.tcl``) balances its branches with a
model of each buffer stage. In run s18 the tree estimated 2.08 ns of
insertion delay, and ``make clock-check`` then read 3.232 ns at the slow
corner, so the model was far from the 1.08 V library that the check reads.
This run fitted the model again on run int4's placed database (a copy, no
new placement) and built the tree with it. Six threads.

Measurement
===========

We built the tree on ``3_place.odb`` in an OpenROAD session of its own that
read only the 1.08 V libraries, sourced the SDC with propagated clocks and
estimated placement parasitics with the platform's clock wire values, as
``make clock-check`` does. For every driver of a clock net we read the
arrival and slew at its input and at each of its loads, with the Manhattan
distance between the pins. That gave 31,591 driver-to-load stages.

With the old coefficients the tree read like this:

.. code-block:: text

   core_clk tree: 5 levels, 369 clock gates with 1973 copies, 1809 repeaters, 2.06 ns estimated
   core 24098 sinks: latest 3.211 ns, earliest 2.492 ns, skew 0.720 ns

Each stage was 30 to 46 ps slower than the model, and the delay that a
stage adds for its input slew was about half as large again as the model's
slew factor:

.. list-table::
   :header-rows: 1

   * - Cell
     - Stages
     - Old model's mean error (ns)
     - Slew factor, old / fitted
     - Fitted rms error (ns)
   * - ``sg13g2_buf_16`` (trunk and repeaters)
     - 5,452
     - 0.043
     - 0.355 / 0.488
     - 0.010
   * - ``sg13g2_buf_8`` (leaves)
     - 24,235
     - 0.046
     - 0.41 / 0.636
     - 0.005
   * - ``sg13g2_slgcp_1`` (clock gates)
     - 2,358
     - 0.029
     - 0.31 / 0.465
     - 0.001

Since the tree pads its short branches with repeaters up to the delay of
the slowest, an error that differs between wire-heavy and buffer-heavy
branches turns straight into skew. On the latest path of the old tree, 12
padding repeaters stood in a row behind the root.

Fit
===

The delay and slew of each stage were fitted by least squares with the
model's own terms: the number of loads, the total and the own distance,
the square of the own distance, and the input slew. The new coefficients
are in ``flow/before_cts.tcl``. A tree built with them and measured the
same way:

.. code-block:: text

   core_clk tree: 5 levels, 369 clock gates with 1995 copies, 1310 repeaters, 2.86 ns estimated
   core 24098 sinks: latest 2.924 ns, earliest 2.558 ns, skew 0.365 ns

A second fit on this tree's own stages moved no coefficient by more than a
few percent, so the model holds for the trees it builds.

In the flow
===========

The tree step of the trial variant (``USR_TRIAL=1``, hold repair only,
``make flow-cts``) took 165 s, of which 5 s built the tree and 16 s
repaired hold (1,115 hold buffers). ``make clock-check`` on its
``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow insertion / skew (ns)
     - Fast insertion / skew (ns)
   * - core_clk, run s18 (old model, older RTL)
     - 3.232 / 0.612
     - 1.809 / 0.504
   * - core_clk, this run
     - 2.986 / 0.423
     - 1.679 / 0.433
   * - reg_clk, this run
     - 1.339 / 0.163
     - 0.709 / 0.127

.. code-block:: text

   core_clk slow: 24098 sinks, insertion 2.986 ns (u_word_store.g_slice[7].u_slice.g_channel[1].stored[44]$_DFF_P_/CLK),
                  earliest 2.563 ns (u_word_store.g_slice[2].u_slice.u_ram.rdata[51]$_DFF_PN0_/CLK), skew 0.423 ns
   Clock tree check passed at the slow corner
   Clock tree check passed at the fast corner

Both targets are met at both corners, but the slow insertion delay is only
14 ps inside its 3.0 ns. About 0.4 ns of it is the trunk from the clock pin
to the tree's head in the column gap (two stages of 510 um), and the rest
is five levels of fanout 8 over up to 1.9 mm. A repeater spacing of 500 to
800 um costs about the same per millimetre in the fitted model (0.43 ns),
so the spacing of 600 um was kept.

Not checked: the tree with routed parasitics, and the tree of a release
run, whose setup repair after the tree can resize cells beside it.
