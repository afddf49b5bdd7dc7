r39: first synthesis of the four-way derivative, its outline and the open bank site
====================================================================================

Run r39 is the first build of ``gesso_abi_w4``, the frozen RTL at WAYS = 4 under its own top cell (commits 4764b78 to
a6cb2c6). It synthesized the level, fixed its outline, and placed it twice, once with each of the two bank-site plans
that the plan allows, to decide which site stays open. Each was run with ``make place LEVEL=gesso_abi_w4
NUM_CORES=4``, the second plan in a build folder of its own with ``TABLE_OPEN_SITE=west_middle``.

Synthesis and outline
---------------------

.. code-block:: text

   Chip area for module '\gesso_abi_w4': 36944.344640
   92005 cells (91,987 standard cells and 18 macros), 1 min 52 s

The WAYS = 3 synthesis of the same RTL gives 85,825 standard cells and 13,115 um2 of them, so the fourth way adds
7.2% of cells, as the trial of run r01 found. At the floorplan, after the scan swap and the taps:

.. code-block:: text

   core 217.3 x 350.2 um, 76094.9 um2
   cells    92182     16276.2 um2
   taps     10530       307.1 um2
   macros      18     23033.5 um2
   utilization 52.06%, target 52% +- 2 points

That outline (die 221.616 x 354.586 um, west edge 1.6 times the north edge) was kept, with one correction after the
placement below. Its core top at 352.35 um lay on the row grid but not on the 0.048 um M4 track grid, to which
place_macro snaps, so the table array stood 18 nm above the core and the floorplan check failed (``FAIL array: table
array is not flush with the north and east core edges``). The core top is now 352.08 um, on both grids, and the
floorplan fills the core to 52.1%. Both placements below were made on the first outline; 18 nm does not move their
timing.

The open bank site
------------------

Design review finding D1: the site left open decides how far the check logic sits from the farthest channel. We timed
both plans at SS on the placed database, with scripts/report_array_paths.tcl for the array-wide classes, and read
run r36's placement (WAYS = 3) with the same script for reference. Reach is the Manhattan distance from startpoint to
endpoint.

.. list-table:: Worst setup slack at SS after placement, ps (reach, um)
   :header-rows: 1

   * - Class
     - WAYS = 3 (run r36)
     - South-west open
     - West-middle open
   * - Anything into the column stages' write data
     - -64.0 (251), -57.5 (292), +6.5 (147)
     - -174.4 (341), -174.8 (334), -191.0 (360), -101.3 (190)
     - -220.1 (156), -219.5 (152), -247.2 (222), -141.3 (110)
   * - core_regs.inject into the write data
     - +26.3, +29.9, +44.3
     - -87.1, -96.9, -104.2, +38.8
     - -121.3, -120.7, -148.5, -42.5
   * - Read register through SEC-DED into the response
     - +26.4, +12.9, +19.8
     - +30.7, -23.7, +10.1, +48.9
     - -42.1, -80.2, -104.4, -6.4
   * - clk_core WNS / TNS / endpoints
     - -66.8 / -4,792 / 377
     - -191.0 / -24,587 / 660
     - -247.2 / -90,946 / 1,941

Figures are by way, 0 to 3. With the south-west site open the worst write-data path runs from the forward buffer
(check_learn.forward, placed at 119.6, 82.8 um, under the array's south row beside the core registers) to way 2's
channel in the north-east. With the west-middle site open the placer does not gather the check logic into that site,
which macros close on three sides, and every class is worse, the decode worst of all. We keep the south-west site open,
as the plan has it. Neither plan keeps the array-wide paths within the released reach at placement: the core is 30 um
taller, and the logic that feeds the write data sits under the south row. Those paths are repaired after the clock
tree, which at WAYS = 3 took -66.8 ps at placement to +2.1 ps at sign-off, and the first full run (r40) shows what is
left.

Register-file straps
--------------------

Design review finding D2. At 0.30 of the core width, the released rule, register file 0 would lie under one VDD and one
VSS strap. The floorplan check, run on r39's placement with the pair moved back to that position, reports:

.. code-block:: text

   event_queue.macro_half\[0\].regfile.storage: 1 VDD straps
   FAIL straps: event_queue.macro_half\[0\].regfile.storage is under 1 M5 straps of VDD, not two
   event_queue.macro_half\[0\].regfile.storage: 1 VSS straps
   FAIL straps: event_queue.macro_half\[0\].regfile.storage is under 1 M5 straps of VSS, not two

flow/macros.tcl now moves the pair east from that position to the first one where both files lie under two straps of
each net, wholly over their supply bars: 5.092 um at WAYS = 4 (x = 72.441 um) and 0 at WAYS = 3, whose released
position already qualifies. The check then counts two straps of each net over each file at both levels, and its
damaged case in CI (the pair moved 0.3 um east) fails on run r36's placement.

Power grid
----------

Design review finding D3. scripts/grid_drop.tcl gives the macros the sign-off's power (6.3 mW for each 256x128 macro
and 4.5 mW for each register file) and spreads the standard cells' power over their area, since the workload's activity
comes only with the final netlist.

.. list-table:: Static drop, VDD / VSS
   :header-rows: 1

   * - Database
     - Power
     - Placed estimate
     - Sign-off
   * - Run r36 placement, WAYS = 3
     - 84.6 + 43.5 mW
     - 1.02% / 0.92%
     - 1.67% / 1.47% (run r36's final layout)
   * - Run r39, south-west open
     - 109.8 + 46.0 mW
     - 1.02% / 0.96%
     - about 1.67% / 1.57% (estimate, times 1.64)
   * - Run r39, west-middle open
     - 109.8 + 46.0 mW
     - 1.02% / 0.96%
     -

The released block's ratio of sign-off to placed figure, 1.64, puts the derivative at about 1.67%, 0.33 points under
the limit, so the released grid is kept. The worst node stays at the register files, which the strap rule puts where
they were at WAYS = 3. The 46 mW of standard cells is our estimate (the released block's 43.5 mW scaled by the cell
area); the sign-off's own figure comes from the workload on the final netlist.

Clock sinks
-----------

For the clock-tree budget, the placed clk_core sinks number 24,576 (22,909 at WAYS = 3), their centre lies 105 um from
the clk_core pin (79 um), and the farthest sink is 298 um from the centre (253 um). The budget derived from these
figures is in the specification (Clock-tree budget at WAYS = 4).

Not checked
-----------

The placements were not routed, so congestion in the bank channels was read only as the placer's overflow, and the
grid estimate rests on area-weighted power. The second plan's database was kept only for this comparison.
