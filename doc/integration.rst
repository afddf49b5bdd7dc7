Integration notes
=================

Gesso-ABI is delivered to the switch's top level as one hard block, ``gesso_abi``, of 202.61 x 324.176 um in ASAP7. It
has 1,230 signal pins on its west and south edges, two supply pins on M9, and uses M1 to M7 for its own routing. These
notes give what the integrating team needs beyond the interface document. They describe the layout of the RTL at
commit 0978d6e, which run r48 built with ``make final`` from an empty build folder. Run r48 was signed off with ``make
signoff`` on the same build with the checkout at commit 98bca45 and rtl/abi_inspect.sv kept at its 0978d6e text
(commit a2c853a changes only a comment in it), and every flow stage found its inputs unchanged and was kept. The
hand-off views were written and checked on run r48's final database with ``make handoff`` and ``make handoff-check``.
Every figure below comes from run r48 unless the text names another run. Releases 1.1 and 1.2 hold the earlier layout,
built by run r38 from commit e8497e2.

Pins
----

Pins sit on the die edge, 0.24 um deep. The west edge holds the header link, the verdict, clk_core, clk_pkt and their
resets, the south edge the APB interface, clk_apb, its reset and the test ports. Nothing is placed on the north or east
edge, where the table macros are flush with the core.

.. list-table:: Signal pins by edge and layer (run r48)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Contents
   * - West
     - M4
     - 556
     - clk_core, rst_pkt_n, hdr_valid, hdr_ready, the even bits of hdr_data (512), hdr_meta (32) and verdict_data (8)
   * - West
     - M6
     - 556
     - clk_pkt, rst_core_n, hdr_last, verdict_valid, the odd bits of hdr_data (512), hdr_meta (32) and verdict_data
       (8)
   * - South
     - M5
     - 84
     - clk_apb, rst_apb_n, apb_psel, apb_penable, apb_pwrite, apb_paddr (12), apb_pwdata (32), apb_prdata (32),
       apb_pready, apb_pslverr, apb_irq
   * - South
     - M7
     - 34
     - scan_en, test_mode, scan_in (16), scan_out (16)

The header pins run in byte order along the whole west edge, from hdr_data[0] at y = 321.696 um down to hdr_data[1023]
at 20.672 um, then hdr_meta[0] to hdr_meta[63] down to 2.304 um. The controls are grouped at mid-height between y =
167.872 um (rst_core_n) and 174.480 um (hdr_valid), with clk_core at 168.192 um and clk_pkt at 168.448 um. On the south
edge the APB pins lie between x = 22.464 and 100.824 um, with clk_apb at 66.816 um, and the scan ports are spread from x
= 7.872 to 194.784 um, each chain's scan_in and scan_out side by side. The abstract gives every pin's exact shape.

Clocks
------

clk_core and clk_pkt must come from the same PLL, with clk_pkt exactly clk_core divided by three and its rising edges
aligned with clk_core's. The block relies on that relation, because beats cross from clk_pkt to clk_core on the phase
rule, without synchronizers, and the core's reset comes from a clk_pkt register. No divider or gate may be added between
the two pins. clk_apb is asynchronous to both and may have any phase.

The table below gives the insertion delay of each clock from its pin to the block's registers and macro clock pins, with
the pin driven by an ideal edge: the earliest and the latest arrival of each edge over the sinks that the edge times.
The rising edge is read at the rising-edge flops and the macro clock pins, the falling edge at the falling-edge
registers in front of the table and event-queue macros, and both edges at the four lockup latches of the scan chains.
clk_pkt has no falling-edge sinks. The figures carry the 5% late derate of the constraints. The tree cells are SLVT,
apart from five BUFx2 delay buffers at the clk_pkt pin that move its arrival towards clk_core's. As timed at SS, the
rising edge reaches clk_pkt's sinks at 274.6 to 292.2 ps and clk_core's rising-edge sinks at 240.2 to 289.1 ps.

