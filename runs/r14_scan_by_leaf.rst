r14: scan chains by clock leaf, and detailed routing in sessions
=================================================================

Run r14 takes the synthesis, floorplan and placement of run r12 (their inputs unchanged; the stage keys were
written again by hand after a change of the key scheme had made them differ, see below) through a new clock-tree
stage, global routing and detailed routing in build/flow, at 8 threads (12 for detailed routing). RTL of 79ce41f.

Why
---

Of the 16,702 hold buffers in r12's global-route database, 12,503 ended on a scan input (SI), 1,415 on a flop's D
pin and 2,782 elsewhere (chains of buffers with several loads), counted by following each buffer to its loads.
The chains had been stitched by location at global placement, so neighbours in a chain sat on different clock
leaves, or behind different clones of a clock gate, with up to 75 ps between their clock arrivals. One such pair at
FF (inspect.txn_table entries 39 and 7, both behind clones of their record gate) read:

.. code-block:: text

   211.6 ^ inspect.txn_table.entries[39].chaddr[34]$_DFF_P_/CLK
   239.1 v inspect.txn_table.entries[39].chaddr[34]$_DFF_P_/QN
   253.5 v inspect.txn_table.entries[7].chaddr[34]$_DFF_P_/SI   (after hold23259)
   240.6 ^ inspect.txn_table.entries[7].chaddr[34]$_DFF_P_/CLK
    10.0   clock uncertainty, 4.6 library hold time

Those buffers sat among the flops, in the rows where r12's first detailed-routing pass left most of its 23,469 M2
violations, and the router's memory follows the wiring it holds.

What changed
------------

flow/scan_restitch.tcl, sourced in the hook after the tree, takes the chains apart (lockup latches, scan inputs, and
repeaters left without a load) and stitches them again in the order of the clock trees: depth first from each clock
port through buffers and clock gates, the flops of a leaf by nearest neighbour, and the next branch the one nearest
to where the order stands. Three versions ran through the clock-tree stage:

.. list-table::
   :header-rows: 1

   * - Version
     - Chains
     - Result after the tree (flow SDC, placement parasitics)
   * - 1
     - equal shares of one order; a lockup latch half-way between domains
     - hold buffers 5,845 (from 14,364); clk_pkt skew 109.4 ps at SS (49.0 in r12), because the latch drew its leaf
       net out; setup WNS -674.5 ps (scan_out[0], not buffered)
   * - 2
     - latch beside its launching flop; clk_apb flops alone in the last chain; repair_design after the stitch
     - skew back to 49.0 ps; 5,866 hold buffers; setup WNS -297.0 ps: a clk_core latch into clk_pkt (-167.4 ps), and
       the scan ports to and from falling-edge flops across the core on half a cycle (-155.7 and -336.1 ps)
   * - 3
     - a chain per clock domain (14 clk_core, 1 clk_pkt, 1 clk_apb), no lockup latch; falling-edge flops in the
       middle of the first three clk_core chains
     - setup WNS +0.13 ps, hold WNS +10.0 ps (the margin); 5,877 hold buffers, 428.4 um2, 2.52% of 17,004 um2

The paths that stopped versions 1 and 2 exist only in function timing, where a flop ignores its scan input but the
scan input's setup check stays (the SDFH and SDFL views have an unconditioned check besides those under SE). A latch
between two domains had its whole transparent phase counted against the path behind it.

In version 3, 22,117 of 24,229 neighbours share a leaf net. The longest chain has 1,635 flops, against 1,516 for
16 equal chains.

Global routing also keeps back half of M2's tracks and a third of M3's (flow/global_route.tcl), since 36,408 of
r12's 45,384 first-pass violations lay on M2 and M3.

Stage keys
----------

The first ``make cts`` of this run started synthesis again: r12's synthesis key had been written by the version of
scripts/flow_stage.py before commit d99be56, which counted every variable outside ORFS's list in every stage. The
synthesis was stopped before it wrote a netlist (1_2_yosys.v of r12 stayed), and the keys of synthesis, floorplan and
placement were written by hand from their present inputs, after checking that those inputs equal r12's: the same
RTL commit, the flow SDC byte for byte equal to the copy in r12's results, and flow/config.mk changed since only in
variables of later stages.

Clock tree and global routing
-----------------------------

The figures are those of the last clock-tree and global-route stages (restitch of commit ca0eb00); the earlier
global route of version 3, before the netlist was mended, had 0 overflow too and setup -12.1 / -58.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r14
   * - Hold cells after the tree
     - 14,364 (1,047.1 um2, 5.96%)
     - 5,877 (428.4 um2, 2.52% of 17,007.9 um2)
   * - Instances after the tree
     - 116,601
     - 102,137 (14 macros), before the global-route repair
   * - Clock arrival at SS, placement parasitics
     - clk_core 328.0 to 402.4, clk_pkt 359.5 to 408.5, clk_apb 376.6 to 391.7 ps
     - clk_core 328.0 to 401.7, clk_pkt 359.5 to 408.5, clk_apb 376.6 to 391.7 ps
   * - Slack after the tree (flow SDC, placement parasitics)
     - setup -114.6 ps, hold -52.2 ps
     - setup +0.13 ps, hold +10.0 ps
   * - Global route
     - 0 overflow, 21.8% of tracks, 112,005 nets
     - 0 overflow after 29 extra iterations and the non-default rule dropped on 19 clock nets (GRT-0273), 24.7% of
       the tracks left after the reserves, 101,174 nets; M2 33.5%, M3 46.8%
   * - Repair after global route
     - 2,338 hold buffers, stopped at the bound (RSZ-0060)
     - 84 buffers for slew, 32 for setup, 323 for hold; every endpoint repaired before legalization
   * - Slack after global route (flow SDC)
     - setup -106.7 / -341.6 ps, hold -24.1 ps
     - setup -29.9 / -110.3 ps, hold +10.0 ps (after legalizing the repair)

