r47: gesso_abi_w4 on the repaired RTL
=====================================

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

The same checkout's ``make final LEVEL=gesso_abi_w4 NUM_CORES=7`` was started again at 04:58 and kept every stage up
to the global route by its key. The detailed route was finished by ``make final LEVEL=gesso_abi_w4 NUM_CORES=12``
from the saved stages: 0 violations after 32 min 49 s. The repair after routing found setup at -33.6 ps and made 40
threshold-voltage swaps, for +2.5 ps in the flow's view, with hold at -1.9 ps (SS) and -3.5 ps (FF) left: that
repair did not look at hold.

``make signoff LEVEL=gesso_abi_w4 NUM_CORES=12`` on that build gave SIGNOFF FAIL with 26 checks passing::

  fail hold/func/FF: -0.003358 ns (at least 0), hdr_meta[51] to front.header_rx.beat_tag[3]$_DFF_P_/D; 3 of 55950 endpoints miss
  fail hold/shift/SS: -0.0009 ns (at least 0), rst_core_n to reset_ctrl.core_reset_to_pkt.first_stage$_DFF_P_/D; 1 of 55966 endpoints miss
  fail drop/VDD: 2.0069 % (at most 2), 14 mV at clk_core_trunk_3_2_5 (95.904, 311.85)

Our checks: xprop, scan_flush, vt_share (7.25%), utilization (52.46%) and hold_cells (4.83%) pass, and
checks/clock_measure.tcl has 13 misses. clk_core's own skew is 83.8 to 85.9 ps in every corner and mode (80 ps), and
the pair skew between clk_core and clk_pkt is 85.9 ps (SS), 84.5 ps (TT) and 99.5 ps (FF) on the falling edge, 80.2 ps
at FF on the rising edge. clk_pkt's earliest sink came out at 275.4 ps (SS) and 195.3 ps (FF), so the offset put
clk_pkt where it was aimed, and the misses are now clk_core's own spread.

Causes and what followed:

- Hold: the hold repair after the global route stopped at its buffer limit, and the four short endpoints are one input
  buffer (BUFx2, L) from a port or a synchronizer. The repair after routing now also swaps the cells of every hold path
  under 1.5 ps to a slower threshold voltage, as long as setup at SS stays above 2 ps (flow/route_repair.tcl). On this
  run's repaired database and parasitics, four swaps took hold to +5.9 ps (SS) and +1.0 ps (FF), with setup unchanged.
- Static drop: the worst cells of the VDD and VSS analyses are BUFx24 trunk buffers that the legalizer left at row ends
  beside macros, 1.6 um or more from the nearest M5 strap. gesso_abi's worst spot in run r46 (1.56%) is such a buffer
  too. The derivative's clock stage now centres each trunk buffer on a strap pair (flow/clock_trunk_straps.tcl); on
  this run's placement with the same trees, the worst trunk buffer's drop went from 14.2 to 10.1 mV in OpenROAD's own
  analysis with default activity.

Both changes go into run r49, which builds the derivative again on the RTL of commit 0978d6e.