.. list-table:: Insertion delay in ps, func mode (run r48)
   :header-rows: 1

   * - Clock
     - Edge
     - Sinks
     - SS
     - TT
     - FF
   * - clk_core
     - rising
     - 21,392
     - 223.9 to 272.8
     - 181.8 to 225.9
     - 160.7 to 202.9
   * - clk_core
     - falling
     - 1,793
     - 257.2 to 287.0
     - 207.3 to 237.2
     - 182.1 to 212.7
   * - clk_pkt
     - rising
     - 1,120
     - 266.4 to 283.9
     - 204.6 to 220.4
     - 171.0 to 186.2
   * - clk_apb
     - rising
     - 257
     - 139.9 to 156.0
     - 110.9 to 124.6
     - 96.3 to 108.7
   * - clk_apb
     - falling
     - 9
     - 158.2 to 159.5
     - 118.9 to 120.1
     - 100.0 to 101.3

Shift mode has the same figures. Its models and table are written with scan_en free, because OpenSTA passes no
rising edge through a clock gate whose SE is held at 1, and would leave the 12,569 gated sinks unclocked.
The timing models carry the same trees as min_clock_tree_path and max_clock_tree_path arcs on each clock pin, without
derate (clk_core 199.8 to 259.8 ps at SS on the rising edge), which a tree builder at the top can read as the block's
pin insertion.

The block was timed with each clock pin behind a BUFx2_ASAP7_75t_R, and both edges aligned at the buffers' inputs. With
the pins' loads in the models (2.6 fF on clk_core, 1.0 fF on clk_pkt), the buffer's SS table gives clk_core 5.8 ps more
delay than clk_pkt on the rising edge, and the block's timing of the transfers between the two rests on it. The parent
must reproduce that relation, and can either drive each pin from a BUFx2_ASAP7_75t_R beside it, with aligned inputs, or
deliver clk_core to its pin later than clk_pkt by the same amount. Any other offset adds to the skew between the two
domains inside the block, which is 60.3 ps at SS as timed, against its limit of 80 ps, and would be 67.4 ps with aligned
ideal edges at both pins.

For the parent's own registers on the header link and the APB bus, the port budgets count from the mean arrival inside
the block (see Port budgets), so those registers should be balanced to the middle of the ranges above. The specification
asks for 350 ps of insertion at most, which every clock meets at every corner, with 301.3 ps at most as timed (the
falling edge of clk_core at SS).

Resets
------

The three resets are independent and active low. Each may be asserted asynchronously and released at any time, because
the block synchronizes each release in its own domain. Every clock must run while any reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Effect
   * - rst_core_n
     - 16 clk_pkt cycles (40.96 ns)
     - hdr_ready falls within three clk_pkt edges, headers in flight get RESET verdicts, the core and the event queue
       are cleared, and APB accesses to core registers get PSLVERR. After release the table is initialized for about
       256 core cycles before hdr_ready rises. A header cut by rst_core_n gets its RESET verdict at once. The sender
       still sends its remaining beats once hdr_ready is 1, and they are accepted and ignored.
   * - rst_pkt_n
     - 16 clk_pkt cycles
     - hdr_ready is 0 and headers in flight are discarded without a verdict. Bindings and registers are kept.
   * - rst_apb_n
     - 4 clk_apb cycles (40 ns)
     - The APB interface, IRQ_ENABLE and the event queue are cleared. Core registers are kept.

No order is required between them. At power-up the parent should start the clocks, assert all three resets together,
hold them for the longer of 16 clk_pkt and 4 clk_apb cycles, and release them in any order. The block accepts headers
once hdr_ready is 1. test_mode bypasses the reset synchronizers, so the reset ports control the flops directly during
test.

Port budgets
------------

Budgets are the external delays of the constraints, in ps. Each counts from the mean clock arrival at the block's
registers of that clock (the register nearest the mean is the reference pin), so the parent sees them as its share of
the cycle between its own register and the block's. Each input is driven through the equivalent of a BUFx2_ASAP7_75t_R,
and each output drives 5 fF at the pin.

