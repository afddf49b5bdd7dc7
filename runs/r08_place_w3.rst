r08: placement of commit 79ce41f (WAYS = 3), within 5% of the clock
===================================================================

``make place WAYS=3 NUM_CORES=8`` on the RTL with own events, learn requests and the injection mask registered.
Synthesis gave 86,178 cells (30,541 um2 with the macros); the die is 202.6 x 324.2 um and the placed design 52%
utilized (51.96% by checks/utilization.tcl at the floorplan), with 88,455 standard cells and 4.6% SLVT
(checks/vt_share.tcl).

.. image:: r08_place_w3.png
   :width: 240

Setup at SS (0.63 V, 100 C, 5% derate, 3% uncertainty, macros derated 10%), ideal clocks, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - r06
     - r07
     - r08
   * - clk_core WNS (ps)
     - -49.1
     - -147.8
     - -15.4
   * - clk_core TNS (ps)
     - -5,006
     - -51,204
     - -46.6
   * - clk_core violating endpoints
     - 185
     - 1,203
     - 8

The worst clk_core path is the SEC-DED decode of way 2 (read register to response_fatal_word1, -15.4 ps), 1.8% of the
period, inside the aim of about 5% (-43 ps). Worst paths by class (slack in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Path
   * - Core register to register
     - -15.4
     - binding_table.way[2].u_read.read_word -> response_fatal_word1
   * - Half-cycle macro inputs (finding R8)
     - +143.3
     - falling-edge macro_data -> fakeram wd_in
   * - Macro outputs to read registers
     - +408.3
     - fakeram rd_out -> u_read.read_word
   * - clk_pkt input registers to capture and walker start
     - +151.5
     - header_rx.beat_data -> walker.second_position
   * - Header inputs to clk_pkt registers
     - +874.8
     - hdr_valid -> header_rx.tags
   * - Verdict and hdr_ready outputs
     - +1,151.5
     - -> hdr_ready
   * - Lockup latch to a clk_pkt scan input
     - -95.6
     - scan_lockup_2_2 -> header_rx.beat_port SI
   * - scan_in to the first scan flop
     - -8.1
     - scan_in[0] -> transfer.capture_length SI

The last two classes exist only in the flow's own SDC, which leaves scan_en free so that shift paths get hold repair;
in func the sign-off SDC holds scan_en at 0, and in shift the clocks run at 100 MHz. Whether OpenSTA drops the scan
input's setup arc under that case analysis has not been checked yet; the first sign-off run will show it. Hold at FF
before the tree: -8.1 ps on scan_in paths and -6.7 ps on 780 shift-clock endpoints, left to the post-tree repair.

What was not run: no clock tree, routing or sign-off on this placement yet.
