r44: gesso_abi_w4 from an empty build folder, SIGNOFF PASS with our clock check failing
========================================================================================

Run r44 is ``make signoff LEVEL=gesso_abi_w4 NUM_CORES=12`` from an empty build folder on a clean checkout of commit
e2dd6d6, with an empty HOME. It carries three changes from runs r41 and r43: the setup margin and a fanout cap of 16 in
the repair after the global route, clk_pkt's root delay aimed 40 ps under its prediction (CLOCK_PKT_OFFSET), and the
corner patcher's handling of line ends inside their own metal. The flow reached GDS in 3 h 3 min, 1 h 41 min of it in
the global-route stage; the sign-off took 37 min more. During the sign-off the checkout was moved to commit 2afe269,
which changed only how the hand-off names its constraint copies for the insertion table, after the flow had finished
and before our checks had read any constraints.

The sign-off command gives SIGNOFF PASS with 28 checks passing. Our own checks pass apart from the clock check::

  CHECK xprop PASS 0 unknown_samples
  CHECK vt_share PASS 7.11 pct
  CHECK utilization PASS 52.10 pct
  CHECK scan_flush PASS 0 failing_chains
  CHECK hold_cells PASS 5.16 pct
  TT func: miss: skew between clk_core and clk_pkt sinks 86.6 ps over 80 ps
  FF func: miss: skew between clk_core and clk_pkt sinks 95.3 ps over 80 ps
  CHECK clock_measure FAIL 4 misses

so ``make signoff`` exits with an error and the derivative is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r41
     - Run r44
   * - setup at SS (sign-off)
     - -18.8 ps on 7 endpoints
     - +2.2 ps
   * - hold at FF (sign-off)
     - +0.3 ps
     - +0.6 ps
   * - slew over the limit (sign-off)
     - 21 pins, 395 ps
     - none
   * - buffers of the repair after the global route
     - 340 in 208 nets
     - 4,569 in 2,009 nets (98 slew and 1,931 fanout violations)
   * - clk_pkt delay buffers at its root
     - 6
     - 3
   * - clk_pkt rising edge at SS
     - 325.3 to 339.5 ps
     - 248.9 to 264.0 ps
   * - clk_core rising / falling edge at SS
     - 256.1 to 320.5 / 275.7 to 346.6 ps
     - 256.9 to 318.1 / 276.2 to 344.8 ps
   * - pair skew, rising / falling edge, SS
     - 83.4 / 91.2 ps
     - 69.2 / 73.6 ps
   * - pair skew, rising / falling edge, TT
     - 61.1 / 72.4 ps
     - 71.8 / 86.6 ps
   * - pair skew, rising / falling edge, FF
     - within 80 ps
     - 77.9 / 95.3 ps
   * - clk_core insertion at SS, skew in clk_core
     - 334.4 ps, 70.9 ps
     - 340.8 ps, 68.6 ps
   * - hold and delay cells
     - 4.33%
     - 5.16% (13,758 cells; clock crossing 4,494, scan 4,663, other 4,599, macro pins 2)
   * - placed cells, power, IR drop
     - 110,798, 158.8 mW, 1.46%
     - 117,709, 159.2 mW, 1.46% (estimates: typical-only SRAM views)

The fanout cap of 16 took the slew to zero: the repair after routing found no driver over the limit, where run r43,
with a cap of 32, had 21. The setup margin held, with +2.2 ps at sign-off after 107 threshold-voltage swaps
(-47.1 ps after detailed routing in the flow's view).

The clock-tree stage read the same placement as run r41 and predicted the same means (clk_core 288.5 ps and clk_pkt
188.2 ps on its global route), so the target fell from 295.1 to 255.1 ps and the loop stopped at three delay buffers
(245.5 ps on the placement estimate). At sign-off clk_pkt came 76 ps earlier than in run r41, not the 40 to 52 ps
aimed at, and its falling edge now starts under clk_core's earliest falling edge at TT (204.3 against 221.1 ps) and
FF (168.9 against 192.9 ps), where the delay buffers are shorter. The window that keeps both edges within 80 ps at
every corner, read from this run's figures, puts clk_pkt's earliest rising edge between 242.5 and 318.6 ps at SS and
above 199.9 ps at TT and 178.6 ps at FF: two more BUFx2 stages (about 20 ps each at SS and 11 ps at FF) reach all
three. The next attempt sets CLOCK_PKT_OFFSET to -15 ps, which the loop's 17 ps steps turn into five buffers.

The worst paths at sign-off (func; timing/func/SS/setup.rpt and timing/func/FF/hold.rpt of the run's sign-off
folder):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - setup, SS
     - +2.2
     - inspect.stage[5]
     - inspect.txn_table.slices[2].exchange[13]
   * - setup, SS
     - +2.4
     - check_learn.forward.entry_data[47]
     - binding_table.way[0].bank[1].word[0].u_site.column_data[125]
   * - hold, FF
     - +0.6
     - inspect.txn_table.entries[35].requested[10]
     - inspect.txn_table.entries[16].requested[12] (SI)
   * - hold, FF
     - +1.2
     - hdr_meta[55]
     - front.header_rx.beat_tag[7]

The hand-off views were made from this run's final database (see runs/README.rst and doc/integration.rst).
``signoff run signoff/gesso_abi_w4.toml --release`` on the same build gave SIGNOFF PASS with 29 checks passing. It
does not run our checks, so the clock check's miss stands beside it.