.. list-table:: func mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - hdr_valid, hdr_last, hdr_data, hdr_meta
     - clk_pkt (2,560)
     - 1,150
     -
   * - hdr_ready
     - clk_pkt
     -
     - 1,150
   * - verdict_valid, verdict_data
     - clk_pkt
     -
     - 1,020
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata; apb_prdata, apb_pready, apb_pslverr, apb_irq
     - clk_apb (10,000)
     - 4,000
     - 4,000
   * - scan_en, test_mode, scan_in[0] to [13]; scan_out[0] to [13]
     - clk_core (853.333)
     - 256
     - 256
   * - scan_in[14]; scan_out[14]
     - clk_pkt
     - 768
     - 768
   * - scan_in[15]; scan_out[15]
     - clk_apb
     - 3,000
     - 3,000
   * - rst_core_n
     - clk_core
     - 256
     -
   * - rst_pkt_n
     - clk_pkt
     - 768
     -
   * - rst_apb_n
     - clk_apb
     - 3,000
     -

Every minimum delay is 0. Each reset port is also bounded by one period of its own clock from the pin to its
synchronizer, without clock latency, and has no hold check. In func mode scan_en and test_mode are held at 0 by case
analysis.

.. list-table:: shift mode, every clock at 10,000
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, max
   * - scan_in, scan_out, scan_en, test_mode, rst_core_n
     - clk_core
     - 3,000
   * - hdr_valid, hdr_last, hdr_data, hdr_meta, rst_pkt_n; hdr_ready, verdict_valid, verdict_data
     - clk_pkt
     - 3,000
   * - APB inputs and rst_apb_n; APB outputs and apb_irq
     - clk_apb
     - 3,000

Hold at the header inputs
~~~~~~~~~~~~~~~~~~~~~~~~~

The block assumes the worst case for hold at its header inputs: a minimum input delay of 0, counted from clk_pkt's mean
arrival at the block's registers, as the constraints give it. An input register whose clock arrives after that mean then
needs its port path delayed at FF. Nearly every one of the 1,017 bits of hdr_data and hdr_meta that have a load inside
the block takes three to five delay cells, most of them four (hdr_data[0] to [47] and 23 bits of hdr_meta have no load).
That is most of the "other" class of the hold-cell count, 4,424 of the 9,577 hold and delay cells. Traced through
buffers to their first load, 3,720 hold cells sit in front of the header receiver's input registers. The class takes
about 1.8% of the block's standard-cell area, well inside the 10% budget.

A parent that guarantees a larger minimum delay at these pins, for example from the clock-to-output delay of its own
launch registers and the wire to the block, can ask for a build of the block against that figure, which drops most of
these cells. The delivered views and constraints keep the minimum delay of 0.

In shift mode scan_en and test_mode are held at 1, and the three clocks are one synchronous family, pulsed together by
the tester. Both SDCs read the sign-off command's SDC helper (sdc.tcl, installed with the command), which defines
at_mean_arrival. A parent that reads them must source the same helper, or replace each ``at_mean_arrival CLOCK`` by
``-clock CLOCK`` and the reference pin that its own flow chooses.

Power
-----

The supply pins are the block's M9 straps, nine VDD and nine VSS, each 1.6 um wide and 319.7 um long (y = 2.151 to
321.849 um), in pairs 21.6 um apart, VSS at x = 6.76 um and VDD at 9.96 um first. M8 and M9 carry the block's own mesh.
The parent connects to the M9 straps from above and must not route signals over them.

The static IR drop limit of 2% per rail is the block's own share. It is measured with every M9 strap held at the supply
along its whole length, so the parent's drop to the straps adds to it. The analysis takes each macro's power from its
Liberty file at the workload's activity and adds 3 mW for each fakeram_256x128 and 1 mW for each fakeregfile_128x64.
Each fakeram_256x128 then draws 6.3 mW and each fakeregfile_128x64 4.5 mW (84.5 mW of macros), and the whole block
129.6 mW. The drop is 1.55% on VDD and 1.34% on VSS, within the share. Both the power and the drop are estimates,
because the macros' Liberty files have a single typical view.

Scan
----

Sixteen chains run from scan_in[i] to scan_out[i], with scan_en and test_mode at 1 and every clock at 100 MHz. Each
chain stays in one clock domain. Every scan flop has only an inverting output, so a chain with an odd number of flops
inverts from end to end. The lockup latches do not invert. Synchronizer stages are not on the chains.

