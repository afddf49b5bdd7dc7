r45: the released level rebuilt from the clock tree to GDS with the derivative's script changes, and signed off
===============================================================================================================

Since run r42 the derivative changed three scripts that the released level's later stages read:
flow/global_route_repair.tcl (commit e524cee, a fanout cap and a setup margin that a level can set), flow/clock_repair.tcl
(commit e2dd6d6, the clk_pkt target offset CLOCK_PKT_OFFSET) and flow/route_corners.py (commit e2dd6d6, line ends inside
their own net's metal). gesso_abi sets none of the new variables, and run r45 shows that its stages still build release
1.1's databases.

The run used a clean checkout of commit e2dd6d6 and a copy of run r38's build folder (release 1.1, 12 threads). Run r42
had rebuilt synthesis, floorplan and placement equal to run r38's, and no file that those stages read has changed since,
so their stage keys were written for the new commit without running them (``scripts/flow_stage.py STAGE ... -- true``).
``make cts``, ``make grt``, ``make repair`` and ``make final``, all with ``NUM_CORES=12``, then ran the stages again.
The detailed route was not run again: its script has not changed, and its input 5_1_grt.odb came out equal, so its key
was written the same way and run r38's 5_2_route.odb was kept.

.. list-table::
   :header-rows: 1

   * - File
     - Against run r38
   * - 4_1_cts.odb, 4_cts.odb
     - equal
   * - 5_1_grt.odb
     - equal
   * - 5_2_corners.odb, 5_2_repair.odb, 5_2_repair_swaps.txt, 5_3_fillcell.odb, 5_route.odb
     - equal
   * - 6_1_fill.odb, 6_final.odb, 6_final.def, 6_final.v
     - equal
   * - 5_2_route.spef, 6_final.spef
     - equal apart from the DATE line of the header
   * - 4_cts.sdc, 5_1_grt.sdc, 6_final.sdc
     - the same lines; two pairs of set_timing_derate lines on the two SRAM cells are written in the other order
   * - 6_final.gds
     - the same layout (klayout's LayoutDiff); 1,116 bytes differ, the time stamps of the library and its cells

write_sdc does not write the derates of library cells in a fixed order: run r42 found 4_cts.sdc equal to run r38's as
a file, and run r45 found its two pairs of lines swapped. The order has no effect on timing.

The clock tree took about 13 min, the global route 37 min and the repair after routing 7 min, beside the
derivative's run r44 on the same machine.

The sign-off command then ran on this build at commit 618f310, which carries the derivative's bench and the shared
sign-off configuration (``signoff run signoff/gesso_abi.toml -D flow=build/flow --record``), with our own checks beside
it (``make checks checks-cases FLOW_DIR=build/flow``). It gave SIGNOFF PASS with 28 checks passing (setup +2.1 ps, hold
+5.8 ps, IR drop 1.67%, 128.1 mW), as run r38 did. Our checks gave the same figures as run r38: vt_share 6.58%,
utilization 51.94%, hold cells 3.97%, scan flush and xprop pass, and clock_measure passes with 0 misses.
