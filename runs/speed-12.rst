==========================================
The reworked units and ABC's speed script
==========================================

Both runs placed the RTL of commit 25c8852, in which the window side, the
word store and the extractor had been reworked for timing and every bench
run passed, with the flow of commit 85f404a on six threads. They differ only
in ABC's script at synthesis. Placed timing was read after the resize step
and detailed placement (``3_place.odb``), slow corner, func, placement
parasitics, ideal clocks, 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - base-12d (area script)
     - speed (speed script)
   * - Logic cells, buffers and ties aside
     - 99,378
     - 82,176
   * - Flops
     - 21,721
     - 21,721
   * - Cell area at the floorplan (um2)
     - 2,314,474
     - 2,320,004
   * - Die (um)
     - 3789.60 x 2370.06
     - 3792.48 x 2370.06
   * - Placed instances
     - 138,230
     - 115,489
   * - WNS, TNS (ns)
     - -11.240, -9,019
     - -4.146, -4,419

The speed script gives fewer, larger cells for the same area, and much
faster extractor decision paths (parser to fetch stage -4.28 ns against
-11.52 ns). The worst path of
base-12d ran from the parser's state through about 80 gates, several of them
weak gates on long wires, into the fetch stage (-11.24 ns). The flow now uses
the speed script (``ABC_AREA = 0``), which also brings the size under the
specification's ceiling of 93,000 logic cells. The speed run's placement
report at global placement, before the resize step, read -4.776 ns; base-12d's
numbers above replace the -11.265 ns of run base-12c, which was also read
before the resize step.

Failing endpoints of base-12d by start and end unit:

.. code-block:: text

   -11.52     86  u_extractor.u_parse -> u_extractor.u_fetch
   -11.07    143  u_extractor.u_parse -> u_extractor
    -9.95    365  u_extractor.u_parse -> u_extractor.u_parse
    -8.27    297  u_extractor.u_parse -> u_extractor.u_realign
    -5.30    174  u_extractor.u_monitor -> u_extractor.u_realign
    -4.79    468  u_extractor.u_fetch -> u_extractor.u_realign
    -4.02     69  u_window -> u_window
    -2.53    306  u_buffer -> u_buffer
    -1.07    292  u_regfile -> u_extractor.u_parse

The speed run's failing endpoints (3,162) are all inside the extractor but
for a few under 1 ns:

.. code-block:: text

   -4.36    120  u_extractor.u_parse -> u_extractor
   -4.28     86  u_extractor.u_parse -> u_extractor.u_fetch
   -4.09    501  u_extractor.u_parse -> u_extractor.u_realign
   -3.13    769  u_extractor -> u_extractor.u_realign
   -2.59    392  u_extractor.u_realign -> u_extractor
   -2.36    648  u_extractor.u_realign -> u_extractor.u_parse
   -1.54     32  u_buffer -> u_extractor.u_realign
   -0.80    126  u_ingress -> u_window

Not run: the clock tree and routing of either database.
