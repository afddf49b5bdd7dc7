r15: spread placement, a shortened route and the first whole sign-off run
=========================================================================

Run r14's detailed route converged too slowly to finish in a working session (5,228 violations after three passes of
about 40 minutes). We looked first at where the cells sit, then spread the placement, routed the result for two passes
only, and ran the whole sign-off on that layout, so that every miss beyond the unfinished route is now known. All
figures rest on the typical-only SRAM views and are estimates where a macro path is involved.

Density before and after the clock tree
---------------------------------------

Binned in tiles of 10 x 20 um, run r14's cells (taps included) filled the west logic to 62 to 64% after global
placement at the platform's density of 0.60, and to 70 to 82% after the clock-tree stage, which added the gated
subtrees' buffers (1,298 under the inspection unit's clock gates alone), the hold cells and the scan repeaters among
the flops. Most of r14's router violations lay in those tiles. Two placements of the same netlist (commit 0f6370e,
synthesis reused) were taken to global routing side by side at 7 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Tiles over 65% / 70% after the tree, fullest
     - Setup after the tree (placement parasitics)
     - clk_pkt at SS after the tree
     - After global routing (setup WNS / TNS, hold)
   * - r14
     - density 0.60
     - 28 / 15, 82%
     - +0.13 ps
     - 359.5 to 408.5 ps
     - -29.9 / -110.3 ps, +10.0 ps
   * - r15a
     - 0.60, one site of padding
     - 16 / 5, 73%
     - -182.4 ps on one endpoint
     - 354.1 to 409.8 ps
     - -26.4 / -36.6 ps, +10.0 ps
   * - r15b
     - 0.55, one site of padding
     - 5 / 3, 76%
     - +0.11 ps
     - 358.5 to 461.6 ps
     - -9.9 / -48.7 ps, +8.5 ps

In r15a the single bad endpoint is a half-cycle path between two registers of a bank channel at (124, 290) um, which
runs through five repeaters to an inverter that the placer put at (72, 158) um and back. r15b was taken on. Its global
route has no overflow, with 1,485,706 um of wire (r14: 1,382,102 um) and 39.1% of M2 and 53.3% of M3 in use. Its
clk_pkt tree is 53 ps later at its latest sinks than r14's: the header controls (front.header_rx.beat_last,
header_open, beat_valid, front.transfer.phase_toggle) now sit 15 to 35 um east of the clk_pkt input registers.

.. image:: r15_grt_w3.png
   :width: 240

The picture is r15b's global-route database: macros in orange, standard cells in blue.

Detailed route, stopped after two passes
----------------------------------------

The router ran from r15b's global route at 14 threads with jemalloc, with ``-droute_end_iter 1`` and
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line, so that the whole sign-off could run in the same session.

.. list-table::
   :header-rows: 1

   * - Pass
     - r14
     - r15b
   * - 0
     - 41,351 (27.7 min)
     - 37,315 (26.1 min)
   * - 1
     - 7,010 (45.8 min)
     - 5,749 (45.9 min), peak 42.1 GB

After pass 1 the violations are end-of-line keep-out (2,017), metal spacing (1,834), recheck (916) and shorts (407),
on M2 (2,003), M3 (1,634) and M4 (1,398). By 10 um columns, 945 lie at x = 0 to 10 um, beside the header pins and
input registers, and 2,192 at x = 40 to 60 um. Reading r14's third-pass report against its cells and nets showed two
causes that the router cannot remove:

- 403 violations at the west pins (x < 1 um, all on M4): the M4 pins were 32 nm tall where the wire is 24 nm, so pin
  and wire never form a rectangle (Rect Only, spacing, end of line). The pins now take their layer's width.
- 941 violations against VDD or VSS, 585 of them M3 spacing beside the grid's via stacks from the M2 rails to the M5
  straps. The sign-off DRC (below) also found the M5-to-M8 stacks' M6 pads 1.536 um tall, over the 0.64 um limit,
  and they take M6 and M7 tracks. pdn.tcl now caps those stacks at four rows of cuts (pads of 0.288 um, checked by
  running pdngen on the floorplan and measuring every M6 shape in the stacks).

A further 1,052 of r14's 5,228 touched clock nets, most of them the roots of the gated subtrees in the transaction
table (clknet_0_inspect.txn_table.entries[*].record_clk and their clones), which carry the tree's double-spacing rule.

The final stage (fill, extraction, GDS) ran with ORFS's do-final and do-gds directly on r15b's routed database,
because the pin change had already landed and the stage keys would have started r15b again from the floorplan.

