r10: clock trees on the r08 placement
=====================================

The clock-tree stage with the hooks of run r09 ran on the placement of run r08 (commit 79ce41f) by the ORFS step that
``make cts`` runs (``do-cts`` with FLOW_CONSTRAINTS set, 8 threads, 16.4 minutes). ``make cts`` itself would have
started again from synthesis: scripts/flow_stage.py counts every variable that the ORFS variable list does not place
in a stage into every stage's key, so the clock-tree settings added after r08 changed the synthesis key. That is a
fault of our stage script, still open.

The hook copied the 210 clock gates into 543 (at most 30 registers each), hung the 16 table macro clock pins on the
register tree, and put 11 delay buffers at the clk_pkt root and 14 at the clk_apb root.

.. list-table::
   :header-rows: 1

   * - Clock (placement parasitics)
     - Sinks
     - Arrival at SS (ps)
     - Skew at SS (ps)
     - Arrival at FF (ps)
     - Skew at FF (ps)
   * - clk_core
     - 22,908
     - 327.8 to 417.4
     - 89.5
     - 190.3 to 255.8
     - 65.5
   * - clk_pkt
     - 1,119
     - 372.0 to 434.9
     - 62.9
     - 209.4 to 261.2
     - 51.8
   * - clk_apb
     - 264
     - 397.4 to 410.6
     - 13.2
     - 219.7 to 233.6
     - 13.9

Insertion is over the 350 ps target on every clock and clk_core skew over 80 ps. Hold repair added 14,123 cells
(1,029.6 um2, 5.87% of the 17,535.5 um2 of standard cells) and stopped with RSZ-0064 (not all hold checks within
margin). Timing after the stage, flow SDC with propagated clocks, re-timed by a copy of scripts/report_timing.tcl:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
   * - clk_core
     - -58.9 / -4,175 (302 endpoints)
     - -83.3 / -38,600 (2,246 endpoints)
   * - clk_pkt
     - -74.7 / -206 (3 endpoints)
     - -49.9 / -19,450 (955 endpoints)
   * - clk_apb
     - met
     - met

The worst setup path is the SEC-DED decode of way 1 (read register to response_fatal, -58.9 ps); the clk_pkt setup
misses are the lockup latch to scan input paths of r08. The worst hold paths are scan hops (a transaction entry to the
verdict register's scan input, -83.3 ps) and the header inputs at FF with a minimum input delay of 0 (hdr_meta to the
clk_pkt input registers, -49.9 ps). The repair spent most of its time on the flow SDC's rst_pkt_n to hdr_ready
port-to-port path (-2,113 ps), which run r09 already listed. Nothing was routed from this tree yet.
