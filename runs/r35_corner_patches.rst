r35: corner patches after detailed routing
==========================================

Run r35 is ``make signoff NUM_CORES=12`` at commit 46db75b, on a checkout whose build folder started as a copy of
run r33's. The stages up to the detailed route kept run r33's results, since their keys were unchanged. The repair
stage ran again with its new first step (flow/route_corners.py), followed by the final stage, the sign-off and our
own checks.

Cause
-----

Run r33's sign-off found one M3.S.6 marker (corner to corner under 20 nm) between nets _017832_ and net21239, and the
routing check found the same place. Two VIA23 landings on neighbouring M3 tracks end there, one at y = 147.083 um on
the track at x = 39.816 um and the other at y = 147.091 um on the track at x = 39.798 um. They are 18 nm apart across
the tracks and 8 nm along them, so 19.7 nm corner to corner.

The technology LEF gives M2 and M3 this rule (LEF58_CORNERSPACING, 0.02 um), but the detailed router does not hold
its wires to it. None of its pass reports in run r33 lists a corner item. Its own checker (``drt::check_drc``), run
on r33's routed database, reports 438 items, 42 of them corner spacing (15 on M2, 20 on M3, 5 on M4, 1 each on M5
and M6). Of the 34 on M2 and M3 between two nets, 33 are corners of single rectangles that lie inside the drawn
metal, such as a via landing under its own wire, and one is the marker above. The kit's deck, run as a probe on the
whole of r33's GDS with its two corner rules (M2.S.6 and M3.S.6), found only that one marker. The sign-off's deck
sampled 139 of 693 windows, and that place happened to lie in one of them.

Fix
---

The repair stage now starts with flow/route_corners.py. It runs the checker on the routed database, and for each
corner item between two nets on M2 or M3 whose corners lie on the outline of the drawn metal, it adds a patch to one
net's wire that carries its line end one wire width past the other end. The two ends then run side by side at the
track spacing, which the rules allow. A patch that would come within the spacing of another shape beside it, or within
the end-to-end spacing ahead of it, is not made, and the other net's end is carried instead. If neither can be
carried, the item is left and the check below fails. A second session runs the checker on the patched database and
fails if a corner item between two nets is left or any new item appears. The checker keeps the wires that it read
first, so the same session cannot check its own patches. In the first trials it reported the same items after patching
as before.

.. code-block:: text

   Route corners: 438 checker items (before)
   Route corners: 6 corner items between two nets on other layers left as they are
   Route corners: net21239 carried over on M3 to (39816 147055) - (39834 147109)
   Route corners: 1 corner items between two nets patched, 33 inside the drawn metal, 0 without a patch
   Route corners: 437 checker items (after)
   Route corners: no corner item between two nets left on M2 and M3, no new checker item

Run on r33's unpatched route, the check step fails as it should:

.. code-block:: text

   Route corners: after patching: Corner Spacing between net:_017832_ and net:net21239 at (39798, 147083, 39816, 147091) on M3
   Route corners: 1 corner items between two nets left, 0 new checker items

Each step reads the whole die into the checker: 1 min 50 s to 2 min 45 s and 25.2 GB at 8 threads. Two such steps
must not run side by side on this machine. The first attempt at this run was stopped by the kernel's out-of-memory
killer when a probe of the check step ran beside its patch step, and gave no verdict.

Two reroutes were tried first and stopped. With the net's wires removed and every net's guides kept, the router
assigned tracks to all 528,017 vertical wires again, which is a new route of the whole design. With the guides of
every other net removed, it routed only the one net, but its first pass swept the whole die in about 6 minutes and
found 205 violations among the old wires, which four more passes brought only to 187.

Sign-off
--------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1067 s
           fail pending/rule/M3.S.6: nothing fails under the pending row gesso_abi:drc:rule/M3.S.6: remove the row
   FAIL  routing      6 of 7 items passed, 1253 s
           fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row gesso_abi:routing:rules/Corner_Spacing/M3: remove the row
   SIGNOFF FAIL gesso_abi (not signed off): 26 passed; failed: routing, drc

The marker is gone, and drc and routing fail only on the two pending rows that named it, which commit a099d6a
removes. The kit's two corner rules, run as the same probe on the whole of this run's GDS (6 min), find no marker. Every other check passes. The patch adds one 54 nm piece of M3 and moves no cell, so the sign-off figures
(runs/signoff.csv) are the same as run r33's, and so are our own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - r33
     - r35
   * - setup, SS (ps)
     - +2.1
     - +2.1
   * - hold, FF (ps)
     - +5.8
     - +5.8
   * - std-cell area (um2)
     - 17,600.3
     - 17,600.3
   * - corner items between two nets on M2 and M3 (router's checker, whole die)
     - 34 (1 on the metal's outline)
     - 33 (none on the outline)
   * - DRC markers judged
     - 1 (M3.S.6)
     - 0

Not covered
-----------

The six corner items between two nets on M4 to M7 are left. Those layers carry only the CORNERONLY form of the rule,
which the kit's deck does not check and the routing check did not count. The stage relies on the router's checker
to find corner items, and a corner that the checker missed would not be patched.
