Top floorplan and placement
===========================

The top was synthesized (35,277 cells, 7,844 registers) with the slice views
of the slice trial run, floorplanned, gridded and placed with the flow of
commit 7fb9b99, with ideal clocks and the slice clock pins offset by the
slice's insertion delay of 154.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 452.736 x 282.960 um (1.600:1)
   * - slice pitch, channels
     - 84.240 x 110.160 um; 10.044 um between columns, 9.450 um between rows
   * - setup WNS, TNS at SS
     - +11.3 ps, 0
   * - hold before the tree
     - -97 ps (not repaired at this stage)
   * - floorplan check
     - 63 passed, 0 failed
   * - early sign-off
     - lock, placement, exceptions, constrained and sdc pass

The worst path runs from the fourth-power port of ``u_slice_1`` into the
carrier phase's pair sum. The next, ``u_tap_update.pair_sum`` to the
``STEP`` product, moved between -34 and +20 ps over earlier placements of
the same netlist, because it holds four sums and the multiply in one cycle.

An inclusive region for the tap-update logic in the north band was tried
first and gave -546 ps, because the placer spread the logic along the band.
Soft blockages on the channels and the south band keep it together instead.
The grid's drop estimate is 1.93% on VDD against the top's 2.0%, with the
slice power assumed at 20 mW; the clock cluster in the middle of the array
is the hot spot. Not run at this stage: the clock tree, routing, DRC and any
sign-off check beyond the early run.
