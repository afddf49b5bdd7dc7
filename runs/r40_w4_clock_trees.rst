r40: first clock trees of the four-way derivative
=================================================

Run r40 continued the derivative from run r39's placement with the south-west site open, in its own build folder
(``make cts LEVEL=gesso_abi_w4 NUM_CORES=6``). It was meant to judge the clock trees and the repair before the level's
first ``make signoff`` (run r41), and it stopped after the clock tree.

Core top off the track grid
---------------------------

The floorplan check on the first placement failed:

.. code-block:: text

   FAIL array: table array is not flush with the north and east core edges

The first outline had its core top at 352.35 um, on the row grid from the core bottom but not on the 0.048 um M4 track
grid from the die origin, and place_macro snaps macros to that grid, so the north row of bank sites stood at 268.368
instead of 268.35 um, 18 nm above the core. The released core top, 321.84 um, lies on both. The core top is now
352.08 um (1,296 rows, 7,335 tracks), with the same die, and the check passes on the new placement (0 failures, two
straps of each net over each register file, 16 chains holding all 25,909 scan flops). The placement was made again.

.. list-table:: Placement at SS, clk_core
   :header-rows: 1

   * - Outline
     - WNS (ps)
     - TNS (ps)
     - Endpoints
   * - core top 352.35 um (run r39)
     - -191.0
     - -24,587
     - 660
   * - core top 352.08 um (run r40)
     - -159.1
     - -32,302
     - 920

Clock trees
-----------

With the released tree rules the trees were built as planned (clk_core: 12,253 free registers and 18 macro clock pins
on 698 leaf buffers, 210 clock gates with 944 copies), and the repair met setup and hold on the placement estimate
(-199.1 to 0.000 ps, 1,140 cells resized and 369 buffers; 7,238 hold cells, 2.84% of the cell area). But the trees
missed their targets:

.. code-block:: text

   Clock tree: clk_core slow, 24572 pins, arrival 285.4 to 382.7 ps, skew 97.3 ps
   Clock tree: clk_pkt slow, 1119 pins, arrival 282.8 to 308.4 ps, skew 25.6 ps

The released tree read 266.3 to 324.9 ps (58.7 ps) at the same point and came out at 292.6 ps and 45.1 ps after
routing. The latest sinks were the clock pin of way 2 bank 1's word-0 macro and its channel's registers, in the
north-east corner. Their path ran from the root at the clk_core pin (2.4, 183.9 um) to the top buffer at the centre of
the leaves (74.3, 159.8), then to trunk buffers at (105.0, 246.5), (190.0, 302.7) and (152.4, 331.3), and to the leaf
at (190.0, 351.5): 478 um of wire for 385 um of Manhattan distance. Each trunk buffer sat at the centroid of its
children, and the leaves, a third of which lie in the tall bank channels, were split at the median count, so a group
could take leaves from two channels and its buffer lay between them.

We built the trees alone on the placed database (flow/clock_tree.tcl and a legalization, without the repair) for
four trunk rules. The diamond centre is the point whose farthest leaf is nearest along the routing grid.

.. list-table:: clk_core at SS on the placement estimate
   :header-rows: 1

   * - Trunk rule
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - Released: centroid of the children, median cuts
     - 285.4
     - 382.7
     - 97.3
   * - Diamond centre of the leaves below, median cuts
     - 295.9
     - 374.5
     - 78.6
   * - Centroid of the children, cuts at the widest gap
     - 281.3
     - 368.3
     - 87.0
   * - Diamond centre of the leaves below, cuts at the widest gap
     - 296.1
     - 361.4
     - 65.3

The last rule is now the derivative's (CLOCK_TRUNK_CENTRE = leaves and CLOCK_TRUNK_GAPS = 1 in flow/config_w4.mk).
The released block keeps its rules: its trees built with the changed script read 266.3 to 324.9 ps and 58.7 ps, as in
run r36. With that rule the clock-tree stage gave:

.. code-block:: text

   Clock tree: mean arrival at SS, placed and routed: clk_core 306.0 and 288.5 ps, clk_pkt 194.8 and 188.2 ps
   Clock tree: 6 delay buffers at the clk_pkt root, mean arrival at SS 297.7 ps
   Hold repair: 7722 cells, 562.9 um2, 3.02% of 18624.7 um2 of standard cells
   Clock tree: clk_core slow, 24572 pins, arrival 296.1 to 361.4 ps, skew 65.3 ps
   Clock tree: clk_pkt slow, 1119 pins, arrival 309.5 to 326.6 ps, skew 17.1 ps
   worst slack max 0.05
   worst slack min 10.00

The setup repair started at -200.4 ps and ended at +0.05 ps (1,182 cells resized, 295 buffers). If the routed tree
keeps the released block's ratios to the placement estimate (0.90 for the latest sink, 0.77 for the skew), clk_core
should reach about 325 ps and 50 ps.

What was not run
----------------

The run stopped after the clock tree. A second clock-tree stage, started by ``make grt`` before the first had written
its key, ran the same stage again and was stopped; the database of the first is the one above. Global and detailed
routing of the derivative are first run in r41.
