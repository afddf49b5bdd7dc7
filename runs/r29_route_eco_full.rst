r29: run r26's route through the cell-adding repair and a new detailed route
===========================================================================

Run r29 is ``make signoff NUM_CORES=12`` at commit 67e97d4, which set ``ROUTE_REPAIR_ROUTING = 1``. It took a copy
of run r26's flow folder, so synthesis to detailed routing were kept (their inputs are the same) and the repair
after routing, the final stage and the sign-off ran again. The checkout sat in another folder, bound at run r26's
path in a mount namespace of its own, because the stage keys hold the checkout's path.

The repair is the one tried in run r28 on run r25's route, with the flow's list of cells not to use now set in its
session.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Repair on the extracted route
     - 6 slew buffers, 111 cells resized (14 larger, 97 to a faster threshold voltage), 2 hold buffers; setup in the
       flow's view at SS from -44.4 to +2.7 ps
   * - New detailed route
     - 321 nets changed, wires of 103,933 nets removed; 30,170 violations after pass 0, then 0 after six more passes;
       27 min at 12 threads, 23.8 GB
   * - Flow's view after routing again
     - setup -24.2 ps (TNS -131.7 ps) at SS, hold +8.2 ps at FF
   * - Sign-off
     - stopped after 27 minutes, when the machine ran short of memory beside run r30's sign-off: lvs had failed
       (13 wires, vias or pins of the database missing from the GDS, on M2), and lock, size, structure,
       placement, design, bench, crossings, coverage, equiv, grid, power and macros had passed

The new route lost 27 ps of setup against the repair that preceded it, since the critical nets got other wires,
and the repair saw only the old ones. Run r26's threshold-voltage repair, on the first route, reached +2.3 ps in the
same view (+2.3 ps at sign-off). The GDS of this run also missed 13 wires and vias of the database on M2, which the
first route's GDS did not; we have not found the cause. The other sign-off checks (timing, DRC, routing) did not run.

The flow therefore goes back to ``ROUTE_REPAIR_ROUTING = 0``. A repair that adds cells would need a second
threshold-voltage repair on the new route, or a detailed route of the changed nets alone; neither has been tried.
