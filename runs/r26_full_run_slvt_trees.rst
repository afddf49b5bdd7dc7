r26: make signoff from an empty build folder, with SLVT clock trees
===================================================================

Run r26 is ``make signoff NUM_CORES=12`` on a clean checkout of commit 68ac0db in an empty build folder, the first
whole run in one piece. It built the layout from the committed files to GDS in 2 h 37 min, then ran the sign-off
command with ``--record`` and our own checks beside it.

Changes since run r25
---------------------

- Clock-tree cells are SLVT (root, trunk, leaves, gate copies). On run r25's routed tree the swap alone took
  clk_core's insertion at SS from 356.3 to 314.0 ps (doc/design_review.rst, C6 and C7 for the review of it).
- Leaves hold at most 24 clock pins within 35 um (before 28 within 40 um), for clock pin slew at TT.
- Tree nets are named apart from their drivers in the tree script itself.
- The flow constraints repair the scan inputs for hold 25 ps earlier than shift mode times them (r25: scan_in[14]
  repaired to +9.8 ps at the global route missed by 9.9 ps at sign-off).
- repair_design at the global route keeps 15% of slew and 10% of capacitance margin (r25: 14 pins 10% over the
  slew limit after extraction).
- The clock measurement reads a sink's insertion on the edge that times it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - Synthesis and floorplan
     - 6 min
     -
   * - Placement
     - 21.5 min
     -
   * - Clock tree
     - 27 min
     - 591 leaf buffers and 931 gate copies in clk_core; 4 delay buffers at the clk_pkt root; 6,384 hold cells
       (2.69% of the cell area)
   * - Global route and repair
     - 51.7 min
     - hold repair stopped at its bound of 3,222 buffers (RSZ-0060) with 7.1 ps worst hold and -0.7 ps setup in
       the flow's view
   * - Detailed route
     - 29.8 min, 20.8 GB
     - 30,173 violations after pass 0, then 3,593, 2,059, 48, 4, 3 and 0
   * - Repair after routing
     - 5.5 min
     - flow's view at the slow corner: setup -44.4 ps before, +2.3 ps after 94 threshold-voltage swaps
   * - Final and GDS
     - 15 min
     -

Clock trees
-----------

checks/clock_measure.tcl on the final layout (SS, late derate):

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r26
   * - clk_core insertion (falling edge at the table's SDFL registers)
     - 356.3 ps
     - 293.3 ps
   * - clk_pkt insertion
     - 327.1 ps
     - 281.4 ps
   * - clk_apb insertion
     - 210.2 ps
     - 179.1 ps
   * - Skew inside clk_core
     - 63.9 ps
     - 46.0 ps
   * - Skew between clk_core and clk_pkt (rise, fall)
     - 59.9, 64.1 ps
     - 47.0, 52.9 ps
   * - Worst clock pin slew at TT
     - 60.1 ps
     - 38.1 ps

The check itself failed in the run with 36,909 misses, all of them in shift mode: OpenSTA passes no rising edge
through a clock gate whose SE is held at 1, so the 12,303 gated sinks had no rising arrival there, and the new
active-edge reading counted each as a miss. The check now notes those sinks in shift and measures them in function
mode; run again on r26's database at SS in both modes it passes with the figures above.

Sign-off
--------

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 690 s
           fail opens: 1 of 104319 nets open: net18018 (place18019/Y on M1 at 37.784 203.886 um does not reach _139032_/A1)
   FAIL  parasitics   0 of 3 items passed, 1445 s
   FAIL  drc          3 of 4 items passed, 1661 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ... : 23nm' at (48.49, 79.21)
   FAIL  routing      4 of 6 items passed, 2219 s
           fail opens: 1 of 104317 signal nets open: net18018 ...
           fail rules/Min_Area/M1: 1 ... net18018 at 37.881 204.039 um

The open net is one cell: the threshold-voltage repair after routing also resized place18019 from BUFx10 to
BUFx12f, whose output pin lies elsewhere, and the swap session put the new master on the routed wires. The repair
now gives such cells their own master back and repairs again, and the swap session stops on any size change.

The V1.S.2 marker lies among five clock-gate copies of the transaction table within 2 um (x 47 to 51 um, y 78.6 to
79.9 um). It is a rule the router does not model, and the deck found it in one of the 139 windows that it checks.

The electrical, slack and clocks checks failed only because their pending rows from run r25 no longer had a miss
under them: hold in shift, the slew limits and the clock slew are met at every corner. The verdict::

    SIGNOFF FAIL gesso_abi (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, slack, clocks, electrical

Figures of the sign-off (runs/signoff.csv of the run): setup slack +2.3 ps, hold slack +3.0 ps, power 128.1 mW,
cell area 17,558.5 um2, 85,825 synthesized cells, 390.3 Mpps and a verdict latency of 4 clk_pkt cycles on the
gate-level netlist.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - checks/hold_cells.tcl
     - 3.99% (9,606 cells, 700.3 um2): clock crossing 1,597, macro pins 2, scan 3,869, other 4,138
   * - checks/vt_share.tcl
     - 6.58% SLVT (r25: 4.54%; the tree cells)
   * - checks/utilization.tcl
     - 51.94%
   * - checks/scan_flush, checks/xprop
     - pass
   * - checks/clock_measure.tcl
     - failed in shift as described above; passes when run again with the corrected check
   * - damaged cases
     - every check fails on its damaged input; the hold-cell case now takes seconds

The hand-off views were built on this run (``make handoff-views``), and ``make handoff-check`` passes (LEF against
GDS, Liberty against the layout's own timing at SS and FF).
