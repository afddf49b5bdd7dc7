r49: gesso_abi_w4 on the RTL of commit 0978d6e, clock check 16 misses
=====================================================================

Run r49 is ``make final LEVEL=gesso_abi_w4 NUM_CORES=7`` from an empty build folder on a clean checkout of commit
8aceaed (the RTL of 0978d6e with the comment of a2c853a), with an empty HOME, beside run r48. It carries the two fixes
that run r47 called for: the trunk buffers centred on M5 strap pairs (flow/clock_trunk_straps.tcl) and the hold swaps
of the repair after routing. The working session ended during its detailed route. ``make final LEVEL=gesso_abi_w4
NUM_CORES=10`` in a new clone of commit 98bca45 (bench and documents only after 8aceaed) kept every stage up to the
global route by its key and finished the rest: detailed route with no violation in 34 min 14 s (22.0 GB), the repair and
the final report. ``make signoff LEVEL=gesso_abi_w4 NUM_CORES=12`` ran on that build.

The sign-off command passes, and our checks pass apart from the clock check::

  SIGNOFF PASS gesso_abi_w4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=94800 ... power_mw=159.85 setup_slack_ns=0.002185 hold_slack_ns=0.001018
  CHECK xprop PASS 0 unknown_samples
  CHECK vt_share PASS 7.76 pct
  CHECK utilization PASS 52.55 pct
  CHECK scan_flush PASS 0 failing_chains
  CHECK clock_measure FAIL 16 misses
  CHECK hold_cells PASS 4.71 pct

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r44 (e2dd6d6, listed miss)
     - Run r47 (c50d2ae)
     - Run r49 (0978d6e)
   * - hold (sign-off)
     - +0.6 ps
     - -3.4 ps (FF), -0.9 ps (shift, SS)
     - +1.0 ps
   * - static drop, worst rail (estimate)
     - 1.46%
     - 2.01%
     - 1.15% (VSS), 1.03% (VDD)
   * - clk_core insertion at SS
     - 340.8 ps
     - 332.8 ps
     - 353.2 ps (miss)
   * - clk_core skew, SS / TT / FF
     - 68.6 ps at SS
     - 85.9 / 83.9 / 84.7 ps
     - 88.2 / 84.3 / 84.2 ps
   * - pair skew rising / falling, SS
     - 69.2 / 73.6 ps
     - 76.5 / 85.9 ps
     - 80.1 / 88.2 ps
   * - pair skew rising / falling, TT
     - 71.8 / 86.6 ps
     - 72.3 / 84.5 ps
     - 72.9 / 87.1 ps
   * - pair skew rising / falling, FF
     - 77.9 / 95.3 ps
     - 80.2 / 99.5 ps
     - 81.6 / 100.5 ps

Hold and delay cells by cause (checks/hold_cells.tcl)::

  cause            cells        um2   share
  clock_crossing    3245     236.56   1.20%
  macro_pins           2       0.15   0.00%
  scan              4758     346.86   1.76%
  other             4742     345.69   1.75%
  hold cells 12747, 929.26 um2 of 19708.72 um2 standard-cell area (4.71%), limit 10%

Both fixes worked. The repair after routing found setup at -33.5 ps and hold at +2.2 ps (FF) and made 43 swaps, and
the sign-off reads +2.2 ps of setup and +1.0 ps of hold. The worst static drop is now at a register file and a clock
leaf, not at a trunk buffer.

The clock is worse than run r47 and than the listed miss of run r44. The latest clk_core sinks hang on two kinds of
trunk end. The transaction table's clock-gate copies sit behind clk_core_trunk_3_0_4, which drives 27 leaf drivers
(165 fF) with 112 ps of slew at SS, so each gate copy takes 61 ps where a lightly loaded one takes 25 ps
(inspect.txn_table.entries[1].chaddr[14] at 341.8 ps). The trunk groups are cut at gaps between bank channels, and the
ends came out with 8 to 27 leaves. And the strap placement moved the three second-level buffers over the east bank
channels 42 um west, onto the strap column at x = 148.3 um, across a macro column, since the 40 um reach found no free
strap site nearer. Their children stayed east, and the wires to them doubled back.

What follows (commit 8e7b7c8, run r50): an end of more than 16 leaves is split in two on the same parent net (21 ends
at WAYS = 4, the largest end now 17), and a trunk buffer moves to a strap site only within 10 um. Six buffers found
none (clk_core_trunk_3 and its children 1 to 3 over the array, and the two clk_apb trunk buffers) and are left to the
legalizer.

A threshold-voltage balance on the routed database was tried first, on run r47's repaired route: tree cells above
early sinks went to slower threshold voltages, one at a time, while no sink passed the latest arrival and setup, hold
and slew got no worse. After 20 rounds (633 swaps kept of 992, about 40 minutes) the spreads were 72.6 / 91.3 ps at FF
(rising / falling, from 80.2 / 99.5) and 65.1 / 83.5 ps at SS (from 76.5 / 85.9), and the latest falling edge at SS
had moved from 361.6 to 371.1 ps. Slower cells cannot make the late end earlier, and the clk_pkt root could not move
without breaking hold at the header inputs, so the trial was not kept and the script is not in the tree.

Not run on this layout: ``make handoff``, ``signoff run --release``.