Stage times of r15b, at 7 threads through global routing (two such runs side by side) and 14 threads in detailed
routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Global placement, resizing, detailed placement
     - 7.8, 4.2 and 4.1 min
   * - Clock tree with our repair hook
     - 12.9 min
   * - Global routing with its repair
     - 21.9 min
   * - Detailed routing, two passes
     - 73.1 min
   * - Final report (extraction, drop estimate) and GDS
     - 10.7 min
   * - Sign-off command, every check
     - 36 min
   * - Our own checks and their damaged cases
     - about 40 min

Sign-off
--------

``signoff run signoff/gesso_abi.toml -D flow=build/flow_r15b --record`` ran every check in both modes at SS, TT and FF
in 36 minutes: SIGNOFF FAIL, 20 checks passed, 7 failed and rtl open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, bench, coverage, mutants, size, structure, equiv, gatesim, placement, macros, grid, parasitics,
       corners, power, ir, constrained, exceptions, sdc, goals
     - pass
     - IR drop 1.49% on VDD and 1.32% on VSS at 117.1 mW (workload, TT); gatesim 24 of 24; coverage 98.9% of lines
       and 98.2% of branches; mutants 86.7% and 80.0%
   * - rtl
     - open
     - the walker's constant register bits (signoff/pending)
   * - routing
     - 4 of 36 items
     - 4,253 violations and 347 shorts of the unfinished route
   * - lvs
     - 6 of 7 items
     - 181 shorts, the same unfinished route
   * - drc
     - 3 of 13 items
     - M6.W.2 (242, grid via stacks), V7.M7.EN.1 (27, the last cut of grid via stacks on three M8 strap rows), and 241 markers of
       seven rules at x = 50 to 58 um, y = 137 to 146 um beside a via stack, where the route is unfinished
   * - slack
     - 42 of 45 items
     - setup func SS -41.8 ps on 156 endpoints (TNS -2.25 ns, worst in the DHCP option walker); hold shift FF -1.9 ps
       and TT -1.3 ps on one endpoint; no repair has run after detailed routing
   * - electrical
     - 7 of 13 items
     - 66 pins over the 320 ps slew limit at SS (worst 360 ps); no repair after detailed routing
   * - clocks
     - 20 of 22 items
     - clock slew 128 ps at TT against 60 ps on 11 clk_pkt pins, the header controls named above
   * - crossings
     - 7 of 9 items
     - the clk_apb chain now ends on reset_ctrl.core_reset_to_apb.q, not on the event-queue register that the
       configuration named, and the func SDC timed every scan_out against clk_core

Slack by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - -41.8 / +115.2 / +161.2
     - +17.2 / +12.0 / +3.6
   * - shift
     - +1,310 / +1,423 / +1,492
     - +2.7 / -1.3 / -1.9

Worst setup slack by path class in function at SS (scripts/report_timing.tcl with the func SDC and the final SPEF,
whose clk_core TNS equals the sign-off figure):

.. code-block:: text

   clk_core macro -> clk_core register      264.3  ...way[2].bank[1].word[0].u_site.u_sram.u_macro/rd_out[98] -> way[2].u_read.read_word[98]
   clk_core register -> clk_core macro       39.7  ...way[1].bank[0].word[0].u_site.macro_data[9] -> u_macro/wd_in[9]
   clk_core register -> clk_core register   -41.8  front.walker.capture_next[414] -> front.walker.second_select[36]
   clk_core register -> clk_pkt register    330.4  front.transfer.return_valid -> front.header_rx.verdict_data_out[8]
   clk_pkt register -> clk_core register     10.7  front.header_rx.beat_first -> front.transfer.third_lane[7]...lane_gate/ENA
   clk_core port -> clk_pkt register         88.7  rst_core_n -> reset_ctrl.core_reset_to_pkt.first_stage
   clk_apb register -> clk_core register    617.6  apb_bridge.held_write_data[17] -> apb_bridge.access_write_data[17]

Setup at TT and FF and hold in function at every corner pass. The one shift hold miss is the reset crossing from
clk_core into the clk_apb synchronizer (core_run_root to core_reset_to_apb.first_stage), whose D pin scan_en
deselects in shift. The flow times it with its shift clocks, and its hold repair left the block at +8.5 ps after
global routing; the routed parasitics took the rest.

