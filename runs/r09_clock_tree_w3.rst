r09: first clock trees and global route (WAYS = 3, placement of r03)
====================================================================

The clock-tree, post-tree repair and global-route hooks were tried on the placement of run r03 (the RTL before the
walker and flush fixes), by the ORFS steps that ``make cts`` and ``make route`` run. Run A used 8 threads and an
earlier version of the hooks; run B used 4 threads and the hooks as committed here. Neither reached detailed routing:
both were stopped inside the repair after global routing, so no 5_1_grt.odb exists.

What the hooks do: the trunk wire model is M5's; the 210 clock gates are swapped to LVT and each gate's registers are
split by location into groups of at most 30, with a copy of the gate per group (535 copies), so that no gated branch
needs a deep tree of its own; the 16 macro clock pins are taken off their nets before the tree and hung after it, each
through a BUFx12 beside the nearest register-leaf buffer; the clk_pkt and clk_apb roots are delayed by BUFx2 chains to
meet clk_core's mean arrival; the flow SDC is read again with clock_tree_built set; setup and then hold are repaired
at SS and FF with a 10 ps hold margin, and the trunks are routed on M5 to M7.

.. list-table::
   :header-rows: 1

   * - Run B, placement parasitics
     - SS
     - FF
   * - clk_core arrival (ps), skew
     - 311 to 403, 92
     - 178 to 253, 75
   * - clk_pkt arrival (ps), skew
     - 361 to 408, 47
     - 203 to 239, 36
   * - clk_apb arrival (ps)
     - 406 to 419
     - 224 to 234
   * - clk_core to clk_pkt sinks (ps)
     - 97
     - 75

Run A, without the gate copies, had clk_core at 319 to 436 ps with 117 ps of skew at SS. After repair in run B, setup
at SS was clk_core -127.8 ps (150 endpoints) on the older RTL, and hold at FF -39.6 ps on 573 clk_core endpoints and
-23.8 ps on 862 shift-clock input paths, where the repair stopped (RSZ-0064). Hold cells: 13,723 cells and 1,000 um2,
5.88% of the standard-cell area (checks/hold_cells.tcl): scan 11,144 cells (812 um2), other 2,420 (176 um2), clock
crossing 157 (11 um2), macro pins 2 (0.15 um2). Global route: no overflow on M2 to M7 in either run (16 extra
congestion iterations in run B, hot spots at the west edges of the two macro columns), 22% usage with M3 at 41%,
1.18 m of wire. Times in run B: clock tree stage 33 minutes (the tree itself 28 s, the repair hook 28 minutes), pin
access 12 minutes, global route 6 minutes, repair after global route over 40 minutes and unfinished.

Open, in the order we would take them:

1. Insertion is about 403 ps at SS against 350: the port's outside driver takes about 45 ps into the root wire and the
   tree has 6 to 8 LVT stages of 35 to 55 ps. A buffer at the port before the tree made the tree builder produce about
   1 ns; next are a buffer at the port after the tree, SLVT clock cells, or our own trunk.
2. clk_core skew is 92 ps at SS against 80.
3. The flow SDC times rst_pkt_n to hdr_ready, a combinational port-to-port path, with the shift input delay under the
   functional bound, which gives about -2,100 ps; that one path is the worst slack of every repair and costs its run
   time.
4. Scan hold cells come from tree skew on scan hops; re-stitching the chains by clock leaf after the tree would remove
   them by design.
5. The lockup latch before a falling-edge flop (scan_lockup_10_5, a DLLx1 before an SDFL in clk_apb) misses hold by
   8 ps at FF: the stitch script picks the latch by the launching flop's edge only.
6. The clk_apb root delay overshot by about 35 ps; the chain count now rounds down, not yet rerun.
