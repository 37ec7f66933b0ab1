=====================================
Global-route adjustments for Metal2
=====================================

Run route-pdn routed globally without overflow, but its detailed route left
39,224 violations after the second pass, 90% of them on Metal2, most of them
signal against signal in the streets. Global routing gave Metal2 42% of its
capacity there, at adjustments of 0.30, 0.20, 0.05 and 0.05 on Metal2 to
Metal5, and the detailed router then has little room left on Metal2 for pin
access beside the wires that it was handed.

We routed run route-pdn's tree database (``4_cts.odb``, RTL of run int4,
trial settings) again globally with two sets of adjustments that leave more
of Metal2 free, four threads each, with the flow of commit 513a131 otherwise
unchanged. Neither lost a trunk rule (no ``GRT-0273``).

.. list-table::
   :header-rows: 1

   * - Adjustments, Metal2 / Metal3 / Metal4 / Metal5
     - Metal2 demand
     - Usage, Metal2 / Metal3 / Metal4 / Metal5 (%)
     - Wire length (um)
     - Extra iterations to no overflow
     - Time
   * - 0.30 / 0.20 / 0.05 / 0.05 (route-pdn)
     - 497,826
     - 42.0 / 50.0 / 11.3 / 20.6
     - 16,082,042
     - 5
     - 6:21
   * - 0.55 / 0.40 / 0.10 / 0.10
     - 367,170
     - 50.9 / 55.7 / 21.2 / 31.3
     - 16,305,746
     - 7
     - 8:25
   * - 0.65 / 0.50 / 0.15 / 0.15 (grt65)
     - 319,205
     - 54.1 / 60.3 / 27.4 / 40.0
     - 16,650,655
     - 20
     - 12:10

The flow now takes the last set. It moves a third of the Metal2 wiring up to
Metal4 and Metal5 for 3.5% more wire, and every layer is still below 61%.
Neither database was taken into detailed routing, so the effect on the
router's violations is judged on the next full run.
