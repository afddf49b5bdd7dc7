r22: clock trees of our own, judged on run r18's placement
=========================================================

Run r18's trees came from the tree builder and reached 400.3 ps of clk_core insertion at SS after routing, with
83.5 ps of skew inside clk_core and 107.6 to 121.2 ps between clk_core and clk_pkt. Six trials of its settings had
found nothing near 350 ps. Its latest path spent 44 ps at the port, 47 ps in a balancing buffer between the gate tree
and the register tree, 76 and 70 ps in two long trunk stages and 91 ps in a BUFx8 leaf of 31 registers, and 63 gate
copies with 111 of its buffers sat in one 8 x 20 um box that held the router for five passes.

These trials build the trees with flow/clock_tree.tcl on a copy of r18's ``3_place.odb``, legalize them and read the
clock arrivals at every register and macro clock pin, with the 5% late derate of the constraints. "Placed" is the
estimate with M5's resistance on every clock wire; "routed" is after a global route of the trial database with the
trunk layers and non-default rule of the flow, which the estimate does not see. No trial has timing repair, scan
restitch or root delay, so clk_pkt and clk_apb read early here. All figures are estimates before detailed routing.

Stage delays
------------

A first table of ASAP7 LVT cells at SS with 30 ps of input slew set the leaf cells. ICGx1, which synthesis maps,
takes 133 ps into 30 fF and cannot drive a leaf; BUFx12f and ICGx8DC take 35.3 and 35.8 ps there, BUFx8 and ICGx5 51.2
and 54.1 ps, and each pair stays within 3 ps of each other at 10 to 60 fF at SS, TT and FF.

The first trees (fanouts 8 and 8 below the top buffer) read 391 ps: the top buffer drove eight branches with 108 fF
and 104 ps of slew, and every stage below inherited it. Stage delays then stayed near 40 to 60 ps, so the count of
stages and the load of the last level decided the result.

Trials
------

Leaves are the free-register groups plus the clock-gate copies (210 gates in clk_core). Fanouts are below the top
buffer.

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaf cells, size, span
     - Fanouts
     - Leaves (free + copies)
     - Placed, ps
     - Routed, ps
     - Note
   * - tA
     - BUFx12f, ICGx8DC, 32, none
     - 4 4 8
     - 526 + 304
     - 314 to 396
     -
     - gate leaves spread over whole entries
   * - tE
     - BUFx8, ICGx5, 24, 40 um
     - 2 4 4 4
     - 571 + 1,145
     - 298 to 358
     -
     - eight stages
   * - tH
     - BUFx12f, ICGx8DC, 32, 50/80 um
     - 4 4 4
     - 546 + 499
     - 311 to 376
     -
     - latest at a macro leaf across two channels
   * - tL
     - as tH, trunk cut at gaps
     - 4 4 4
     - 476 + 420
     - 314 to 403
     -
     - uneven trunk groups, one with 29 leaves (155 fF)
   * - tX
     - as tH, leaves cut at gaps
     - 4 4 4
     - 476 + 608
     - 314 to 376
     - 296 to 350 (M5-M7), 288 to 338 (M6-M7)
     - last level drives 20 ICGx8DC (129 fF)
   * - tY
     - tX with leaf downsizing
     - 4 4 4
     - 476 + 608
     - 292 to 371
     -
     - skew 62 to 79 ps: lighter leaves sped up their neighbours
   * - v1
     - BUFx12f, ICGx8DC, 32, 50 um
     - 4 4 8
     - 476 + 608
     - 300 to 364
     - 273 to 321
     - 996 clock pins over 60 ps slew at SS, worst 86 ps
   * - v2
     - BUFx12f, ICGx5, 32, 50 um
     - 4 4 4
     - 476 + 608
     - 299 to 376
     - 268 to 338
     -
   * - v3
     - BUFx12f, ICGx8DC, 32, 40 um
     - 4 4 8
     - 476 + 785
     - 297 to 366
     - 272 to 327
     -
   * - v4
     - BUFx12f, ICGx8DC, 24, 35 um
     - 4 4 8
     - 611 + 1,065
     - 306 to 367
     - 281 to 324
     -
   * - v5
     - BUFx12f, ICGx8DC, 28, 40 um
     - 4 4 8
     - 543 + 878
     - 301 to 362
     - 277 to 322
     - chosen: 28 pins over 60 ps at SS, worst 64 ps

"Routed" uses trunk layers M6 and M7 except where noted. With M5 to M7 in place of M6 and M7 the latest sink came
13 ps later (tX). With the trunk's double width taken off, it came 28 ps later (478.7 against 506.5 ps), measured on
tO's tree after a first balance pass whose timing was stale and which had made 58 of its 64 last-level buffers BUFx4,
so that figure shows the rule's effect and not a usable tree.

The leaf balance of tY sized each leaf driver down while its registers arrived more than 10 ps before the latest.
It moved the earliest sink from 313.7 to 292.3 ps: the smaller drivers have lighter input pins (ICGx5's 2.1 fF against
ICGx8DC's 5.75 fF), which sped up the last-level buffers and with them the other leaves. The pass was dropped.

Result
------

The flow takes v5. Its latest clk_core sink after the global route is a macro clock pin at 321.8 ps, the earliest
register 277.1 ps (skew 44.7 ps); clk_pkt reads 210.5 to 226.5 ps before its root delay and clk_apb 194.8 to 212.2
ps. At FF clk_core reads 175.9 to 208.1 ps. The worst register clock pin slew at SS is 63.9 ps, so the 60 ps target
at TT is expected to hold; it was not measured at TT here.

Not checked in these trials: timing repair, hold, the scan restitch on the new leaves, detailed routing and
extraction, and the TT corner. The whole flow with this tree is run r23.
