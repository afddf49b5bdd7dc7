r46: gesso_abi on the repaired RTL, SIGNOFF PASS
================================================

Run r46 is ``make final NUM_CORES=7`` from an empty build folder on a clean checkout of commit c50d2ae, with an empty
HOME, beside run r47 (the derivative, 7 threads), followed by ``make signoff NUM_CORES=7`` on the same build with the
checkout moved to commit 7d0f550, whose changes after c50d2ae are the bench, the documents and this folder (every flow
stage reported its inputs unchanged and was kept). The flow reached GDS in 3 h 0 min; the sign-off and our checks
took about 45 min more. It is the first layout of the RTL of commit c50d2ae: a header's effects wait for its verdict to
leave, BINDINGS counts only slots that held a binding, and the capture assertion checks the clocks.

The sign-off command gives SIGNOFF PASS with 28 checks passing, and our own scripts pass::

  SIGNOFF PASS gesso_abi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_mpps=390.3 bench_verdict_latency=4 synth_cells=87758 ... power_mw=129.02 setup_slack_ns=0.002232
           hold_slack_ns=0.00604
  CHECK xprop PASS 0 unknown_samples
  CHECK vt_share PASS 6.69 pct
  CHECK utilization PASS 52.33 pct
  CHECK scan_flush PASS 0 failing_chains
  CHECK clock_measure PASS 0 misses
  CHECK hold_cells PASS 3.87 pct

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r36 (release 1.1 RTL)
     - Run r46 (c50d2ae)
   * - synthesized cells
     - 85,825
     - 87,758
   * - setup at SS / hold (sign-off)
     - +2.1 / +5.8 ps
     - +2.2 / +6.0 ps
   * - insertion at SS, clk_core / clk_pkt / clk_apb
     - 292.6 / 280.1 / 179.8 ps
     - 311.7 / 297.3 / 179.3 ps
   * - skew in clk_core; clk_core to clk_pkt rising / falling, SS
     - 45.1; 45.5 / 51.4 ps
     - 58.3; 60.9 / 69.6 ps
   * - hold and delay cells
     - 3.97%
     - 3.87%
   * - starting utilization, SLVT share
     - 51.94%, 6.58%
     - 52.33%, 6.69%
   * - IR drop, worst rail (estimate)
     - 1.67%
     - 1.56%

The detailed route ended with no violation (47 min on 7 threads, 20.5 GB), and the corner patcher found no corner item
between two nets on M2 and M3. The sign-off's mutants check drew a new set on the changed RTL: survivors 9, 18 and 29
(all logic) and 94 (control), within the bars. ``make handoff handoff-check NUM_CORES=7`` on the same build (checkout
at 358b1b7) made the hand-off views and passed: LEF PASS, Liberty PASS, 32 of 32 scan ports with arcs in the SS and FF
shift models, and the models within 0.46 ps of the layout on the sampled arcs. The views in doc/integration.rst are
still run r38's figures. Not run here: ``signoff run --release``.

Bench on the repaired RTL
-------------------------

On commit bffd2de (Verilator 5.046) all twelve bench runs pass at both levels. The new checks were run on the RTL
before the repair (commit abe0328) with the same bench, where they fail::

  CHECK FAILED ... [ecc]: BINDINGS after an uncorrectable word 0 in an empty slot (0x0a4) reads 0x00000fff,
    expected 0x00000000 under mask 0xffffffff
  reset_pkt drops, edge 19 phase 2: CNT_DROP reads 29, expected 27..27          (all six pulses fail)
  reset_pkt 3.0 cycles after an ACK: the ACK got no verdict, yet its binding is found
  reset_pkt 3.0 cycles after a REQUEST, ACKs: CNT_TXN_LOST reads 1, expected 0..0

(ecc 1 failed check, reset_pkt_apb 16.) ``make bench-phase-case`` applies tests/cases/bench/phase_shift.patch, a
phase decode one core cycle early, to a copy of the RTL, and the workload run stops on the new capture assertion::

  [1552000] %Error: abi_transfer.sv:203: Assertion failed in gesso_abi_tb.dut.front.transfer: 'assert' failed.

The same patch on the RTL before the repair, with the old assertion (capture enable implies phase 0), passes the
whole workload run (BENCH PASS, verdict latency 5), so the old assertion could not see a capture on the launching
edge.

With the learn request one clk_pkt cycle later, the capacity fill at 6 idle cycles after each ACK overflowed the
learn queue once near the end at both levels (one LEARN_FAIL, BINDINGS one short); with 7 it passes. The interface
allows the drop. With LEARN_VISIBLE_CYCLES at 7, the bench's learn-against-check case failed once on the old RTL and
twice on the new one, and passes at 8 on both; the interface states 9, from the walk-step derivation, and the bench
now uses 9.

``signoff run signoff/gesso_abi.toml --only lock,design,bench,mutants,coverage`` on commit bffd2de: 5 passed (bench
17 of 17 items, coverage, mutants 2 of 2 items). The draw moved with the RTL: survivors 9, 18, 29 (all logic) and 94
(control). The twelve runs took 68 s at a machine load of about 16, against the 40 s note.
