r01: trial synthesis and the choice of WAYS
===========================================

The whole RTL was synthesized by the flow (Yosys with read_slang, ASAP7 LVT/RVT/SLVT at the slow corner, no adder
map) at WAYS = 3 and WAYS = 4, after the inspect unit's storage had been clock-gated. The first synthesis of the same
RTL before that change gave 115,503 cells at WAYS = 4.

.. list-table::
   :header-rows: 1

   * - WAYS
     - Cells
     - Without buffers
     - Flip-flops
     - Std-cell area (um2)
     - Macros
   * - 3
     - 83,932
     - 78,396
     - 23,310 (1,798 on the falling edge) and 210 clock gates
     - 12,605
     - 12 + 2
   * - 4
     - 89,522
     - 83,581
     - 24,969 (2,350 on the falling edge) and 210 clock gates
     - 13,333
     - 16 + 2

No WAYS comes near the planned 49,000 placed cells, so by the rule of the requirements the nearest, WAYS = 3, is
chosen: the top's default is 3, and the table holds 1,536 slots. The excess over the plan comes from units that grew
with the review's fixes rather than from the table. Per-unit counts from separate unit syntheses (Yosys with ABC, RVT
only, before buffering):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - Binding table (WAYS = 4)
     - 15,707
     - 12,500
   * - Check and learn
     - about 15,000
     - 7,000
   * - Front end (receiver, transfer, parser, walker)
     - 14,501
     - 11,300
   * - Inspect (buckets, 48 transactions, ND pending, verdict), first version
     - 46,898
     - 8,500
   * - Inspect, storage clock-gated
     - 24,553
     - 8,500
   * - APB, registers, event queue
     - 6,435
     - 3,500

The 48-entry transaction table that the review asked for (finding R6) holds 6,450 flip-flops alone, and the ND pending
table of the second review (N1) 1,650 more; the plan's 5,000 cells were for 16 entries. ASAP7 has no enable flip-flop,
so every enabled storage bit cost a multiplexer until the entries were clock-gated. The 1,088-bit beat is held twice
(clk_pkt input and clk_core capture), and each table site keeps a column stage and a falling-edge stage of 138 bits.

With WAYS = 3 the model's capacity (model/capacity.py) is 1,193 bindings on average at the first failed install and
1,026 at worst over 300 trials, so the specification states 1,000 usable bindings.
