r28: the cell-adding repair after routing, tried again on run r25
===================================================================

Run r25's trial of the cell-adding repair (flow/route_eco.tcl, ``ROUTE_REPAIR_ROUTING=1``) crashed in its router
pass with 4,247 connectivity breaks, many on nets that the repair had not touched. Its log shows why: once the
incremental global route had written guides, the router read 1,198,828 guides, ran track assignment over the whole
die on top of the old wires and routed every net again::

    [INFO DRT-0157] Number of guides:     1198828
    [INFO DRT-0184] Done with 526627 vertical wires in 8 frboxes and 403305 horizontal wires in 12 frboxes.
    Error: checkConnectivity break, net hdr_data[929]

The repair now removes every wire after the incremental global route and routes the whole design again from its
guides. We tried it on a copy of run r25's routed database (build/flow_eco2) at 4 threads, beside the first
stages of run r26.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Repair
     - 18 slew buffers, 2 resized cells, setup repair, 5 hold buffers: 24 new cells, 314 nets changed
   * - Wires removed
     - 103,920 nets
   * - Detailed route
     - 30,596 violations after pass 0, then 3,396, 1,969, 44, 6 and 0; 69 min 33 s at 4 threads (4 h 32 min of
       CPU), peak 23.0 GB; no antenna violation
   * - Clock insertion at SS
     - 356.0 ps (clk_core, falling edge), against 356.3 ps before; the tree's routes came out the same
   * - Setup in the flow's view at SS
     - -89.9 ps (TNS -6,757.9 ps), against -32.2 ps before the repair

The route is clean, but setup got worse. The worst path runs through ``wire31321``, an HB1xp67 delay cell that
repair_design had taken as a wire buffer (180 ps into 20.6 fF at 389 ps of slew). The repair's session loads the
routed database without the flow's list of cells not to use, which bars the ``*xp*`` cells everywhere else. The
repair now sets that list before it starts. The corrected repair has not been run yet.

Not checked: the sign-off command was not run on this trial's database, and hold was read only in the flow's view
(3.8 ps at the slow corner, 5.4 ps at the fast one).
