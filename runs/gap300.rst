=====================================
A wider column gap for global routing
=====================================

Run gap300 repeated run full1 with the gap between the payload columns
widened from 100 to 300 um and a placement blockage over the gap between the
two middle rows (commit 4bbf65c), on the RTL of commit b6db517 (the window
side reworked) with ABC's area script and OpenROAD's own clock tree. It
stopped first at the tree step's new check, because its SDC had lost the
crossing lists (see run full1's record); its ``3_place.sdc`` was written
again from the constraints, and the tree and global routing were rerun from
there with hold-only repair and no repair at global routing. Pin access is
not shown.

.. list-table::
   :header-rows: 1

   * - Report
     - full1 tiles
     - full1 overflow
     - gap300 tiles
     - gap300 overflow
   * - congestion-5
     - 11,957
     - 95,345
     - 13,368
     - 84,067
   * - congestion-10
     - 10,891
     - 88,242
     - 1,306
     - 2,742
   * - congestion-15
     - 10,648
     - 94,997
     - 686
     - 1,837
   * - congestion-20
     - 10,617
     - 100,807
     - 558
     - 1,666
   * - congestion-25
     - stopped at 21
     - 
     - 656
     - 681

The overflow fell a hundredfold, but did not reach zero. After iteration 30
the router took the trunk rule off single clock nets in congested tiles and
began new rounds of iterations; after three such rounds it was stopped. What
remains lies in the upper half of the column gap, north of the blocked
channel (x 1,300 to 1,400 um, y 1,300 to 2,100 um), next to the realigner in
the upper street, and between the array's east column and the extractor's
state memory (x 2,200 to 2,600 um, y 1,200 to 1,400 um).

The tree step's hold repair found 1,170 endpoints and inserted 972 hold
buffers, the first hold repair that took effect in any run. Setup after the
tree, with propagated clocks: WNS -10.56 ns, TNS -16,434 ns (ABC's area
script, before the extractor's last two changes).

Not run: detailed routing.