.. list-table:: Scan chains (run r48)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Falling-edge flops
     - Shift cycles
     - Inverting
   * - 0
     - clk_core
     - 1,653
     - 596
     - 1,653
     - yes
   * - 1, 2
     - clk_core
     - 1,654 each
     - 597 each
     - 1,654
     - no
   * - 3 to 6, 8 to 13
     - clk_core
     - 1,654 each
     - none
     - 1,654
     - no
   * - 7
     - clk_core
     - 1,653
     - none
     - 1,653
     - yes
   * - 14
     - clk_pkt
     - 1,117
     - none
     - 1,117
     - yes
   * - 15
     - clk_apb
     - 251
     - 8
     - 251
     - yes

The falling-edge flops are the negative-edge registers in front of the macros. In each chain that has them they form one
run behind a DLLx1 lockup latch, which holds the bit of the rising-edge flop before it while the clock is high. The run
therefore takes that bit one cycle later, and every chain shifts one cycle per flop (figures from the flush check). The
longest chains set 1,654 shift cycles. The order of every chain, from the scan_in end, is in the scan chain view (see
Hand-off views).

Macros
------

The block contains 14 macros, placed R0 or MY with their pins on one vertical M4 edge. The twelve table macros form a 2
x 3 array of bank sites flush with the north and east core edges, and the two register files sit in the south strip.

.. list-table:: Macros (run r48), lower-left corner in um
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - x, y
   * - binding_table.way[0].bank[0].word[0].u_site.u_sram.u_macro
     - fakeram_256x128
     - MY
     - 105.568, 151.680
   * - binding_table.way[0].bank[0].word[1].u_site.u_sram.u_macro
     - fakeram_256x128
     - R0
     - 136.288, 151.680
   * - binding_table.way[0].bank[1].word[0].u_site.u_sram.u_macro
     - fakeram_256x128
     - MY
     - 105.568, 237.840
   * - binding_table.way[0].bank[1].word[1].u_site.u_sram.u_macro
     - fakeram_256x128
     - R0
     - 136.288, 237.840
   * - binding_table.way[1].bank[0].word[0].u_site.u_sram.u_macro
     - fakeram_256x128
     - MY
     - 153.008, 151.680
   * - binding_table.way[1].bank[0].word[1].u_site.u_sram.u_macro
     - fakeram_256x128
     - R0
     - 183.728, 151.680
   * - binding_table.way[1].bank[1].word[0].u_site.u_sram.u_macro
     - fakeram_256x128
     - MY
     - 153.008, 237.840
   * - binding_table.way[1].bank[1].word[1].u_site.u_sram.u_macro
     - fakeram_256x128
     - R0
     - 183.728, 237.840
   * - binding_table.way[2].bank[0].word[0].u_site.u_sram.u_macro
     - fakeram_256x128
     - MY
     - 105.568, 65.520
   * - binding_table.way[2].bank[0].word[1].u_site.u_sram.u_macro
     - fakeram_256x128
     - R0
     - 136.288, 65.520
   * - binding_table.way[2].bank[1].word[0].u_site.u_sram.u_macro
     - fakeram_256x128
     - MY
     - 153.008, 65.520
   * - binding_table.way[2].bank[1].word[1].u_site.u_sram.u_macro
     - fakeram_256x128
     - R0
     - 183.728, 65.520
   * - event_queue.macro_half[0].regfile.storage
     - fakeregfile_128x64
     - R0
     - 61.646, 2.160
   * - event_queue.macro_half[1].regfile.storage
     - fakeregfile_128x64
     - MY
     - 70.006, 2.160

