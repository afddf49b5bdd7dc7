r48: gesso_abi on the RTL of commit 0978d6e, SIGNOFF PASS
==========================================================

Run r48 is ``make final NUM_CORES=7``, started from an empty build folder on a clean checkout of commit 0978d6e
with an empty HOME, beside the derivative's run r49. It reached GDS in 2 h 58 min. The checkout was moved to later
commits while the run went on, and before the repair stage began it held the hold swaps of commit 11f6e9c in
flow/route_repair.tcl, which that stage ran. The other changes to flow inputs between 0978d6e and 98bca45 are the
derivative's (its clock script and settings, and the stage list). With the checkout at 98bca45 and rtl/abi_inspect.sv
kept at its 0978d6e text (commit a2c853a changes only a comment there), every stage reported its inputs unchanged and
was kept, and ``make handoff handoff-check NUM_CORES=4`` and ``make signoff NUM_CORES=8`` ran on that build. The
layout is therefore that of the RTL of 0978d6e and of gesso_abi's flow at 98bca45. Synthesis of the RTL with the new
comment gives the same netlist apart from the source paths in its attributes.

The sign-off command gives SIGNOFF PASS with 28 checks passing, and our own scripts pass::

  SIGNOFF PASS gesso_abi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_mpps=390.3 bench_verdict_latency=4 synth_cells=87980 ... power_mw=129.56 setup_slack_ns=0.002041
           hold_slack_ns=0.004222
  CHECK xprop PASS 0 unknown_samples
  CHECK vt_share PASS 7.13 pct
  CHECK utilization PASS 52.33 pct
  CHECK scan_flush PASS 0 failing_chains
  CHECK clock_measure PASS 0 misses
  CHECK hold_cells PASS 3.90 pct

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r46 (c50d2ae)
     - Run r48 (0978d6e)
   * - synthesized cells
     - 87,758
     - 87,980
   * - setup at SS / hold (sign-off)
     - +2.2 / +6.0 ps
     - +2.0 / +4.2 ps
   * - insertion at SS, clk_core / clk_pkt / clk_apb
     - 311.7 / 297.3 / 179.3 ps
     - 301.3 / 292.2 / 177.8 ps
   * - skew in clk_core; clk_core to clk_pkt rising / falling, SS
     - 58.3; 60.9 / 69.6 ps
     - 51.8; 52.0 / 60.3 ps
   * - clock pin slew at TT, worst
     - 39.3 ps
     - 45.0 ps
   * - hold and delay cells
     - 3.87%
     - 3.90%
   * - starting utilization, SLVT share
     - 52.33%, 6.69%
     - 52.33%, 7.13%
   * - IR drop, worst rail (estimate)
     - 1.56%
     - 1.55% (VDD, at clk_core_trunk_1_0_2)

Hold and delay cells by cause (checks/hold_cells.tcl)::

  cause            cells        um2   share
  clock_crossing    1110      80.92   0.45%
  macro_pins           2       0.15   0.00%
  scan              4041     294.59   1.65%
  other             4424     322.51   1.80%
  hold cells 9577, 698.16 um2 of 17888.70 um2 standard-cell area (3.90%), limit 10%

The clock stage put five delay buffers at the clk_pkt root. The global route had no overflow and took 49 min 56 s. The
hold repair after it stopped at its buffer limit (RSZ-0060, 3,296 buffers) with hold at +11.0 ps in the flow's view and
setup at +0.14 ps. The detailed route ended with no violation (39 min 11 s on 7 threads, 20.4 GB). The corner patcher
found no corner item between two nets on M2 and M3 and left 33 inside the drawn metal. The repair after routing found
setup at -37.9 ps (SS) and hold at -1.6 ps (FF) on the extracted route, and made 41 threshold-voltage swaps for setup
and one for hold, at the reset synchronizer of clk_pkt, for +2.0 ps of setup and +4.2 ps of hold in its own view, which
the sign-off reads the same.

The hand-off views were made and checked: LEF PASS, Liberty PASS, 32 of 32 scan ports with arcs in the SS and FF shift
models. The sign-off's mutants check left survivors 9 and 94 on this RTL. The README's open items give the reasoning, not
a proof, that neither can change a port. Not run here: ``signoff run --release``, and the whole-die corner and V1 probes
of runs r35 and r36.
