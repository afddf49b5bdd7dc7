Integration notes
=================

Gesso-ABI is delivered as one hard block, ``gesso_abi``, for the switch's top level. These notes list what the
integrating team needs beyond the interface document: clocks, resets, pin sides, power and the hand-off views.

Clocks
------

clk_core and clk_pkt must come from the same PLL, with clk_pkt exactly clk_core divided by three and its rising edges
aligned with clk_core's. The block relies on that relation: beats cross from clk_pkt to clk_core on the phase rule,
without synchronizers, and the core's reset comes from a clk_pkt register. The top must balance the two clock pins to
each other as the block's own trees are balanced (80 ps), and must not add a divider or gate between them.
clk_apb is asynchronous to both and may have any phase.

The block's insertion delays will be given per clock in the hand-off views, at each corner, so that the top can balance
its neighbours' trees to them. The requirement is 350 ps or less for every clock; the first trees reached about 400 ps
at SS (run r09), which is still open.

Resets
------

The three resets are independent and active low. Each may be asserted asynchronously, but must be held for at least
16 clk_pkt cycles (rst_core_n, rst_pkt_n) or 4 clk_apb cycles (rst_apb_n) with every clock running, and released
synchronously to nothing in particular: the block synchronizes each release itself. After rst_core_n is released the
block initializes its table for about 256 core cycles and then raises hdr_ready.

Pins and timing budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Budget
   * - West
     - clk_core, clk_pkt, rst_core_n, rst_pkt_n, header link, verdict
     - Inputs 1,150 ps and hdr_ready 1,150 ps of the clk_pkt cycle; verdict 1,020 ps
   * - South
     - clk_apb, rst_apb_n, APB, apb_irq, scan_en, test_mode, scan_in, scan_out
     - 4.0 ns in and out for APB; 3.0 ns for scan in shift mode

Budgets count from the mean clock arrival at the block's registers. Each input is driven through the equivalent of a
BUFx2_ASAP7_75t_R and each output drives 5 fF at the block's pin. The header pins run in byte order along the whole
west edge on M4 and M6, with the control and verdict pins at mid-height beside the clocks.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS. M8 and M9 carry the block's own mesh, and the top connects to
M9. The static IR drop limit of 2% per rail is the block's own share; the top's drop adds to it. Macro power for the
drop analysis is taken as 3 mW for each fakeram_256x128 and 1 mW for each fakeregfile_128x64.

Scan
----

Sixteen chains run from scan_in[i] to scan_out[i] with scan_en and test_mode at 1 and every clock at 100 MHz. The
chains invert. Each chain stays in one clock domain: chains 0 to 13 hold about 1,634 clk_core flops each, chain 14
the 1,116 clk_pkt flops and chain 15 the 251 clk_apb flops, so the longest chain sets 1,635 shift cycles. In the functional SDC each chain's ports
take the budget of that chain's clock. test_mode also bypasses the reset synchronizers, so the reset ports control the
flops directly during test.

Hand-off views
--------------

``make handoff`` writes the hand-off views of the final layout into build/handoff:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - 6_final.gds
   * - Abstract
     - gesso_abi.lef
   * - Timing models, one per corner
     - gesso_abi_SS.lib, gesso_abi_TT.lib, gesso_abi_FF.lib
   * - Netlist
     - 6_final.v
   * - Parasitics
     - 6_final.spef
   * - Constraints
     - gesso_abi.func.sdc, gesso_abi.shift.sdc
   * - Insertion delay of each clock, per corner
     - gesso_abi.insertion_SS.txt, gesso_abi.insertion_TT.txt, gesso_abi.insertion_FF.txt

Each timing model is written in an OpenROAD session of its own with only that corner's Liberty loaded, because with
several corners loaded the fast model takes the slow clock-to-output delays. The models are written from the
functional SDC without its set_driving_cell line, so that the clock ports' driver is not counted into every arc. The
kit's extraction rules have a single corner, so one SPEF serves all three. The SDCs read port budgets from the mean
clock arrival through the sign-off command's helper file (/opt/signoff/sdc.tcl), which the top must provide as well.
The block is not signed off, so these views describe the latest routed layout, not a released one.
