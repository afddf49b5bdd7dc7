r47: gesso_abi_w4 on the repaired RTL, stopped after the global route
======================================================================

Run r47 is ``make final LEVEL=gesso_abi_w4 NUM_CORES=7`` from an empty build folder on a clean checkout of commit
c50d2ae, with an empty HOME, beside run r46 (gesso_abi, also 7 threads). It is the derivative's first build of the
repaired RTL and the third attempt at the clk_core to clk_pkt skew, with clk_pkt's root aimed 15 ps under its
prediction (CLOCK_PKT_OFFSET = -15, from run r44's edges). The run was stopped in the global-route stage, before its
detailed route, because its sign-off could not have finished in the working time left and its detailed route (about
21 GB) would have shared the memory with run r46's sign-off. Nothing of it is signed off; the figures below are the
flow's own, on placement estimates or the global route.

Synthesis gave 94,009 cells (37,192 um2) against 91,987 in run r44, the commit register, the compare operands and the
empty-slot detector of the repair.

The clock-tree stage predicted clk_core at 307.2 ps and clk_pkt at 190.2 ps (SS, placement) and stopped at five delay
buffers at the clk_pkt root, the number run r44's window called for::

  Clock tree: 5 delay buffers at the clk_pkt root, mean arrival at SS 275.7 ps
  Clock tree: clk_pkt fast, 1120 pins, arrival 174.7 to 202.9 ps, skew 28.2 ps
  Clock tree: clk_pkt slow, 1120 pins, arrival 273.8 to 306.2 ps, skew 32.3 ps

On these estimates clk_pkt's earliest sink lies inside run r44's SS window (242.5 to 318.6 ps) and 3.9 ps under its
FF bound (178.6 ps). Whether the pair meets 80 ps at every corner is decided only by checks/clock_measure.tcl on the
routed, extracted database.

The global route has no overflow. The repair after it left setup at -32.1 ps on 1,923 endpoints in the flow's view,
against -7.8 ps in run r43, the worst on inspect.own_event_registered (the own event's key and address, which now come
from the commit register through the learn request's multiplexer). Hold repair was still adding buffers (3,269, hold
+10.3 ps in its margin) when the run was stopped.

Not done: detailed route, repair, GDS, sign-off and our checks. The next run continues from the saved global-route
stage if the build folder survives, else it repeats the build.
