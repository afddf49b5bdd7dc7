r41: make signoff of gesso_abi_w4 from an empty build folder
============================================================

Run r41 is ``make signoff LEVEL=gesso_abi_w4 NUM_CORES=12`` on a clean checkout of commit ce752c5 with an empty build
folder, started at 05:58 with nothing changed in the checkout during the run. It is the derivative's first run through
routing. Its placement and clock-tree databases are byte for byte those of runs r40 (4 and 6 threads), and the flow
repeats at 12 threads.

.. image:: r41_final_w4.png
   :width: 240

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends
     - Notes
   * - synthesis
     - 06:00
     - 91,987 cells
   * - floorplan
     - 06:04
     - 52.10%
   * - placement
     - 06:31
     - clk_core -159.1 ps at SS on the placement estimate
   * - clock tree and repair
     - 06:53
     - +0.05 ps setup, +10.0 ps hold, 7,722 hold cells (3.02%)
   * - global route and repair
     - 07:31
     - no overflow (M3 50.8%); -17.0 ps setup, +9.7 ps hold
   * - detailed route
     - 07:53
     - 21.8 min, 21.3 GB; 32,341 violations after pass 0, 0 after pass 6
   * - corner patches, repair after routing, fill
     - 08:02
     - no corner item between two nets; -60.9 to -18.8 ps by 192 threshold-voltage swaps
   * - GDS
     - 08:13
     - 2 h 15 min after the start
   * - sign-off and our checks
     - 08:50
     - 36.7 min

Verdicts
--------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 652 s
           fail slew/func/FF: 21 pins over; worst wire32695/A 0.3951 ns (at most 0.32)
   FAIL  slack        44 of 45 items passed, 660 s
           fail setup/func/SS: -0.018816 ns (at least 0), inspect.stage[5]$_SDFF_PP0_/QN to
           inspect.txn_table.slices[1].exchange[7]$_DFF_P_/D; 7 of 55323 endpoints miss, by 0.06986 ns in all
   SIGNOFF FAIL gesso_abi_w4 (not signed off): 26 passed; failed: slack, electrical
   CHECK clock_measure FAIL 3 misses
   CHECK hold_cells PASS 4.33 pct
   CHECK vt_share PASS 7.15 pct
   CHECK utilization PASS 52.10 pct
   CHECK scan_flush PASS 0 failing_chains
   CHECK xprop PASS 0 unknown_samples

Every other check passes: DRC, LVS, routing, the grid and IR drop (1.46%, an estimate on the macros' typical views,
under the 1.67% predicted at placement), gate-level runs, equivalence, mutants and coverage. Hold is +0.3 ps at FF.
Each own check failed on its damaged input. Hold cells by cause: clock crossing 1,797 (0.69%), macro pins 2, scan
4,388 (1.69%), other 5,070 (1.95%), 11,257 cells and 820.6 um2 of 18,960.5 um2 (4.33%).

Misses and causes
-----------------

- Slew: one net, the enable of the option walker's 60 clock-gate copies (66 pins in the west strip, driven by the
  buffer load_slew24319 40 to 70 um north of its loads), reaches 395 ps at FF. The repair after the global route
  estimated it under its 30% margin; detailed routing made it 1.6 times slower. The next attempt caps fanout at 32
  there (GRT_MAX_FANOUT in flow/config_w4.mk), which splits that net.
- Setup: -18.8 ps at SS on 7 endpoints, from inspect.stage[5] through the transaction-table compare (a 35-pin net on
  the way) into inspect.txn_table.slices[1].exchange[7]. Setup fell by 44 ps in detailed routing, against 13 ps at
  WAYS = 3. The next attempt keeps 15 ps of setup margin in the repair after the global route (GRT_SETUP_MARGIN).
- Skew between clk_core and clk_pkt at SS: 83.4 ps on the rising edge and 91.2 ps on the falling edge, against 80 ps.
  Inside clk_core the latest sink is 334.4 ps (falling edge of a way-3 SDFL) and the skew 70.9 ps, both within their
  targets, as the design review estimated (W2). The clk_pkt root delay matches the means of the two clocks, so clk_pkt's
  narrow spread sits in the middle of clk_core's wider one, and the extremes differ by more than 80 ps. Not yet
  addressed.

The three misses stand in signoff/pending. This was the first attempt; the fanout cap and setup margin were committed
as e524cee and are being tried from run r40's clock-tree database (run r43).
