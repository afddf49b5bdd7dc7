r50: gesso_abi_w4 with trunk ends split and a 10 um strap reach, SIGNOFF PASS, one clock figure over
====================================================================================================

Run r50 is ``make final LEVEL=gesso_abi_w4`` on a clean checkout of commit 8e7b7c8, in a copy of run r49's build
folder, with an empty HOME. Synthesis, floorplan and placement have the same inputs as in run r49 and were kept by
their keys, and the run rebuilt the level from the clock tree. The clock stage split 21 trunk ends of more than 16
leaves and put 296 trunk buffers on strap pairs. Six found no strap site within 10 um and were left to the legalizer
(clk_core_trunk_3 and its children 1 to 3 over the array, and both clk_apb trunk buffers). The stages ran on 6 threads
up to the global route, which took 2 h 19 min with no overflow. Its hold repair stopped at its buffer limit (RSZ-0060,
3,771 buffers), with +13.4 ps of setup and +10.5 ps of hold in the flow's view. The run was then stopped and started
again with ``NUM_CORES=14``, and the detailed route ended with no violation in 26 min 3 s (22.3 GB). The repair after
routing found setup at -20.3 ps (SS) and hold at +2.6 ps (FF) and made 46 threshold-voltage swaps, for +2.0 ps of
setup in its own view.

checks/clock_measure.tcl (func, SS, TT and FF) read the repair stage's database after the corner patches, with that
stage's extraction. The repair's swaps are on data paths, so the tree is the final one::

  SS func: clock clk_core: ... insertion 338.8 ps at ...macro_data[81]$_DFF_N_/CLK (fall), skew 74.3 ps
  SS func: clock clk_core and clk_pkt rise edge: skew 69.3 ps
  SS func: clock clk_core and clk_pkt fall edge: skew 74.3 ps
  TT func: clock clk_core and clk_pkt fall edge: skew 72.0 ps
  FF func: clock clk_core and clk_pkt fall edge: skew 85.2 ps
  FF func: miss: skew between clk_core and clk_pkt sinks 85.2 ps over 80 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r44 (listed miss)
     - Run r49
     - Run r50
   * - clk_core insertion at SS
     - 340.8 ps
     - 353.2 ps
     - 338.8 ps
   * - clk_core skew, SS / TT / FF
     - 68.6 ps at SS
     - 88.2 / 84.3 / 84.2 ps
     - 74.3 / 69.4 / 67.8 ps
   * - pair skew rising / falling, SS
     - 69.2 / 73.6 ps
     - 80.1 / 88.2 ps
     - 69.3 / 74.3 ps
   * - pair skew rising / falling, TT
     - 71.8 / 86.6 ps
     - 72.9 / 87.1 ps
     - 61.7 / 72.0 ps
   * - pair skew rising / falling, FF
     - 77.9 / 95.3 ps
     - 81.6 / 100.5 ps
     - 68.8 / 85.2 ps

Every figure is within 80 ps apart from the falling-edge pair skew at FF, 85.2 ps against the listed 95.3 ps, so the
miss stays listed with smaller figures and is no longer a regression. The FF miss is clk_core's latest falling edge (265.7
ps, at a transaction-table register) against clk_pkt's earliest (180.6 ps).

The placement estimate of the clock stage (clk_core 293.7 to 377.3 ps at SS) barely moved from run r49's (300.0 to
380.4 ps), though the routed figures moved by 14 to 15 ps. That estimate does not predict the routed tree at this
level.

With the checkout moved to commit 3b2f1f5 (documents and run records only after 8e7b7c8), every stage kept its key,
and ``make signoff LEVEL=gesso_abi_w4 NUM_CORES=14`` on the build gives::

  SIGNOFF PASS gesso_abi_w4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=94800 ... power_mw=159.7 setup_slack_ns=0.002046 hold_slack_ns=0.001102
  CHECK xprop PASS 0 unknown_samples
  CHECK vt_share PASS 7.76 pct
  CHECK utilization PASS 52.55 pct
  CHECK scan_flush PASS 0 failing_chains
  CHECK clock_measure FAIL 2 misses
  CHECK hold_cells PASS 4.64 pct

The clock check on the final database reads the figures above, and the two misses are the falling-edge pair skew at
FF, 85.2 ps in func and 85.0 ps in shift. The worst static drop is 1.18% (VDD, at clk_core_trunk_3_2, one of the
buffers that the legalizer placed) against 1.15% in run r49, and the clock pin slew at TT is 34.3 ps at worst.

Hold and delay cells by cause (checks/hold_cells.tcl)::

  cause            cells        um2   share
  clock_crossing    3121     227.52   1.16%
  macro_pins           2       0.15   0.00%
  scan              4624     337.09   1.71%
  other             4801     349.99   1.78%
  hold cells 12548, 914.75 um2 of 19698.69 um2 standard-cell area (4.64%), limit 10%

``make handoff handoff-check LEVEL=gesso_abi_w4 NUM_CORES=8`` on the same build then passed: LEF PASS, Liberty PASS,
32 of 32 scan ports with arcs in the SS and FF shift models. Its insertion step reports the clock check's miss as an
error that the target ignores. doc/integration.rst still gives run r44's four-way figures. Not run on this layout:
``signoff run --release``.
