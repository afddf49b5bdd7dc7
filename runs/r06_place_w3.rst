r06: placement of commit 61ac81f (WAYS = 3)
==========================================

``make place WAYS=3 NUM_CORES=8`` on the RTL with the one-link walker, the rate limiter's read decoded a cycle ahead
and the carry-tree expiry compare. Synthesis gave 85,383 cells (30,370 um2 with the macros); the die is
202.5 x 324.0 um and the placed design 52% utilized, with 87,893 standard cells (taps and macros not counted) and 4.8%
SLVT.

.. image:: r06_place_w3.png
   :width: 240

The table array (two columns of three bank sites) sits flush with the north and east core edges, the two event-queue
macros in the south strip, and the logic fills the west and the south-west.

.. list-table::
   :header-rows: 1

   * - Clock (SS, ideal clocks, ps)
     - r04
     - r06
   * - clk_core WNS
     - -233.2
     - -49.1
   * - clk_core TNS
     - -43,959
     - -5,006
   * - clk_core violating endpoints
     - 816
     - 185

Remaining clk_core paths below zero, all in logic that the post-tree repair has not yet seen:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst (ps)
     - Endpoints
   * - inspect.issued_key -> rate_limiter.read_select (5-bit compare fanning out to 72 buckets)
     - -49.1
     - 72
   * - rate_limiter.select_class -> bucket clock-gate enables
     - -35.7
     - 72
   * - verdict.action_dad -> event_merge.event_record
     - -28.2
     - 23
   * - table read register -> response_fatal (SEC-DED)
     - -25.4
     - 4
   * - parser.vlan_tagged -> parser.check
     - -25.5
     - 3

WNS is 5.8% of the 853 ps period, against the aim of about 5% (-43 ps). The first path was taken out of the RTL in the
next commit (ports one-hot to the read select); its placement is run r07. Hold at FF before the tree is met on the
functional clocks; the shift clocks show -6.4 ps on 782 endpoints, which the post-tree hold repair handles.