The crossings miss is mended in the func SDC: chains 0 to 13 keep clk_core budgets at their ports, chain 14 takes
clk_pkt's and chain 15 clk_apb's, and the [[crossing]] entry for the old chain end is gone. Run again on the same
layout with ``--only crossings,slack,sdc,constrained,exceptions,clocks``, crossings passes (8 of 8 items) and the
slack items are unchanged.

Our own checks
--------------

``make -k checks checks-cases`` on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - xprop (four-state simulation of the synthesized netlist)
     - pass, no control output unknown after reset; its damaged case fails
   * - scan_flush (final netlist)
     - pass, 16 chains, no lockup latch; its damaged case fails
   * - clock_measure (final layout, SPEF)
     - fail, 30 misses: insertion at SS 407 ps (clk_core), 474 ps (clk_pkt), 445 ps (clk_apb); skew at SS 88.5 ps in
       clk_core, 90.0 ps in clk_pkt, 136.1 ps (rising) and 155.2 ps (falling) between clk_core and clk_pkt sinks;
       at TT insertion 318, 352 and 312 ps. The SDC sets no clock-path slew limit, so there is none to measure.
   * - hold_cells
     - pass, 5,983 cells, 436.2 um2, 2.54% of 17,180.3 um2 (limit 10%)
   * - vt_share
     - pass, SLVT 4.72% of 100,708 cells (limit 35%)
   * - utilization
     - pass, 51.96% at the floorplan

Hold cells by cause:

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Area (um2)
   * - clock crossing
     - 207
     - 15.09
   * - macro pins
     - 2
     - 0.15
   * - scan
     - 775
     - 56.50
   * - other
     - 4,999
     - 364.43

Design review findings
----------------------

- R5 (shift-mode hold on clock-gated registers): the shift mode was timed at FF on the routed layout with scan_en and
  test_mode held by case analysis. One hold endpoint misses, by 1.9 ps, and it is a reset crossing, not a gated
  register; the gated registers pass, with 775 hold cells booked under scan.
- R8 (half-cycle paths to far macro sites): the worst path into a macro pin at SS is the negative-edge register to
  write data of way 1, bank 0 (macro_data[9] to wd_in[9]), inside its own site, with +39.7 ps
  (scripts/report_timing.tcl with the func SDC and the final SPEF, whose clk_core TNS of -2,252.7 ps equals the
  sign-off figure). All 156 failing endpoints are register to register; at TT the same macro path is the worst setup
  path of the block (+115.2 ps).
- R10 (cell count and area): 86,164 synthesized cells at WAYS = 3 (1.76 times the planned 49,000), 100,708 placed
  cells with 17,180 um2 of standard cells after routing, and 51.96% utilization at the floorplan.
- R11 (phase-rule hold relaxation in shift): the shift SDC has no such relaxation, so the capture registers' D pins
  are timed for hold like any other there, and they pass at all three corners.

Run r17: the two fixes
----------------------

Run r17 is the committed flow after both fixes (commit 55c1555 and later), built in build/flow with ``make route`` at
6 threads to global routing and 14 in detailed routing. After the tree it has 5,537 hold cells (2.35%) and clk_pkt at
360.5 to 429.7 ps at SS (skew 69.2 ps); after global routing setup is -2.0 ps (TNS -2.5 ps) and hold +10.0 ps, with no
overflow and 1,482,486 um of wire. Its router runs the whole schedule; the first two passes against r15b's:

.. list-table::
   :header-rows: 1

   * - After pass
     - r15b
     - r17
   * - 0
     - 37,315
     - 35,815 (27.3 min, peak 40.2 GB)
   * - 1
     - 5,749
     - 4,857 (46.2 min)
   * - 1, at the west pins (x < 1 um)
     - 834
     - 34
   * - 1, against VDD or VSS
     - 840
     - 942
   * - 1, on clock nets
     - 1,006
     - 968

The pin fix removed the west-edge violations. The ones against the supplies, mostly M3 spacing beside the stacks from
the M2 rails to the M5 straps, did not fall, and neither did those on the gated clock nets; those two are the next
causes to work on.

What we would fix first
-----------------------

1. Route run r17 to the end of the router's schedule (its global route is kept in build/flow), then look at the
   supply-stack and gated-clock violations that remain.
2. Repair slew, setup and hold on the routed database as a scripted stage, then mend what is left by ECO.
3. Bring the clk_pkt header controls back beside the clk_pkt tree (or give them a leaf of their own), which would
   also cut the clock slew miss and part of the clk_core to clk_pkt skew.
4. Look into the insertion delay (about 400 ps at SS on every clock against 350 ps), which every run so far has
   missed by about the same amount.