The global-route stage took 40 minutes at 4 threads, beside the router of the first layout (r12: 42 minutes).

.. image:: r14_grt_w3.png
   :width: 240

The picture is drawn from this run's global-route database by scripts/dump_layout.tcl and scripts/layout_picture.py:
macros in orange, standard cells in blue. The logic is packed between x = 40 and 100 um, where the first pass of
detailed routing left most of its violations (below), while the north-west corner and the south-west stay sparse.

Detailed routing
----------------

A first attempt in one session, as in r12, was stopped by hand at 30% of its first pass: its memory (31.2 GB) and
violations (9,361) followed r12's (31.8 GB, 10,039), which the kernel had stopped in its second pass.

Then the route stage was split into sessions: the flow's session routed the first pass only (``-droute_end_iter 0``)
and saved it, at 12 threads in 33 minutes with a peak of 43.9 GB and 41.1 GB still held at its end, and 40,856
violations (r12: 45,384):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    394      0    942      0     85      0     60      0
   EOL                  0   1262      0    353      0    306      0     58      0     32      0      5
   Metal Spacing      296    764      0   3300      0   1330      0    934      0    343      0     71
   Recheck             37   6640      0   4315      0   1283      0    380      0    124      0     41
   Rect Only            0      0      0      0      0    246      0      0      0      0      0      0
   Short                0   2440     89   1039     39    385     89   1077     12    153      4     43
   eolKeepOut           0   8685      0   1199      0   1406      0    462      0    114      0     19
   Total wire length = 1169836 um.
   Total number of vias = 1251884.

Binned by 10 um columns, the violations of that pass lie in the west logic, most of all at x = 40 to 60 um over the
whole height (11,561 of the 36,151 that the report lists; it stops at 10,000 of a kind); the macro columns east of
x = 105 um hold few. A second session, reading the saved wires, began its first pass again over every net: at 10% it
had used 26.3 GB in 6.6 minutes, slower than the first, so it was stopped and the scheme withdrawn. On the small
ORFS design gcd a second session had kept the saved wires, which did not carry over to this size.

The router then ran in one session again, with jemalloc in place of glibc's allocator (``LD_PRELOAD``, Makefile).
Its first pass took 32.4 minutes at 12 threads and left the same 40,856 violations; its memory rose and fell with
each batch of workers (11.9 GB at 30%, 5.8 GB at 50%, a peak of 38.9 GB) and stood at 5.4 GB at the end, where glibc
had kept 41.1 GB. The second pass started from there and rose and fell the same way (36.5 GB at most, 7.2 GB at
50%, 23,197 violations at 50%). So the memory that stopped r12 had been freed pages held by glibc's per-thread arenas,
not live data. This layout was stopped at half of its second pass when its netlist was found wrong (below).

A netlist found wrong
---------------------

While that ran, the netlist checks of the sign-off command were run with ``--only`` on the saved first-pass database
(as 6_final.odb in build/r14net): size and structure passed, but equivalence failed on 123 registers
(binding_table.way[1].u_read.response_* read event_queue.reader.head_record[50], a clk_apb flop), gatesim failed
(CNT_ECC_CORRECTED read 9 to 235 where 0 was expected), and crossings listed the same 123 paths. The restitch had
followed each scan_out port back through repeaters to its last flop and moved the deepest repeater's input to the new
last flop; repair had given some of those repeaters functional loads of the old flop. Now each scan_out port leaves
the old repeaters, which stay on the old flop, and gets a new buffer on the new last flop (commit 1a6a563). The
scan flush script had passed on that netlist (all 16 chains, the longest 1,635 flops, no lockup latch), since the
chains themselves were whole. The clock-tree stage and everything after it ran again.

The first mend, a new buffer for each scan_out port, was not enough: the old port net had kept the port's name
with the loads that repair had given it, and in the written netlist a net of a port's name is the port, so
scan_out[15] had two drivers (the structure check said so) and equivalence still failed on the same 123 registers.
That net is now renamed before the port's new net takes the name (commit ca0eb00). On the clock-tree database that
followed, the sign-off command's structure, equiv and crossings checks pass (``--only``, with the crossing from
event_queue.reader.head_record[50] into scan_out[15] listed again).

The final layout
----------------

The detailed route of the mended netlist started at 03:50 at 14 threads, with jemalloc, from the global route above
(build/flow). Its first pass took 27.7 minutes (peak 39.5 GB, 5.3 GB at its end) and left 41,351 violations, the same kinds in the same layers as before
(M2 end-of-line keep-out 8,499, M2 recheck 6,930, M3 recheck 4,512, M3 spacing 3,203, M2 shorts 2,377). Then:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time at 14 threads
     - Peak memory
   * - 0
     - 41,351
     - 27.7 min
     - 39.5 GB
   * - 1
     - 7,010
     - 45.8 min
     - 40.8 GB
   * - 2
     - 5,228
     - 42.5 min
     - 40.8 GB (4.6 GB at its end)

The fourth pass was running when the session that built this run ended, which stopped the router; so this run
has no routed database. The passes slow down while the violations fall slowly, and the violations of the first pass
lie where the placer packed the logic (x = 40 to 100 um). What comes next: either let the router run its whole
schedule from the saved global route (about 2 hours for the first three passes alone), or first spread the logic of
that band, by a local density limit or padding judged at global route, so that the router converges sooner.
