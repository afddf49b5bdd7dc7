r12: first full run
===================

``make final`` built the level from an empty build folder: synthesis, floorplan, placement and clock tree at 6 threads
(commit d99be56 and the clock-repair fix of 7e2d9a4, RTL of 79ce41f), then routing and the final layout at 12
threads with the hooks of commit db27e36, after three attempts at the repair that follows global routing (below). The RTL is
that of run r08, and this run's RTL is the frozen one.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 86,164 cells (sign-off figure synth_cells)
   * - Floorplan
     - core 198.3 x 319.7 um; cells 15,255 um2, taps 264 um2, macros 17,416 um2; 51.96% utilization
   * - Placement, SS, ideal clocks
     - clk_core WNS -21.8 ps, TNS -60.6 ps (12 endpoints); 88,623 cells, 4.6% SLVT; 16 chains, 7 lockup latches
   * - Clock tree, SS, placement parasitics
     - clk_core 328.0 to 402.4 ps (skew 74.4), clk_pkt 359.5 to 408.5 ps (49.0), clk_apb 376.6 to 391.7 ps (15.1)
   * - Clock tree, FF
     - clk_core 186.1 to 246.7 ps (60.6), clk_pkt 202.0 to 244.3 ps (42.3), clk_apb 208.0 to 220.6 ps (12.6)
   * - Hold repair after the tree
     - 14,364 cells, 1,047.1 um2, 5.96% of 17,560.5 um2 of standard cells; RSZ-0064 left some within the margin
   * - Slack after the tree (flow SDC)
     - setup -114.6 ps, TNS -393 ps; hold -52.2 ps

The placement's worst clk_pkt path (-117.9 ps) and the setup worst after the tree are scan paths into a scan input
(SI) that the flow SDC times with the functional clocks, because scan_en is free there. The clock-tree stage took
17 minutes, 12.5 of them in our repair hook.

Repair after global routing
---------------------------

Global routing had no overflow on M2 to M7 (usage 21.8%), with the 10% reserve on M5 to M7 that run r11 called for.
The router took the double-spacing rule off the clk_core register root net (GRT-0273) on its way there. The repair
after it took three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - Stock repair
     - Hold repair went from 3,635 endpoints (WNS -54.8 ps, TNS -15,113 ps at FF) to TNS -291 ps, then added one
       buffer a pass with WNS flat at -22.7 ps (scan_in[5] into inspect.rate_limiter.write_select[23] SI). Stopped by
       hand at pass 2,180.
   * - Own repair, -max_passes 2500
     - The bound did not hold: the hold repair passed 2,950 iterations at the same flat TNS. Stopped by hand.
   * - Own repair, -max_buffer_percent 2
     - The bound held after 2,338 buffers (TNS -2,064 ps), but repair_timing ends on it with an error (RSZ-0060),
       which stopped the stage without a database.

The repair now goes on after that error. A restart of the route stage at 12 threads also began synthesis again,
because the stage keys counted the thread count in ORFS's OPENROAD_ARGS; that was fixed in f224740 and the keys of
the finished stages were written again from their unchanged inputs.

The stalled endpoint is a hold path from scan_in[5], whose minimum input delay of 0 counts from the mean clock
arrival, to the first flop of chain 5, whose clock comes 63.6 ps after it at FF. Buffers placed on that port's net
did not raise its slack, and the same held for the lockup latch output of run r11.

After global routing
--------------------

With the repair going on after RSZ-0060, the stage finished in 24 minutes of repair. At global-route parasitics and
the flow SDC, setup WNS is -106.7 ps and TNS -341.6 ps, all on scan inputs timed with the functional clocks, and hold
WNS is -24.1 ps after 2,338 hold buffers.

Detailed routing
----------------

Detailed routing ran at 12 threads. Its first pass took 31 minutes and left 45,384 violations, most of them on M2 and
M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1784      0    542      0    244      0     40      0     36      0      5
   Metal Spacing      314    982      0   4013      0   1010      0    732      0    272      0     66
   Recheck             46   6727      0   4717      0   1279      0    275      0     74      0     25
   Short                0   3599    177   1784     49    255     72    804      3    110      1     30
   eolKeepOut           0  10377      0   1883      0   1197      0    306      0    110      0     15
   Total wire length = 1129670 um.
   Total number of vias = 1313122.

Twelve minutes into the second pass the kernel stopped the router for want of memory (peak 49.0 GB on a 47 GB
machine, elapsed 48 minutes). So this run has no routed database, GDS or sign-off figures, and the first whole
sign-off run is still to be made. What we would do first:

1. Bring the router's memory under the machine's 47 GB. Fewer threads alone will not do: a first pass from the same
   global route at 6 threads (build/flow_drt1, stopped at the start of the second pass) ended with the same 45,384
   violations in 61 minutes at a peak of 40.8 GB, against 31 minutes and 44.2 GB at 12 threads. It wrote no
   violation report, because the flow writes one every fifth pass. The memory follows the violations, so the remedy is the same as for item 2. ``make route`` now reuses
   the saved global route (5_1_grt.odb) as a stage of its own.
2. Find where the M2 end-of-line and short violations lie before spending another pass. M2 carries 724,239 vias up
   to M3. The picture below shows why we suspect cell density: the placer packed the logic into the middle of the
   west half and the bank channels, and left the north-west corner and the strip south of the array nearly empty.
   A lower placement density, which spreads the logic into them, is the first remedy to judge at global route.
3. Mend the hold misses left by the bounded repair (scan_in to the first flop of a chain, lockup outputs) by an ECO
   on the routed database, with delay cells placed at the load pins.
4. Then run ``make signoff`` and list every miss in signoff/pending.

.. image:: r12_grt_w3.png
   :width: 240

The picture is drawn from the global-route database (5_1_grt.odb) by scripts/dump_layout.tcl and
scripts/layout_picture.py: macros in orange, standard cells in blue.

Sign-off checks run so far
--------------------------

While this run was being built, the netlist checks of the sign-off command were run with ``--only`` on the
clock-tree database of run r10 (the same RTL and synthesis), after its 16 macro clock leaf nets had been renamed
apart from their buffers as clock_repair.tcl now names them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - structure
     - pass, with the lockup latches, verdict_data[12] and the destination-MAC bits of hdr_data listed
     - 31 s
   * - crossings
     - pass, 100 crossings under 7 entries; the scan_out entry is taken on its reason
     - 86 s
   * - size
     - pass, 86,164 synthesized cells
     - 26 s
   * - equiv
     - pass, functional mode
     - 111 s
   * - gatesim
     - pass, 24 of 24 runs
     - 665 s
   * - rtl
     - fail, 97 walker registers (signoff/pending)
     - 742 s

The scan flush script passed on the same netlist: every one of the 16 chains returned the pattern and its complement
across its lockup latches.
