r23: the whole flow with our own clock trees, stopped in detailed routing
=========================================================================

Run r23 is commit 6a937f6 built with ``make route`` from an empty flow folder at 12 threads (13 for the route):
the option walker of run r21, the fixed outline with 2.16 um between the table's macro rows, the power grid of run
r20, the scan stitch with a lockup latch before each falling-edge piece, a buffer on each scan input, and the clock
trees of run r22 with double-width, double-spaced trunks. Run r18's layout was kept aside for the records.

The tree stage stopped once on its first try::

    [ERROR EST-0104] inconsistent parasitics state
    Error: cts.tcl, 20 EST-0104

The scan input buffers were inserted right after the restitch had changed the scan nets, before the parasitics
were estimated again. One ``estimate_parasitics -placement`` before them fixed it, and the stage ran again from the
placed database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis to placement
     - 27 min
     - 85,839 cells synthesized; 51.9% at the floorplan; the floorplan check passes (8 keep-out gaps, the new row
       gaps among them)
   * - Clock trees and repair
     - 13 min
     - clk_core 552 leaf buffers, 210 gates with 775 copies; clk_pkt 64, clk_apb 18 leaves; 4 lockup latches;
       6,060 hold cells (441.8 um2, 2.57%); setup met on the placement estimate
   * - Global route and repair
     - 56 min
     - no overflow (25.9% of tracks); 4,275 hold buffers; setup -13.8 ps (TNS -111.5 ps), hold +13.6 ps
   * - Detailed route
     - 22 min for 7 passes, 20.5 GB
     - stopped after pass 6 with 1,034 violations

The hold repair at the global route kept 25 ps of margin. 21,657 endpoints fell under it, mostly scan inputs, and it
spent 2,801 s of the stage's 3,340 s before it stopped at its bound of 4% of the instances, with 13.6 ps left on
every endpoint.

The gate-copy pile of run r18 is gone. In the box (x 51 to 59, y 136 to 156 um) that held 60 clock gates and 92
clock buffers after r18's tree, r23 has 9 gates and 1 buffer; the densest 8 x 20 um box holds 64 clock cells
(r18: 184), and 66 nets carry the trunk rule (r18: 1,538).

Clock arrivals at the global route
----------------------------------

Read on the global-route database with the flow's constraints and its 5% late derate, at the slow corner (an
estimate before extraction).

.. list-table::
   :header-rows: 1

   * - Clock
     - Rising edge, ps
     - Falling edge, ps
   * - clk_core
     - 277.3 to 331.8
     - 294.4 to 350.9
   * - clk_pkt
     - 342.7 to 352.8
     - 372.6 to 381.9
   * - clk_apb
     - 194.6 to 215.3
     - 213.2 to 233.3

clk_pkt came 45 ps late: its six root delay buffers had been set against clk_core's mean arrival on the placement
estimate (307.9 ps), which puts every clock wire on M5, while the global route, with the trunk on M6 and M7, read
clk_core 40 ps earlier. The skew between clk_core and clk_pkt sinks then reads 76 ps on the rising edge and 88 ps
on the falling edge, and clk_pkt's falling edge 381.9 ps. clk_core's own falling edge reaches 350.9 ps. The worst
register clock pin slew at the slow corner was 65.4 ps, with 18 pins over 60 ps.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - 0
     - 32,992
     - 7 min 14 s
   * - 1
     - 5,072
     - 7 min 6 s
   * - 2
     - 3,946
     - 3 min 47 s
   * - 3
     - 1,434
     - 1 min 48 s
   * - 4
     - 1,226
     - 53 s
   * - 5
     - 1,141
     - 51 s
   * - 6
     - 1,034
     - 46 s

The first two passes took 14 minutes against run r18's 78, at 20.5 GB against 41.8 GB. After pass 5, 1,131 of the
1,141 violations were ``Rect Only`` markers, 1,063 of them on M5, all on the trunk nets (48 on clk_core_trunk_1_1
alone), for example::

    violation type: Rect Only
        srcs: net:clk_core_trunk_1_0
        bbox = (85.8240, 81.0400) - (85.8480, 81.0880) on Layer M5

M4 to M7 allow only widths of 1, 5, 9 and more times the minimum (LEF58_WIDTHTABLE) and only rectangles
(LEF58_RECTONLY). The trunk rule's double width (0.048 um on M5) is neither; where such a wire met a via or a
minimum-width piece it left a notch that no later pass could remove. The route was stopped in pass 7.

Fix and next run
----------------

The trunk rule keeps double spacing only, which run r18's tree builder used and routed. The tree stage now reads both
clocks once on a global route as well as on the placement estimate and moves clk_pkt's root target by the
difference, and the global-route hold repair keeps 15 ps, bounded at 3%. Run r24 builds these from run r23's placed
database.

Not done in r23: extraction, repair after routing, the final stages and sign-off.
