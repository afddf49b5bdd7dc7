r31: make signoff from an empty build folder, clock-gate clock pins on M2
=======================================================================

Run r31 is ``make signoff NUM_CORES=12`` on a clean checkout of commit 0f234fa in an empty build folder. It built the
layout from the committed files to GDS in 2 h 45 min, then ran the sign-off command with ``--record`` and our own
checks beside it.

The V1.S.2 marker
-----------------

Runs r26 and r30 share one route, and their sign-off DRC found one marker::

    fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm'
    at (48.49, 79.21) in gesso_abi

We read the two cuts from the window's GDS and the cell from the database. Both belong to the clock pin of
inspect.txn_table.entries[40].record_gate.gate (ICGx8DC_ASAP7_75t_SL, mirrored). One is the cell's own V1 at the west
end of its M2 clock strap (x 0.248 to 0.266 um in the cell). The other is a router via, one M2 track higher, that
takes the same pin on its M1 stub at x 0.270 to 0.288 um. The cuts stand 4 nm apart across and 18 nm apart up, so their
corners are 18.4 nm apart, against 23 nm. The technology LEF gives V1 only a spacing of 18 nm, so the router saw
nothing wrong.

To see whether the sampled windows hid others, a probe over run r30's routed database (an OpenROAD Python script, not
kept in the repository) compared each of the 301,103 router V1 cuts with every cell's own V1 cuts and with the other
router cuts. It found five corner pairs under 23 nm, every one a router via on the M1 stub of an ICGx8DC clock pin, at
five of the 1,141 gate copies. The kit's KLayout deck, run on run r30's GDS reduced to M2 and V1, reported 4 V1.S.2
markers over the whole die. We did not trace which of the five pairs it leaves out.

The cause is the cell's pin shape, not the placement of the copies: the clock pin offers the router M1 stubs right
beside its own V1. The flow now reads a copy of the kit's SLVT cell view, written by scripts/cell_pin_access.py at
build time, in which the clock pin of ICGx8DC keeps only its M2 strap and its M1 stubs become obstructions. The router
then has to take the pin on the strap, and has no reason to put a V1 next to the cell's. A small routing test of 12 gate copies
routed clean with the copy, and on run r31's final database the same probe finds no corner pair under 23 nm among
301,184 router V1 cuts.

Other changes
-------------

- Stage keys (scripts/flow_stage.py) now write paths inside the checkout from its root, so that a second checkout of
  the same commit finds the same keys. Run r29 needed a mount namespace to reuse run r26's stages for that reason.
- The pending row of V1.S.2 was removed before the run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - Synthesis and floorplan
     - 8 min
     -
   * - Placement
     - 22 min
     -
   * - Clock tree
     - 29 min
     - as run r26: 591 leaf buffers and 931 gate copies in clk_core, 4 delay buffers at the clk_pkt root; mean
       clk_core arrival at SS 268.5 ps placed (r26: 268.6 ps)
   * - Global route and repair
     - 54.5 min
     - hold repair stopped at its bound of 3,222 buffers (RSZ-0060); flow's view after it: setup -18.4 ps, hold
       +13.5 ps (r26: -0.7 and +7.1 ps)
   * - Detailed route
     - 31.2 min, 20.8 GB
     - 30,674 violations after pass 0, then 3,474, 2,190, 54, 13, 13 and 0
   * - Repair after routing
     - 6 min
     - flow's view at the slow corner: setup -35.4 ps before, +2.0 ps after 90 threshold-voltage swaps (r26: -44.4
       and +2.3 ps)
   * - Final and GDS
     - 16 min
     -

The synthesized and placed design has no ICGx8DC, since the clock-tree stage makes the gate copies of that cell. The
new pin shape moves the pin's centre by 3 nm, and from the clock tree on the layout differs slightly from run r26's.

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1530 s
   PASS  routing      6 of 6 items passed, 1666 s
   PASS  lvs          7 of 7 items passed, 602 s
   PASS  mutants      2 of 2 items passed, 1548 s
   FAIL  electrical   11 of 13 items passed, 815 s
           fail slew/func/SS: 1 pins over; worst _096757_/A1 0.3232 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _096757_/A1 0.3232 ns (at most 0.32)
   FAIL  slack        44 of 45 items passed, 825 s
           fail setup/func/SS: -0.012928 ns (at least 0), check_learn.forward.entry_data[23]$_SDFFCE_PN0P_/QN to
           binding_table.way[1].bank[1].word[0].u_site.column_data[123]$_SDFF_PP0_/D; 1 of 51430 endpoints miss
   PASS  clocks       22 of 22 items passed, 2836 s
   SIGNOFF FAIL gesso_abi (not signed off): 26 passed; failed: slack, electrical

The DRC marker is gone and no other rule fails, and the mutant check ran this time (28 of 30 caught, as in run r27).
Hold is +4.2 ps (FF, both modes), IR drop 1.67% (VDD) and 1.46% (VSS), power 128.1 mW, all estimates where the
typical-only SRAM views enter. The gate-level bench prints ``FIGURE mpps 390.3`` and ``FIGURE verdict_latency 4``.

Two new misses, one endpoint and one pin:

- Setup, -12.9 ps at SS. The repair session had this path at +35.3 ps after its swaps. Its log shows why::

      [INFO RSZ-0051] Resized 89 instances: 0 up, 0 up match, 0 down, 89 VT
      [INFO RSZ-0043] Swapped pins on 1 instances.

  Besides the threshold-voltage swaps, repair_timing swapped the two inputs of the AND2 at the end of this path
  (_110217_), which put the late signal on the faster pin. The swap list carries masters only, so the routed database
  never got the pin swap. Read on the final database with the flow's own extraction, the path is at -12.9 ps, as at
  sign-off. The repair now runs with ``-skip_pin_swap`` and stops if any pin ends up on another net (commit 1549b11).
  With pin swaps allowed again, that stop fires on this run's route, as it must.
- Slew, 323.2 ps against 320 ps at one input pin at SS. The net runs 103 um from front.walker.capture_next[505]
  (an SDFHx1, the scan chain's next flop beside it) to an OAI22 at (11.4, 189.3) um, with 28 fF on it. It reached the
  detailed route at 371 ps, and the repair's swap of the flop to SLVT brought it to 323.2 ps. A threshold-voltage swap
  cannot do more, because the flop is already SLVT, and a larger flop or a buffer needs new wires. The global-route
  repair, which keeps 15% of slew margin, did not buffer the net, so its estimate there was more than 15% low.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - checks/clock_measure.tcl
     - pass: insertion at SS 293.5 ps (clk_core), 281.3 ps (clk_pkt), 180.2 ps (clk_apb); at TT 238.9, 217.9 and
       138.2 ps; skew at SS 44.8 ps in clk_core, 45.8 (rising) and 51.9 ps (falling) between clk_core and clk_pkt;
       worst clock pin slew at TT 36.9 ps
   * - checks/hold_cells.tcl
     - 3.98% (9,589 cells, 699.0 um2 of 17,558.6 um2): clock crossing 1,589, macro pins 2, scan 3,842, other 4,156
   * - checks/vt_share.tcl
     - 6.58% SLVT
   * - checks/utilization.tcl
     - 51.94%
   * - checks/scan_flush
     - pass
   * - checks/xprop
     - pass

Each check also failed on its damaged input in the same run.
