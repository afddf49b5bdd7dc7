r24: a clean route in 23 minutes, and make signoff's parts on it
================================================================

Run r24 is commit 1a1a264 built from run r23's placed database (synthesis to placement kept by their stage keys):
the trunk rule with double spacing only, clk_pkt's root delay set on a global route, and a hold margin of 15 ps at
the global route. It went through the tree, the global and detailed route, the repair after routing and the final
stages at 12 to 14 threads, and then through the sign-off command with --record and our own checks (``make final``,
then ``signoff run signoff/gesso_abi.toml -D flow=build/flow --record`` beside ``make checks -j4``; the damaged
cases of the checks were not run again here).

.. image:: r24_final_w3.png
   :width: 240

Tree and global route
---------------------

The tree stage read both clocks on its own global route before the root delay::

    Clock tree: mean arrival at SS, placed and routed: clk_core 307.9 and 297.5 ps, clk_pkt 213.8 and 207.0 ps
    Clock tree: 5 delay buffers at the clk_pkt root, mean arrival at SS 299.0 ps
    Hold repair: 6552 cells, 477.6 um2, 2.78% of 17204.5 um2 of standard cells

Without the double width, clk_core read only 10 ps earlier routed than placed (40 ps in run r23). The global route
had no overflow; setup repair met 279 endpoints down to -6.8 ps (TNS -28.8 ps), and the hold repair at 15 ps found
8,158 endpoints under the margin and stopped at its bound of 3,221 buffers with 9.8 ps left.

Clock arrivals read on the global-route database (slow corner, 5% late derate, an estimate before extraction):

.. list-table::
   :header-rows: 1

   * - Clock
     - Rising edge, ps
     - Falling edge, ps
   * - clk_core
     - 296.6 to 364.5
     - 316.0 to 388.4
   * - clk_pkt
     - 322.9 to 336.3
     - 352.5 to 366.6
   * - clk_apb
     - 196.4 to 218.7
     - 215.0 to 237.0

clk_pkt now sits inside clk_core's range (at most 41.6 ps apart on the rising edge and 50.6 ps on the falling one),
and no register clock pin is over 60 ps at the slow corner (worst 59.7 ps). clk_core's latest sink is 14 ps later
than run r23's on the rising edge and 37 ps later on the falling edge, so its insertion is over 350 ps.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - 0
     - 30,823
     - 7 min 42 s
   * - 1
     - 3,472
     - 7 min 24 s
   * - 2
     - 2,062
     - 3 min 38 s
   * - 3
     - 35
     - 1 min 17 s
   * - 4, 5
     - 4, 4
     - 4 s
   * - 6
     - 0
     - 23 s

The router finished clean in 22 min 32 s at 20.5 GB, against run r18's 4 h 32 min and 42.8 GB with 8 violations
left. The eight macro-pin markers of r18 did not come back, and no pass had a hot spot: the gate-copy pile and the
1,538 double-spaced nets below the clock gates are gone, and the trunk rule covers 66 nets.

Repair after routing
--------------------

::

    Route repair: routed, before repair
      slow: setup -23.0 ps (TNS -821.6 ps), hold -42.9 ps
      fast: setup 205.5 ps (TNS 0.0 ps), hold -15.0 ps
    Route repair: 31 threshold-voltage swaps written

Setup met at SS after the swaps (+2.6 ps with the flow's constraints). Hold misses by 42.9 ps at SS and 15.0 ps at
FF on the flow's constraints, which time the shift clocks with scan_en free; the swaps cannot mend hold.

Sign-off
--------

The sign-off command gave SIGNOFF FAIL with 16 checks passing, among them LVS, DRC, bench, coverage, mutants, the
grid, the macros, the corners and the constraints; setup was met (+2.6 ps at SS, flow's swaps made)::

    FAIL  parasitics   0 of 3 items passed, 550 s
            fail SS: 910 of 104210 loaded nets have no or partial parasitics (unrouted or open?): clk_core_leaf_157, ...
    ERROR rtl          0 of 1 items passed, 19 s
            error run: yosys exited with 1: .../layout/final.v:351467: ERROR: Cannot add cell `\clk_apb_leaf_0'
            because a signal with the same name was already created

The tree stage named every net it made after the cell that drives it (clk_core_trunk is both). The written netlist
then has a wire and a cell of one name, which Yosys refuses, so rtl, structure, crossings, equiv, power, ir and the
final netlist's gate-level run stopped; and OpenSTA's SPEF reader, given a net name that is also an instance name,
attached no wires to the net. The SPEF itself holds them (37.9 fF on clk_core_trunk): renaming that one net to
clk_core_trunk_net in the database and in a copy of the SPEF brought its wire capacitance from 0 to 37.89 fF. Our
clock measurement, which reads the same SPEF, therefore read clk_core at 240.3 ps and clk_pkt with 0.3 ps of skew;
those figures are void, and so are every clock-path figure of this sign-off, its hold results among them (hold
missed by 45.6 ps in shift at SS, scan_in[14] into the clk_pkt header registers, and by 15.0 ps in function at FF on
the verdict return path, 7 to 10 endpoints each).

The fix is a step in the repair stage that renames every net whose name an instance also has (flow/net_names.tcl);
run r25 is r24's route through the repair, final stages and sign-off again with it. The tree script should name its
nets apart in the first place; that change restarts the flow at the tree and is left for the next run.

Our checks on r24: SLVT 4.48% of 101,456 cells, utilization 51.94%, xprop pass, hold cells 4.08% (on the void
parasitics), scan flush could not compile the netlist (same name clash), clock measurement void.
