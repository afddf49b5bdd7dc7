r43: the derivative's second attempt, from run r40's clock tree
===============================================================

Run r43 continues build/flow_w4 (run r40's clock-tree database, equal to run r41's) with commit e524cee: a fanout cap
of 32 and 15 ps of setup margin in the repair after the global route, for gesso_abi_w4 only (``make grt`` and ``make
repair LEVEL=gesso_abi_w4``).

.. list-table::
   :header-rows: 1

   * - After the global-route repair
     - Run r41
     - Run r43
   * - nets buffered (slew, fanout)
     - 208 nets, 340 buffers
     - 969 nets, 1,394 buffers (129 slew and 859 fanout violations found)
   * - setup at SS / TNS, flow's view
     - -17.0 ps / -174.0 ps
     - -7.8 ps / -90.7 ps
   * - hold, flow's view
     - +9.7 ps
     - +9.7 ps

The detailed route ended with 0 violations after pass 6 (31,688 after pass 0).

The repair stage first stopped in its corner check, on three items that the patcher could not place::

  Route corners: no patch for Corner Spacing between net:_023633_ and net:net20858 at (42539, 233406, 42547, 233424)
  on M2: line ends of ['_023633_', 'net20858'] below and ['_023633_'] above

In each of the three, one net showed an end on both sides of the checker's box, and that end was a via landing inside
a wire of the same net that runs on past the other net's end. The merged layout has no corner there. Commit e2dd6d6
drops such ends before it asks for one net on each side, and the three items were then counted as inside the drawn
metal. The repair and final stages then ran on this database, and the sign-off ran its timing groups
(``--only slack,electrical,clocks,parasitics``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r41
     - Run r43
   * - setup at SS after routing, before / after the repair (flow's view)
     - -60.9 / -18.8 ps
     - -54.3 / +2.1 ps
   * - setup, sign-off (func, SS)
     - -18.8 ps on 7 endpoints
     - +2.1 ps
   * - hold, sign-off (FF)
     - +0.3 ps
     - +0.3 ps
   * - slew, sign-off
     - 395 ps on 21 pins of one net
     - 327.6 ps on 14 pins of one net (limit 320 ps)
   * - clock check, sign-off
     - pass
     - pass (insertion 306.5 ps, skew 74.9 ps)

The setup margin at the global route removed the setup miss. The fanout cap removed the walker net's slew but made
a new one: the repair split 859 nets with BUFx2 drivers of 32 loads each, and all 21 nets over the slew limit after
routing (396 pins before the repair, up to 367 ps) were such drivers on scan-enable nets in bank channels. Their
drivers' SLVT swap left 14 pins at 327.6 ps. The next run caps fanout at 16.

The flow's view also showed hold at -1.1 ps at FF on the first flop of scan chain 12 (scan_in[12], through five hold
buffers, to a flop whose clock arrives 44 ps after the clock's mean). That path is timed in the flow's constraints
with a minimum input delay of -25 ps, a margin that the shift constraints do not have, so it holds +23.9 ps as
sign-off times it. A trial of threshold-voltage swaps on such hold paths after routing crashed OpenROAD twice in
get_property on a path found by find_timing_paths (signal 11 in PathExpanded::expand) and was dropped. The hold
repair after the global route again ended on its buffer bound, adding one buffer a pass at 9.741 ps on
check_learn.engine.command[155]/SI from about pass 190 onward, so endpoints between 9.7 and 15 ps were left as they
were. This is the same stall as in runs r11, r12 and r41.

Run r43 did not change the clock trees, so the skew between clk_core and clk_pkt sinks stays as in run r41 (83.4 ps);
checks/clock_measure.tcl was not run on it.
