r47: gesso_abi_w4 on the repaired RTL, stopped after the global route
======================================================================

Run r47 is ``make final LEVEL=gesso_abi_w4 NUM_CORES=7`` from an empty build folder on a clean checkout of commit
c50d2ae, with an empty HOME, beside run r46 (gesso_abi, also 7 threads). It is the derivative's first build of the
repaired RTL and the third attempt at the clk_core to clk_pkt skew, with clk_pkt's root aimed 15 ps under its prediction
(CLOCK_PKT_OFFSET = -15, from run r44's edges). The run was stopped when its detailed route began, because its sign-off
could not have finished in the working time left and its detailed route (about 21 GB) would have shared the memory with
run r46's sign-off. Nothing of it is signed off; the figures below are the flow's own, on placement estimates or the
global route.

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

The global route has no overflow. The setup repair after it started from -246.4 ps (the worst into
inspect.own_event_registered, the own event's key and address, which now come from the commit register through the learn
request's multiplexer) and ended with no endpoint under its 15 ps margin; after the hold repair the stage reports +9.2
ps of setup (worst slack max 9.23, TNS 0) in the flow's view, against -7.8 ps in run r43. The hold repair inserted 3,764
buffers and stopped at its buffer limit (RSZ-0060, RSZ-0064) with hold at +10.3 ps, inside its margin. The stage took 2
h 32 min on 7 threads (5.5 GB), and its database and key are saved; the run was stopped at 04:26 as the detailed route
began.

Not done: detailed route, repair, GDS, sign-off and our checks. The next run continues from the saved global-route
stage if the build folder survives, else it repeats the build.

The same checkout's ``make final LEVEL=gesso_abi_w4 NUM_CORES=7`` was started again at 04:58, kept every stage up to the
global route by its key and began the detailed route; its outcome is not recorded here.
