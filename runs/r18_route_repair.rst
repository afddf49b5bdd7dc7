r18: the whole detailed route, repair on the routed layout, and one make signoff
================================================================================

Run r18 is run r17 taken on from its global route: the same committed inputs (the stage keys of synthesis to global
routing were unchanged), with the router's whole schedule at 14 threads under jemalloc. Its first two passes repeated
r17's exactly (35,815 and 4,857 violations), as they should at a fixed thread count. All figures rest on the
typical-only SRAM views and are estimates where a macro path is involved.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0
     - 35,815
     - 27
   * - 1
     - 4,857
     - 46
   * - 2
     - 3,254
     - 31
   * - 3
     - 339
     - 27
   * - 4
     - 123
     - 16
   * - 5
     - 42
     - 12
   * - 6 to 8
     - 35, 21, 21
     - 36, 21, 13
   * - 9
     - 8
     - 21
   * - 10 to 63
     - 8 after each
     - 16 in all

The route took 4 h 32 min and a peak of 42.8 GB. From pass 3 on, all but a few violations lay in one spot, x = 51 to
59 um and y = 136 to 156 um, where pass 3 still had 232 of its 339. That 10 x 24 um box holds 63 clock-gate copies of
the transaction table's entries (record_clk_clone_*), 111 clock buffers and 160 scan flops at 68% density, and the
buffers under the gates carry the tree's double-spaced rule (1,538 nets in the design have it). The gate copies of
different entries land together because each is placed at the centre of its register group, and the groups of the
entries overlap there. Pass 9 cleared that spot.

