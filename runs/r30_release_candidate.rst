r30: run r26's route repaired again, the layout of release 1.0
===============================================================

Run r30 is ``make signoff NUM_CORES=12`` at commit e607b99 in run r26's build folder. The stages from synthesis to
detailed routing kept run r26's results, since their inputs had not changed. The repair after routing, the final
stage, the sign-off command and our own checks ran again. The change against run r26 is in the repair: the
threshold-voltage repair had also resized place18019 (BUFx10 to BUFx12f), whose pins its wires then missed; now it
gives that cell its own master back and repairs again::

    Route repair: 1 cells of another size taken back (place18019)
    Route repair: 0 cells of another size taken back ()
    Route repair: after repair, before the swaps are made on the routed database
      slow: setup 2.3 ps (TNS 0.0 ps), hold 27.9 ps
      fast: setup 195.1 ps (TNS 0.0 ps), hold 3.0 ps
    Route repair: 93 threshold-voltage swaps written

Sign-off
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1557 s
   PASS  electrical   13 of 13 items passed, 1836 s
   PASS  parasitics   3 of 3 items passed, 1838 s
   PASS  slack        45 of 45 items passed, 1848 s
   FAIL  drc          3 of 4 items passed, 2290 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ... : 23nm' at (48.49, 79.21)
   PASS  routing      6 of 6 items passed, 2399 s
   ERROR mutants      0 of 1 items passed, 320 s
           error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=reset_min.sh: Text file busy
   PASS  clocks       22 of 22 items passed, 3678 s
   SIGNOFF FAIL gesso_abi (not signed off): 26 passed; failed: mutants, drc

The mutant check did not start its bench: the command's own harness found its script still open for writing
(Text file busy). The same draw passed in run r26 on the same RTL and bench, and we ran the check again on its own
(``signoff run signoff/gesso_abi.toml --only mutants --out build/so_mut_r30``)::

    PASS  mutants      2 of 2 items passed, 267 s
            note: survivors 8 (all), 17 (all), 94 (control), 96 (control)

The draw catches 28 of 30 mutants, and 18 of 20 in control logic (run r27 for the survivors).

The open net of run r26 is gone (lvs, parasitics and routing pass). The V1.S.2 marker remains, since the wires are
those of run r26; it stands in signoff/pending. Run r29 tried the other way out, a repair that routes the whole
design again, and lost setup.

Figures of the sign-off (runs/signoff.csv): setup slack +2.3 ps, hold slack +3.0 ps, power 128.1 mW, cell area
17,558.4 um2, 85,825 synthesized cells, 102,998 timed endpoints. The gate-level bench on the final netlist prints
``FIGURE mpps 390.3`` and ``FIGURE verdict_latency 4`` in its workload run. The figures at setup and hold rest on the
typical-only SRAM views where a macro path is involved and are estimates there.

Our own checks
--------------

``make signoff`` ran every check of ours beside the sign-off command, and each failed on its damaged input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - checks/clock_measure.tcl
     - pass: insertion at SS 293.3 ps (clk_core, falling edge at an SDFL), 281.4 ps (clk_pkt), 179.1 ps (clk_apb);
       at TT 238.3, 217.9 and 138.2 ps; skew 46.0 ps in clk_core and 47.0 (rising) and 52.9 ps (falling) between
       clk_core and clk_pkt at SS; worst clock pin slew at TT 38.1 ps. In shift 12,303 gated sinks are noted
   * - checks/hold_cells.tcl
     - 3.99% (9,606 cells, 700.3 um2 of 17,558.4 um2): clock crossing 1,597 cells (0.66%), macro pins 2 (0.00%),
       scan 3,869 (1.61%), other 4,138 (1.72%)
   * - checks/vt_share.tcl
     - 6.58% SLVT
   * - checks/utilization.tcl
     - 51.94%
   * - checks/scan_flush
     - pass, every chain shifts one cycle per flop
   * - checks/xprop
     - pass, no control output unknown after reset

We traced each hold cell that is neither scan nor macro (5,735 cells, the crossing and other classes together)
through buffers to its first load on run r30's database, and grouped the loads by unit:

.. list-table::
   :header-rows: 1

   * - First load
     - Cells
   * - D pins of the header receiver's input registers (front.header_rx)
     - 3,572
   * - D pins of the transfer's capture registers (front.transfer)
     - 981
   * - option walker, read-pointer synchronizer, APB bridge and the inspection registers
     - 324
   * - other single cells
     - 858

So the "other" class is mostly the hdr_data and hdr_meta input paths. Their minimum input delay of 0 counts from
clk_pkt's mean clock arrival, and an input register whose clock comes later than that mean needs its port path
delayed at FF, about three cells per bit of the 1,088. The specification's budget planned 1,600 cells for the inputs.
The transfer's capture registers take the clk_pkt to clk_core crossing, which shift mode times on one edge.

Worst paths
-----------

From the sign-off reports of this run:

.. code-block:: text

   func SS setup:  core_regs.inject[0] -> binding_table.way[0].bank[1].word[0].u_site.column_data[41]
                   arrival 1,032.7 ps, required 1,035.0 ps, slack +2.3 ps
   func FF hold:   front.transfer.capture_tag[6] -> inspect.rate_limiter.buckets[39].bucket_full_at[7]
                   arrival 183.8 ps, required 180.8 ps, slack +3.0 ps
   shift FF hold:  the same path, slack +3.0 ps
   shift SS hold:  slack +23.4 ps

Hand-off views
--------------

``make handoff-views`` and ``make handoff-check`` at the release commit, on this run's final database (build folder
build/handoff_r30). The shift models now leave scan_en free, and have arcs at all 32 scan ports (run r26's had none
at 15). The LEF matches the GDS outline and pins, and the functional models match the layout's own timing of the
boundary paths within 0.4 ps at SS and FF.
