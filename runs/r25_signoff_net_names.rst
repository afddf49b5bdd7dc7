r25: run r24's route with its nets renamed, through sign-off
============================================================

Run r25 is commit 487fd51: run r24's routed database taken again through the repair after routing and the final
stages, now with flow/net_names.tcl, which renamed 910 clock nets that shared their name with their driving cell::

    Net names: 910 nets renamed apart from their instances
    Route repair: routed, before repair
      slow: setup -32.2 ps (TNS -2492.4 ps), hold -16.9 ps
      fast: setup 182.9 ps (TNS 0.0 ps), hold 2.9 ps
    Route repair: 96 threshold-voltage swaps written

Then ``signoff run signoff/gesso_abi.toml -D flow=build/flow --record`` beside ``make checks checks-cases -j4``.
The sign-off command gave SIGNOFF FAIL with 24 checks passing, among them LVS, DRC, routing, equivalence, the rtl
check (no register differs from the RTL), crossings, structure, parasitics, gate-level runs, power (122.7 mW) and
mutants. What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Run r18
     - Run r25
   * - Hold, shift
     - -14.8 ps at SS (5 endpoints), -8.2 at TT, -5.2 at FF
     - -9.9 ps at SS on one endpoint (scan_in[14] into front.header_rx.beat_vlan[10]); TT and FF met
   * - Hold, function
     - -0.9 ps at FF
     - met at SS, TT and FF
   * - Setup at SS
     - +2.0 ps
     - +2.2 ps
   * - IR drop
     - 2.79% (VDD), 2.63% (VSS)
     - under 2%; only the stale pending rows failed
   * - Clock pin slew at TT
     - 143.8 ps on 47 pins
     - 60.07 ps on one pin (inspect.action_word[14])
   * - Data slew
     - met
     - 14 pins over 0.32 ns at SS, worst 0.352 ns (_095735_/B1)
   * - Router violations
     - 8
     - 0

Our own checks on r25:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - checks/clock_measure.tcl
     - FAIL, 6 misses: insertion at SS 356.8 ps (clk_core), 357.1 ps (clk_pkt), 223.4 ps (clk_apb) against 350 ps;
       skew 63.9 ps in clk_core and 59.9 to 64.3 ps between clk_core and clk_pkt at SS (met); clock pin slew 60.1 ps
       at TT on one pin; FF met
   * - checks/hold_cells.tcl
     - PASS, 4.08% (9,773 cells, 712.5 um2 of 17,445.3 um2): clock crossing 1,468 cells (0.61%), macro pins 0, scan
       3,639 (1.52%), other 4,666 (1.95%)
   * - checks/scan_flush
     - PASS, every chain shifts one cycle per scan flop
   * - checks/xprop, vt_share, utilization
     - PASS; SLVT 4.54% of cells, utilization 51.94%

The damaged cases of xprop, scan flush, the clock measurement, SLVT and utilization failed as they must in the same
run; the hold-cell case was still running when this record was written.

The cell-adding repair after routing (ROUTE_REPAIR_ROUTING=1) was tried twice on a copy of this run. It split no
clock leaf (the slow leaves are driven by clock-gate copies, which it leaves alone), added 8 slew and 5 hold buffers
and marked 292 nets for routing. Beside the sign-off run its router pass reached 24.6 GB in 3.4 minutes of the first
pass and the memory guard stopped it at 26.8 GB. Run alone at 14 threads, the router's first pass stayed between 13
and 25 GB, but it then reported 4,247 connectivity breaks, also on nets that the repair had not touched::

    Error: checkConnectivity break, net hdr_data[929]
    Segmentation fault ... /work/main/flow/route_repair.tcl

and the session crashed. Destroying the touched nets' wires while the global router is in incremental mode has
already been seen to strip other nets' wires (run r18); that is the first suspect, not yet checked.

The hand-off views were built again on this run (``make handoff-views``), and ``make handoff-check`` passes: the LEF
matches the GDS outline and pins, and the Liberty models match the layout's own timing of the boundary paths at SS
and FF within 2 ps. doc/integration.rst still quotes run r18's figures.

The insertion of clk_core and clk_pkt is 7 ps over 350 ps at SS. The trunk has lost the double width it had in the
trials (an illegal width here), so the next step is a legal wide rule (5 times the minimum width on M6 and M7) or a
tree one stage shallower; the tree script should also name its nets apart from its cells, which the repair stage now
does for it.
