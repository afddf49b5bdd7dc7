r11: global route of the r10 tree
=================================

The clock-tree database of run r10 (RTL of commit 79ce41f) was taken on to routing by the ORFS steps that
``make route`` runs, at 8 threads. Its constraints were first written out again from the flow SDC of commit d99be56,
which no longer times the combinational rst_pkt_n to hdr_ready path that dominated the repairs of runs r09 and r10.
The run did not reach detailed routing: it was stopped in the repair after global routing, which had stalled.

Global routing
--------------

The first global route ended with overflow after 30 congestion passes and a round of non-default rule removal:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5             1421161        435709           30.66%             1 /  0 /  2
   M6             1189776        166476           13.99%             3 /  0 / 84
   Total          7969469       2042380           25.63%             4 /  0 / 86
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lay at the west and east edges of the bank channels (x near 121.4 um and 137.4 um), on M6. The table's
read and write data leave the channels westward over the macros, where M6 is the lowest free horizontal layer, and
the platform's 25% reserve on every layer left one track too few there. The hook flow/global_route.tcl now keeps back
10% of M5 to M7. The second global route had no overflow:

.. code-block:: text

   M5             1623775        438176           26.99%             0 /  0 /  0
   M6             1566202        173151           11.06%             0 /  0 /  0
   Total          8929385       1925396           21.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1315025 um

Pin access took 529 s and the global route 293 s.

Repair after global routing
---------------------------

Setup repair left 357 endpoints, the worst at -69.5 ps on a scan input (front.header_rx.tags[5][6] SI), a path that
the flow SDC times with the functional clocks because scan_en is free there. Hold repair started from 3,840 endpoints
(WNS -73.6 ps, TNS -17,619 ps at FF) and brought TNS to -241.3 ps in about 1,950 passes. From then on it added one
buffer a pass with no change in WNS (-29.7 ps at event_queue.macro_read_enable SI, the DLLx1 lockup latch before a
falling-edge flop that commit d99be56 replaces) or TNS, and it was stopped at pass 2,100 with 4,140 buffers added.
The stock repair has no bound below 10,000 passes.

Fix that followed
-----------------

The post-route hook flow/global_route_repair.tcl now runs repair_design and repair_timing itself with at most 2,500
passes, and the stock repair after global routing is skipped. Run r12 takes the fixed hooks from a clean build folder.
No GDS, sign-off figure or layout picture came from this run.
