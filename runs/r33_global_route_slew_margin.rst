r33: global-route repair with 30% slew margin
=============================================

Run r33 is ``make signoff NUM_CORES=12`` at commit 72d0641, on a third checkout whose build folder started as a copy
of run r31's. The stages from synthesis to the clock tree kept run r31's results, since their keys were unchanged;
the global route, detailed route, repair after routing, final stage, sign-off and our own checks ran again.

The change is the slew margin of the repair after global routing, 30% where it was 15%. In run r31 the net from
front.walker.capture_next[505] to _096757_/A1 was estimated there at 17.9 fF and 253 ps and came out of detailed
routing at 26.9 fF and 371 ps, so a margin of 15% did not catch it, and the repair after routing could only bring it
to 323.2 ps by giving its driver SLVT (runs r31 and r32).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r31
     - r33
   * - nets buffered for slew after global routing
     - 24 (36 buffers)
     - 140 (233 buffers)
   * - flow's view after the global-route repair, SS setup / FF hold (ps)
     - -18.4 / +13.5
     - -20.7 / +13.5
   * - detailed route
     - 31.2 min, 20.8 GB; 30,674 violations after pass 0, 0 after pass 6
     - 22.8 min, 20.8 GB; 30,765 violations after pass 0, then 3,568, 2,070, 26, 3, 3 and 0
   * - flow's view after routing, SS setup / FF hold (ps)
     - -35.4 / +4.2
     - -33.4 / +5.8
   * - pins over the slew limit after routing
     - 4 (2 nets)
     - 0
   * - flow's view after the repair after routing, SS setup (ps)
     - +2.0 (with the pin swap, -12.9 on the database)
     - +2.1 (95 threshold-voltage swaps)

Sign-off
--------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 645 s
   FAIL  electrical   13 of 14 items passed, 637 s
           fail pending/slew/*: nothing fails under the pending row gesso_abi:electrical:slew/*: remove the row
   FAIL  drc          3 of 4 items passed, 1235 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (39.81, 147.09) in gesso_abi
   FAIL  routing      5 of 6 items passed, 1726 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _017832_ and net21239 at 39.807 147.087 um
   PASS  mutants      2 of 2 items passed, 1247 s
   PASS  clocks       22 of 22 items passed, 2197 s
   SIGNOFF FAIL gesso_abi (not signed off): 25 passed; failed: routing, drc, electrical

The slew miss is gone: the worst pin at SS is _096747_/A1 at 312.8 ps, and electrical fails only on the pending row
that named it, which this commit still carried. Setup is +2.1 ps at SS, as the repair session gave, and hold +5.8 ps
at FF in both modes. The cell area rose from 17,558.5 to 17,600.3 um2 with the 233 buffers.

The new route has one M3 corner-to-corner marker (20 nm) in a sampled window, at (39.81, 147.09) um between nets
_017832_ and net21239, which the routing check also finds. The detailed router finished with no violation, and the
technology LEF gives M3 that rule (LEF58_CORNERSPACING, 0.02 um), so the router should have kept it. The sign-off's
tile checks of runs r31 and r32 also listed M3 corner-spacing items, which their sampled deck windows did not confirm,
so the class is likely in every route and was drawn into a window this time. We have not traced why the router
leaves it; a local reroute of the two nets is the next step. Both items stand in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32
     - r33
   * - setup, SS (ps)
     - +2.0
     - +2.1
   * - hold, FF (ps)
     - +4.2
     - +5.8
   * - worst slew at SS (ps)
     - 323.2
     - 312.8
   * - std-cell area (um2)
     - 17,558.5
     - 17,600.3
   * - hold cells
     - 3.98%
     - 3.97%
   * - clk_core insertion at SS (ps)
     - 293.5
     - 292.6
   * - DRC markers judged
     - 0
     - 1 (M3.S.6)

Our own checks pass: insertion at SS 292.6 ps (clk_core), 280.1 ps (clk_pkt), 179.8 ps (clk_apb); skew 45.1 ps in
clk_core and 45.5 (rising) and 51.4 ps (falling) between clk_core and clk_pkt; worst TT clock pin slew 37.0 ps; hold
cells 3.97% (crossing 1,588, macro pins 2, scan 3,853, other 4,152); SLVT 6.58%; utilization 51.94%; scan flush and
xprop pass. Each failed on its damaged input.

``make handoff-views`` and ``make handoff-check`` pass on this run's final database (build folder build/handoff_r33),
with arcs at all 32 scan ports in the shift models.

Sign-off at the head commit (run r34)
-------------------------------------

Run r34 is ``make signoff NUM_CORES=12`` at commit b59bc04 in a copy of this run's build folder: every stage key was
unchanged, so it ran only the sign-off command and our own checks, with the pending list of that commit (the two
rows of the M3 corner marker, and no slew row). A first attempt at commit 5e2acb2 was stopped by the kernel's
out-of-memory killer at 16:00, because it ran beside this run's sign-off and hand-off views, and gave no verdict.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1076 s
   OPEN  routing      5 of 6 items passed, 1429 s
   PASS  electrical   13 of 13 items passed, 536 s
   PASS  slack        45 of 45 items passed, 543 s
   SIGNOFF OPEN gesso_abi (not signed off): 26 passed; open: routing, drc

Everything that fails is on the pending list, and our own checks pass again with the figures above.
