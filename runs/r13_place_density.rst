r13: placement at a target density of 0.45
==========================================

Run r12's picture shows the logic packed into the middle of the west half at the platform's target density of 0.60,
with the north-west corner and the strip south of the array nearly empty, and its detailed routing left 45,384
violations after the first pass, mostly on M2. To judge whether spreading the logic is the remedy, the same commit
(22bd9c0, RTL 79ce41f) was placed again with ``make place FLOW_DIR=build/flow_d45 PLACE_DENSITY=0.45`` at 6 threads.

.. list-table::
   :header-rows: 1

   * - Target density
     - clk_core WNS / TNS at SS, ideal clocks (ps)
     - Violating endpoints
     - Worst clk_core path
     - Placed cells
   * - 0.60 (run r12)
     - -21.8 / -60.6
     - 12
     - a transaction entry to the event register
     - 88,623
   * - 0.45
     - -119.0 / -11,733
     - 483
     - forward buffer entry to the column stage of way 0, bank 0
     - 89,772

.. image:: r13_place_d45.png
   :width: 240

The logic now fills the west half and the south strip, and the paths from the check-and-learn logic to the far bank
channels grow long enough to miss the clock by 119 ps. A lower density over the whole core is therefore not the
remedy. The next step is to find the M2 violations of run r12 on its own layout and to lower the density only where
they lie (cell padding or a placement blockage with a density limit there), judged at global route. The clk_pkt figure
of both runs (-117.9 and -209.8 ps) is the lockup latch to scan input path that the flow SDC times with the
functional clocks.