The macros' Liberty files have a single typical view, which serves every corner, so every figure that involves a macro
is an estimate. The GDS of both macros is empty, as the kit ships them, so the parent's GDS merge must allow empty
fakeram and fakeregfile cells.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into build/handoff, each from a session of its own, and fails if
any of them cannot be made. ``make handoff-views`` does the same without first bringing the flow up to date. ``make
handoff-check`` checks the views against the block, and ``make handoff-check-case`` shows that each check rejects a
damaged view (a pin of the abstract moved 0.576 um, a setup arc of the SS model 5 ps late).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Checked by
   * - Layout
     - gesso_abi.gds
     - Copy of the flow's final GDS
     - Against the abstract, below
   * - Abstract
     - gesso_abi.lef
     - write_abstract_lef
     - Outline and every pin's layer and shape equal to the GDS within 1 nm, every signal pin on one edge
   * - Netlist
     - gesso_abi.v
     - Copy of the flow's final netlist
     - The sign-off command's equivalence and gate-level runs, not repeated here
   * - Parasitics
     - gesso_abi.spef
     - extract_parasitics with the kit's rules
     - Through the timing models, whose reference reads the flow's own extraction
   * - Timing models
     - gesso_abi_func_SS.lib, _TT, _FF; gesso_abi_shift_SS.lib, _TT, _FF
     - write_timing_model, one corner a session
     - func at SS and FF, against the layout's own timing of four boundary paths, within 2 ps
   * - Constraints
     - gesso_abi.func.sdc, gesso_abi.shift.sdc
     - Copies of the block's constraints
     - Not checked, being copies of what sign-off reads
   * - Insertion delay
     - gesso_abi.insertion.txt
     - The clock check (checks/clock_measure.tcl) with its table option
     - Not checked beyond the clock check's own measurement
   * - Scan chain order
     - gesso_abi.scan_chains.txt
     - The flush check's chain tracer on the netlist
     - Not checked separately, and the flush check passes on the same netlist

The abstract keeps the block's own shapes on every layer, widened by the layer's spacing, so the parent's router sees
the tracks that the block leaves free, about 5 to 6% of M1, M2 and M8, 14 to 41% of M3 to M5, 67% of M6, 73% of M7
and 79% of M9. The abstract merges the M8 mesh into one obstruction over the core.

The kit's extraction rules hold a single corner, so one SPEF serves SS, TT and FF, as in the sign-off run. It equals the
flow's own final extraction and the sign-off run's parasitics, apart from the date in the header.

The timing models are written from copies of the constraints without set_driving_cell, which write_timing_model would
count into every arc, and without set_load, which it would add to every load of its output tables. The insertion table
is measured from the same copies, so it starts at an ideal edge on the pin. Shift models are made as well, because the
parent must time its scan connections at 100 MHz with every clock gate open. They leave scan_en free, as above, and
the check requires an arc at every scan port in them (32 of 32 at SS and FF).

The models hold nominal delays. write_timing_model applies neither the derates nor the clock uncertainty of the
constraints, so the parent applies its own to the block's arcs. Each output has only one clock-to-output arc, the late
one. For verdict_data[3] the early arrival is 18.1 ps shorter at SS and 9.6 ps at FF, so a hold check
at the parent on a path from the block's outputs reads that much too optimistic. The parent should keep that margin on
those paths, or time them flat with the netlist and the SPEF.

The check compares, at SS and FF, the func model with the block's own timing of the same ports, read from the database
and the flow's extraction with the clock uncertainty and the derates set to zero. It compares setup and hold of
hdr_data[512] (a west-edge register of clk_pkt) and of apb_paddr[2] (the worst of several clk_apb registers), and the
clock-to-output delay of verdict_data[3] at 5 fF plus the model pin's own capacitance. The setup and hold arcs
agree to 0.01 ps and the clock-to-output arcs to 0.36 ps, under the tolerance of 2 ps.

Sign-off status
---------------

The block is signed off: run r48 gives SIGNOFF PASS with 28 checks passing, and our own checks pass. Setup and hold
meet their limits in both modes at every corner, with 2.0 ps of setup slack at SS and 4.2 ps of hold slack at FF, and
slew, clock slew, insertion, skew and IR drop meet theirs. The DRC deck checks 139 of the die's 693 windows, so a full
DRC at the top can find more. Whole-die probes of the two classes that the sign-off has found before (V1 and M3 corner
spacing) found none on the layout of runs r35 and r36, and have not been run on run r48's layout. There the flow's
corner check leaves no corner item between two nets on M2 and M3. These items touch the integration:

- The timing models carry only the late clock-to-output delay (see Hand-off views).

Four-way derivative
-------------------