The last eight violations did not move in 55 passes. Each is an M4 spacing marker between the lowest read-data pin
(rd_out[0], 48 nm above the macro's lower edge) of a table macro in the middle or top row and the macro directly below
it, whose M4 obstruction covers the whole macro and abuts the row above. The router can reach that pin only beside
the obstruction. The abstract's obstruction has no counterpart in the macro's GDS (the fakeram views are empty), so
the layout deck has no shape to check there; the fix is a small gap between macro rows in flow/macros.tcl, which
changes the floorplan and has not been made.

Repair on the routed layout
---------------------------

The new repair stage (flow/route_repair.tcl) extracts the routed wires with the platform's via resistances and
repairs on that. On run r15b's routed database its figures before repair were sign-off's own (setup -41.8 ps at SS,
TNS -2.25 ns on 156 endpoints, hold -1.9 ps at FF). Two ways were tried there:

- With cell-adding repair (route_eco.tcl: clock-leaf splits, repair_design, setup, hold), 57 cells were added and 115
  resized, and 511 nets lost their wires. The router's pass over them then swept the whole die like a first pass: on
  a second run of the stage it had passed a tenth of the die after 8 minutes at 12 threads and was stopped by the
  kernel at 42 GB (another router was running beside it). A full first pass takes 27 minutes and 40 GB.
- With threshold-voltage swaps only, 85 cells changed from setup -41.8 ps to +2.1 ps, and every wire stays as it
  was.

The stage therefore swaps threshold voltages unless ROUTE_REPAIR_ROUTING = 1. On r18 it took setup at SS from -40.7
ps (TNS -2.17 ns) to +2.0 ps with 54 swaps, and gave the drivers of the two nets over the slew limit their SLVT
flavour. Hold it cannot mend: the flow's constraints show -20.3 ps at SS and -9.0 ps at FF on seven endpoints. The
worst is scan_in[15] to a scan input of the event queue through a hold buffer, timed with the shift clocks; four are
synchronizer first stages between clk_core and clk_apb, also in the shift clocks; two are clk_core scan inputs (-4.7
and -3.2 ps). Their data cells are hold buffers and inverters in RVT already, so a slower threshold voltage cannot
add the delay, and they need buffers.

Three runs of make signoff
--------------------------

The first ``make signoff`` on r18 (commit 9c9bb3d) was stopped after 21 minutes: lvs and parasitics failed, and
counting showed 203 nets without wires in the repaired database. OpenROAD crashed on a master swap unless the global
router was in its incremental mode, and ending that mode routed the swapped cells' nets again and took their detailed
wires off. The stage now leaves the mode open and fails when a net of two or more pins has no wires; on the stopped
run's database that check fails with 203 nets.

A second ``make signoff`` then started again from synthesis, because ORFS lists the files already in the results
folder (RESULTS_DEF, RESULTS_GDS, RESULTS_V) among its variables, and the first run's final layout had changed those
lists and so every stage key. It was stopped in placement: synthesis, floorplan and the first placement steps had come
out byte for byte as r18's. scripts/flow_stage.py now leaves those lists out. Because that changes the key of every
stage, the keys of synthesis to detailed routing in r18's folder were written anew by the fixed script, without
running the stages again, over r18's own results. The sign-off below is the third run (commit 4707e35), in which
those stages were kept by their keys and the repair, final and sign-off stages ran.

Sign-off
--------

``make signoff`` (commit 7e01ab9, 14 threads) ran the repair (7 minutes), the final stage (11 minutes) and the
sign-off command with our own checks beside it (38 minutes for the command): SIGNOFF FAIL, 20 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - lock, size, structure, placement, grid, bench, design, equiv, crossings, coverage, macros, power,
       parasitics, corners, gatesim, mutants, sdc, goals
     - pass
     - power 117.0 mW (workload, TT); gatesim 24 of 24; mutants 90.0% and 80.0%
   * - lvs, drc
     - pass but for stale pending rows
     - the shorts and the grid's DRC misses of r15b are gone, V7.M7.EN.1 included; DRC ran on the deck's 139
       sampled windows of 693
   * - slack
     - 41 of 46
     - setup met everywhere (func +2.0 ps at SS); hold func FF -0.9 ps (1 endpoint), shift SS -14.8, TT -8.2 and FF
       -5.2 ps (5, 3 and 3 endpoints)
   * - routing
     - 5 of 7
     - the eight macro-pin spacing markers above
   * - ir
     - 0 of 2
     - 2.79% (VDD) and 2.63% (VSS) at the event queue's register file; r15b gave 1.49% and 1.32% before the
       M5-to-M8 stacks were capped at four rows of cuts, the only grid change since, and the likely cause
   * - electrical
     - 12 of 14
     - scan_in[7] meets logic with no buffer; no slew or capacitance miss
   * - clocks
     - open
     - clock slew 143.8 ps at TT on 47 clk_pkt pins (front.header_rx.beat_valid the worst)
   * - rtl
     - open
     - 103 of 24,543 registers (the walker's constant bits, listed)
   * - record
     - 16 of 18
     - runs/signoff.csv holds r15b's figures; this run was made without --record

Our own checks on the same layout: xprop, scan flush (16 chains), SLVT share (4.72% of 100,536 cells) and
utilization (51.96%) pass, each damaged case fails as it should; clock_measure fails with 18 misses, all at SS and
TT: insertion 400.3 (clk_core), 437.9 (clk_pkt) and 421.2 ps (clk_apb) at SS, skew 83.5 ps in clk_core and 107.6 to
121.2 ps between clk_core and clk_pkt at SS (80.6 and 89.1 to 91.5 ps at TT); FF meets every target.
Hold and delay cells (checks/hold_cells.tcl) pass at 2.41% of the standard-cell area: 5,678 cells and 413.9 um2, of
them clock crossing 58, macro pins 2, scan 757 and other 4,861. Its damaged case, a delay cell before every second scan flop, came to
only 8.97% on this layout and so passed where it must fail; that case is listed as a miss, and its damage has not
been enlarged yet.

Clock-tree trials
-----------------

Insertion has been about 400 ps at SS against 350 in every run. We rebuilt only the tree on r17's placement (our
clock_tree.tcl before the tree, no repair after it; placement parasitics with the M5 wire for clock nets; register
clock pins at SS; 1 thread, about 3 minutes a trial) to see where the delay lies. The latest clk_core sink in the
stock build is reached through the port (44.4 ps, the constraints' BUFx2 driver into 11.2 fF), a delay buffer that the
tree builder inserts to balance the registers against the clock gates (46.6 ps), the register tree's root buffer
(34.6 ps), three trunk buffers (37.3, 76.2 and 70.0 ps) and a BUFx8 leaf driving 31 registers (90.6 ps). The builder
puts the 753 clock-gate copies on a tree of their own (depth 3 to 4) and a buffer below every gate.

.. list-table::
   :header-rows: 1

   * - Trial
     - clk_core arrival at SS (ps)
     - Skew (ps)
   * - Stock build (run r17's settings)
     - 322.4 to 403.3
     - 80.9
   * - The buffer below each gate taken out, gates ICGx1
     - 321.3 to 410.8
     - 89.5
   * - The same with ICGx4 gates
     - 304.1 to 403.3
     - 99.1
   * - The same, and the 53 balancing buffers taken out
     - 335.1 to 411.8
     - 76.7
   * - BUFx16f and BUFx24 allowed, BUFx24 root
     - 331.8 to 425.8
     - 94.0
   * - Clusters of 20 sinks within 30 um
     - 359.3 to 418.3
     - 59.1

No trial came near 350 ps. Stronger gates make the gated registers earlier but leave the latest registers where they
were, and smaller clusters cut the skew (clk_pkt too, to 44.8 ps) at the cost of insertion. None of these was taken
into the flow.

What we would fix first
-----------------------

1. Leave a small gap between macro rows, so that the lowest read-data pins can be reached clear of the macro below
   (the last eight router violations).
2. Take the double-spaced rule off the nets below the clock gates, and keep gate copies of different entries apart,
   so that the spot at x = 51 to 59 um no longer holds the route for five passes.
3. Mend hold on the routed layout with buffers. That needs the cell-adding repair and a router pass, whose cost has
   to come down first (for example by routing only the windows around the changed nets).
4. Bring insertion under 350 ps: the trials point at the balancing between the gate tree and the register tree, not
   at the buffer sizes.
