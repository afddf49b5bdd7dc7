r20: a denser M8 mesh for the drop at the event queue
=====================================================

The sign-off run of r18 measured a static drop of 2.79% on VDD and 2.63% on VSS against the specification's 2% per
rail, worst at the event queue's register files in the south strip. Since the block's drop shares the limit with the
top's, we aim for 1.5% at most. Run r20 rebuilds only the power grid (flow/pdn.tcl) and judges it on the placed
database of r18. It made no new layout.

Cause
-----

The one grid change since run r15b (1.49% and 1.32%) is the cap of four rows of cuts on the M5-to-M8 via stacks,
made to keep their M6 pads at 0.288 um where full stacks left them 1.536 um tall (M6.W.2 allows 0.64 um). A capped
stack has 4 cuts on each of V5, V6 and V7 where a full one had 20, about 7 ohm against 1.4. Each register file
draws 4.5 mW (the typical view's 3.5 mW and the specification's 1 mW) over 8.4 x 33.6 um on the core's south edge.
Its current reaches the mesh through two M5 straps and the stacks where they cross M8, and with M8 straps every
21.6 um only four stacks a net lie over each macro (12 or more with the grid below).

Method
------

We ran analyze_power_grid on build/flow/results/asap7/gesso_abi/base/3_place.odb with the sign-off run's model.
Each instance takes its power from r18's workload report (build/signoff/gesso_abi/power/instances.tsv), with 3 mW
added to each fakeram_256x128 and 1 mW to each fakeregfile_128x64. The layers take the sign-off run's resistances
(0.401 ohm a square on M8 and M9), and each net is fed over its M9 pins. The placed database matches 98,987 of
99,019 instances, 105.2 mW of the 117.0 mW at sign-off, since the clock tree and the hold buffers come later.
With r18's own grid it reads 2.76% and 2.59% against sign-off's 2.79% and 2.63%, at the same macros, so the placed
figures run about 1% (relative) low. For each variant the supply wires and pins of VDD and VSS were removed, the
candidate grid script was sourced and pdngen was run.

Variants
--------

M6 tracks counts the horizontal M6 tracks (of 337 in each 21.6 um of height) that the stacks' pads cut at every M5
strap of their net. A pad blocks about 7 tracks at 0.288 um, 12 at 0.600 um and 27 at 1.536 um. The worst place is
the register file event_queue.macro_half[0] (65.8, 19.1 um) on VDD and macro_half[1] (74.2, 18.7 um) on VSS, except
where noted.

.. list-table::
   :header-rows: 1

   * - Grid
     - M6 pad (um)
     - M6 tracks
     - VDD (%)
     - VSS (%)
   * - r18: M8 every 21.6 um, 4 rows
     - 0.288
     - 14
     - 2.76
     - 2.59
   * - r15b: full stacks
     - 1.536
     - 54
     - 1.47
     - 1.31 (table macro at 192.1, 279.7 um)
   * - 8 rows
     - 0.600
     - 24
     - 2.13
     - 1.99
   * - M8 every 10.8 um
     - 0.288
     - 28
     - 1.84
     - 1.70
   * - M8 and M9 every 10.8 um
     - 0.288
     - 28
     - 1.62
     - 1.54
   * - M8 every 10.8 um, 8 rows
     - 0.600
     - 48
     - 1.42
     - 1.30
   * - M5 straps 0.216 um wide (3 columns of cuts)
     - 0.288
     - 14
     - 1.53
     - 1.35 (table macro at 192.1, 279.7 um)
   * - M5 straps 0.216 um wide, M8 every 10.8 um
     - 0.288
     - 28
     - 1.01
     - 0.88
   * - M8 every 7.2 um, at four offsets
     - 0.288
     - 42
     - 1.26 to 1.42
     - 1.12 to 1.28
   * - M8 every 5.4 um (0.8 um wide)
     - 0.288
     - 56
     - 1.28
     - 1.09
   * - M8 every 5.4 um (1.2 um wide), at four offsets
     - 0.288
     - 56
     - 1.03 to 1.17
     - 0.92 to 1.01
   * - Chosen: M8 every 5.4 um, 1.2 um wide, offset 1.35 um
     - 0.288
     - 56
     - 1.03
     - 0.92

The offsets stand in for macros that move against the straps, such as the table macros once a gap opens between
their rows. Wider M5 straps were the cheapest on M6, but they widen the M3 pads of every M2-to-M5 stack from 0.09 to
0.198 um (the r15 route found 585 M3 spacing violations beside those stacks), bring new V4 vias, and take M5
tracks, which carry a quarter of the signal wire. M8 every 7.2 um leaves too little margin at its worst offset.

Chosen grid
-----------

M8 straps are now 1.2 um wide every 5.4 um (1.5 um apart), so every M5 strap meets four times as many capped stacks.
M5, M9, the block pins and every via stack keep the geometry that r18 passed its checks with. The stacks cut as many
M6 tracks as r15b's full stacks did, which r15b routed with, and M6 carried 92,071 um of r18's wire, about 9% of its
track length. The M7 pads are 0.032 um wide on the tracks above the M5 straps, which the stacks already cut every
21.6 um.

The IR analysis with flow/pdn.tcl on the placed database:

.. code-block:: text

   Net              : VDD
   Total power      : 1.05e-01 W
   Worstcase IR drop: 7.20e-03 V
   Percentage drop  : 1.03 %
   Net              : VSS
   Worstcase IR drop: 6.46e-03 V
   Percentage drop  : 0.92 %

The floorplan's PDN step ran with ORFS's own script on a copy of r18's 2_3_floorplan_tapcell.odb and gave no PDN
warning. check_power_grid there finds 130 tie cells of the register files' modules that are not yet legalized, which
r18's own database shows too. With those set aside, and on the placed database with the new grid, both nets pass
(``[INFO PSM-0040] All shapes on net VDD are connected.``, likewise VSS).

Measured on the shapes of the PDN step's database:

.. list-table::
   :header-rows: 1

   * - Item
     - r18
     - r20
   * - M5-to-M8 stacks per net
     - 555
     - 2,183
   * - M6 pads (um), tallest
     - 0.054 x 0.288, 0.288
     - 0.054 x 0.288, 0.288
   * - M6 pads over 0.64 um, VDD/VSS pads touching
     - 0, 0
     - 0, 0
   * - M7 pads (um)
     - 0.032 x 0.288
     - 0.032 x 0.288
   * - V5, V6, V7 cut pitch and smallest gap (nm)
     - 78, 46
     - 78, 46
   * - V8 cut pitch and smallest gap (nm)
     - 114, 74
     - 114, 74
   * - M8 straps per net
     - 15 (1.6 um)
     - 59 (1.2 um)

The deck asks for 33 nm between V5 cuts, 45 nm on V6 and V7, and 57 nm on V8.

Not run
-------

No layout was routed with the new grid, so its cost on M6 is estimated from track counts, not from the router. No
sign-off IR or DRC run was made on it. The drop figures come from the placed database without the clock tree and
hold buffers, and they are estimates, since the macros' power rests on the typical-only SRAM views and the
specification's figures.
