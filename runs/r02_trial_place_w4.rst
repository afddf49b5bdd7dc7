r02: first placement of the full design (WAYS = 4)
==================================================

The RTL as it stood before the inspect unit was clock-gated went through synthesis, floorplan and placement at
WAYS = 4 with 8 threads: ``make place NUM_CORES=8``. It took 51 minutes, 27.5 of them in timing- and
routability-driven global placement, which never reached its overflow target (0.8% of tiles). The floorplan came out
at a 226.8 x 362.9 um die with 51.9% utilization, 24,803 scan flops in 16 chains and 6 lockup latches.

.. image:: r02_place_w4.png
   :width: 300

Setup at SS on ideal clocks, re-timed with the flow SDC that no longer times scan_en as a functional input:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Endpoints
   * - clk_core
     - -242.3
     - -15,285
     - 408
   * - clk_pkt
     - -131.6
     - -340
     - 3
   * - clk_apb
     - met
     -
     -

Worst paths by class (slack in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Path
   * - Option walker, two links per cycle
     - -242.3
     - front.walker.second_position -> second_position
   * - Transaction search (before clock gating)
     - -154.7
     - inspect.stage -> txn_table.match_exchange
   * - Table initialization fanout
     - -87.5
     - binding_table.u_init.active -> column_data (2,208 loads)
   * - Parser
     - -38.3
     - transfer.capture_fields -> parser.long_dhcp
   * - SEC-DED decode
     - -34.7
     - u_read.read_word -> u_read.response_data
   * - Forward buffer to encode and column stage
     - -30.9
     - check_learn.forward.entry_data -> column_data
   * - Table macro inputs, half cycle (review finding R8)
     - +92
     - column stage -> falling-edge macro registers -> macro pins
   * - Table macro outputs
     - +416
     - macro -> read register
   * - clk_pkt to capture
     - +361
     -
   * - scan_in to first scan flop
     - -215
     - repaired after the clock tree

The half-cycle macro input paths of finding R8 have 92 ps to spare before the tree. The walker, the initialization
fanout, the decoder, the encoder path and the parser were restructured next; the transaction search had already been
rebuilt with the clock-gated storage. Hold at FF before the tree was within -8 ps (inputs and scan_in).