``gesso_abi_w4`` is the same RTL at WAYS = 4, with 16 table macros and 2,048 slots, as a block of its own that can sit
beside ``gesso_abi`` in one chip. Its interface, clocking, resets, port budgets and constraints are those above. These
notes give what differs, from run r50, the layout of the RTL of commit 0978d6e (``make final LEVEL=gesso_abi_w4`` on
a clean checkout of commit 8e7b7c8, and ``make signoff LEVEL=gesso_abi_w4`` on the same build). Its views were written
by run r51, which built the same layout again from an empty build folder and printed run r50's figures at every stage,
with ``make handoff LEVEL=gesso_abi_w4`` into build/handoff_w4, and checked with ``make handoff-check
LEVEL=gesso_abi_w4``: the abstract equals the GDS, every scan port has arcs in the SS and FF shift models, and the func
models agree with the layout's own timing to 0.38 ps. The block is not signed off: the sign-off command passes, but our clock
check finds 85.2 ps of skew between clk_core and clk_pkt sinks on the falling edge at FF (85.0 ps in shift mode),
against 80 ps. Every other clock figure is within its limit, the falling edge at TT with 72.0 ps.

The die is 221.616 x 354.586 um and the core 2.16 to 219.456 um by 2.16 to 352.08 um. The pins keep their edges,
layers and order. The header pins run from hdr_data[0] at y = 351.888 um down to hdr_meta[63] at 2.304 um, and the
controls lie between y = 183.552 and 190.800 um, with clk_core at 183.888 um and clk_pkt at 184.192 um. On the south
edge the APB pins lie between x = 24.384 and 110.256 um, with clk_apb at 73.008 um, and the scan ports between x =
8.448 and 213.120 um.

.. list-table:: Insertion delay in ps, func mode, ideal edge at the pin (run r50's layout, views of run r51, build/handoff_w4)
   :header-rows: 1

   * - Clock
     - Edge
     - Sinks
     - SS
     - TT
     - FF
   * - clk_core
     - rising
     - 22,510
     - 242.7 to 312.0
     - 199.0 to 260.7
     - 177.1 to 236.4
   * - clk_core
     - falling
     - 2,345
     - 268.8 to 324.3
     - 219.7 to 273.5
     - 194.5 to 248.0
   * - clk_pkt
     - rising
     - 1,120
     - 270.0 to 300.1
     - 206.1 to 233.1
     - 171.3 to 197.0
   * - clk_apb
     - rising
     - 257
     - 140.2 to 157.3
     - 111.3 to 125.8
     - 96.6 to 109.9
   * - clk_apb
     - falling
     - 9
     - 157.5 to 158.7
     - 118.2 to 119.2
     - 99.4 to 100.3

Shift mode has the same figures. With the pins driven by an ideal edge, the falling-edge skew between clk_core and
clk_pkt sinks is 81.4 ps at FF.

clk_pkt's root has five BUFx2 delay buffers. Its sinks sit inside clk_core's rising-edge range at SS and at its early
end at FF, so the parent should
keep the two pins' edges aligned as for the released block, and must not add delay to clk_core.

The twelve table macros of the released block become sixteen, in eight of the nine bank sites of a 3 x 3 array
flush with the north and east core edges, with the south-west site left open for the check logic. The rows start at y
= 95.76, 181.92 and 268.08 um, and the column pairs at x = 77.136 and 107.856, 124.576 and 155.296, and 172.016 and
202.736 um (MY and R0). The lowest row has no pair in the west column. The register files lie at x = 72.441 (R0)
and 80.801 um (MY), y = 2.16 um, where each covers two straps of each supply net.

The supply pins are ten VDD and ten VSS M9 straps, 1.6 um wide and 21.6 um apart in pairs, VSS at x = 6.76 um and VDD
at 9.96 um first. The block draws 159.7 mW, 109.6 mW of it in the macros, and its static drop is 1.18% on VDD (estimates, as
the macros' Liberty files have a single typical view). The sixteen scan chains are fourteen clk_core chains of 1,772 or 1,773
flops, one clk_pkt chain of 1,117 and one clk_apb chain of 251, so shifting takes 1,773 cycles. Chains 1 to 6 and 8 to 15
invert from end to end. The views carry the level's name: gesso_abi_w4.gds, .lef, .v, .spef, .func.sdc, .shift.sdc,
.insertion.txt, .scan_chains.txt and gesso_abi_w4_func_SS.lib to gesso_abi_w4_shift_FF.lib.
