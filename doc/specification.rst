Gesso-ABI specification
=======================

Gesso-ABI is the address-binding inspection unit of a 24-port automotive Ethernet switch (4x25G, 12x10G and 8x1G).
One unit serves every port. It receives the first 128 bytes of each frame from the ingress pipeline, decides whether
the sender is bound to its MAC address, IP address, port and VLAN, and returns a 16-bit verdict. It learns and retires
bindings by snooping DHCP and IPv6 neighbor discovery, rate-limits ARP, ND and DHCP per port, and queues binding events
for software, which reads them over APB beside the configuration registers.

The block is one flat level, ``gesso_abi``, built in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks. What the
ports and registers show is specified in the interface document (Gesso-ABI interface). This document covers how the
block is built and why its sizes and margins are what they are.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Role
   * - clk_core
     - 1171.875 MHz
     - 853.333 ps
     - Parser, hash, table, check and learn, decisions
   * - clk_pkt
     - 390.625 MHz
     - 2560 ps
     - Header link; exactly clk_core / 3, from the same PLL, rising edges aligned
   * - clk_apb
     - 100 MHz
     - 10 ns
     - APB; asynchronous to both

The SDC declares clk_pkt as clk_core divided by three on its own port, so the two are timed as one family at exactly
3:1. Paths between clk_apb and that family are bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. Setup uncertainty is 3% of each period (25.6, 76.8 and 300 ps) and hold uncertainty 10 ps.
Cells and nets are derated 5% early and late, and the SRAM instances, whose Liberty is a single typical view, 10%.

There are two modes. In ``func`` scan_en and test_mode are 0. In ``shift`` both are 1 and every clock port runs at
100 MHz with 300 ps of setup uncertainty. The flow's own SDC leaves scan_en and test_mode free, so that the timing
repair sees the shift paths through the clock gates as well, and only the sign-off modes fix them by case analysis.

Phase and the transfer between clk_pkt and clk_core
---------------------------------------------------

Each clk_pkt cycle holds three clk_core cycles, called phases 0, 1 and 2; phase 0 starts on the clk_pkt edge. The core
knows the phase from a toggle flop in the clk_pkt domain, sampled in clk_core, and never from a free-running counter
of its own, so the phase stays right across resets.

A beat (1,024 bits of data, 64 of metadata, valid, last and a first-beat bit) is registered in clk_pkt at the west
edge and taken by clock-gated clk_core registers at the end of phase 0, one core cycle after the clk_pkt edge that
launched it. The core never loads them on the edge that launches them, so the same-edge hold check on these registers
is false, and the func SDC relaxes it with ``set_multicycle_path -hold 1`` on exactly these register groups. An
assertion in the transfer unit, which every bench run evaluates, shows that the capture enable is high only in the core
cycle in which the toggle differs from its last core sample, which is the cycle that begins at a clk_pkt edge. It ties
the capture to the clocks rather than to the phase decode, and it fails on a decode shifted by one core cycle (``make
bench-phase-case``).
In shift the clock gates pass every edge and the reason does not hold, so those paths are repaired like any other.
Setup stays single-cycle (853 ps). The verdict goes back the same way: its clk_core register changes only at the end
of phase 1, and the clk_pkt output register takes it at the next clk_pkt edge, two core cycles later.

Pipeline
--------

A header moves through the core in fixed steps locked to the phase, so every one-beat header has the same latency.
Cycle numbers count clk_core cycles from the clk_pkt edge E that accepts the header's last beat.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Step
   * - E
     - 0
     - Beat in the clk_pkt input registers
   * - E+1
     - 1
     - Beat in the clk_core capture registers
   * - E+2, E+3
     - 2, 0
     - Parser, two stages; at E+3 the header is issued (hdr_issue)
   * - E+4
     - 1
     - Hash: WAYS indices registered; check read requested
   * - E+5
     - 2
     - Column stage; negative-edge macro input registers at mid-cycle
   * - E+6
     - 0
     - Macro read (check slot)
   * - E+7
     - 1
     - Read registers
   * - E+8
     - 2
     - ECC correction
   * - E+9
     - 0
     - Compare with forwarding: key_hit, address_hit; DHCP options ready
   * - E+10
     - 1
     - Decision; verdict enters the clk_core verdict register at the end of this cycle
   * - E+12
     - 0
     - Verdict in the clk_pkt output register
   * - E+13
     - 1
     - Commit, if the verdict left: transaction record or free, ND commit, verdict counts
   * - E+14
     - 2
     - Learn request of an ACK, NAK, DECLINE or RELEASE

The verdict therefore leaves 4 clk_pkt cycles after the last beat, against the requirement of 7, and the ingress
buffer's depth of 7 is never reached. The DHCP option walker has the six core cycles between the capture and the
decision for the third beat: the first two options are known at the capture, the walk then follows one link per core
cycle for five cycles, and the values are read in the three cycles after, so six options are reached. The plan asked
for two options per cycle (ten in all); two chained lookups a cycle missed the clock by about 230 ps after placement,
and a pipeline one clk_pkt cycle longer (latency 5) would give the walker room for ten again. The six options cover the
usual order of client and server messages (53 first, then 50, 51 and 54 within the next few). Up to five headers are in flight at full rate, under the limit
of eight that hdr_ready enforces.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Job
   * - Header receiver
     - clk_pkt
     - Valid/ready/last link, input registers, hdr_ready, tags in flight, reset verdicts, verdict output registers
   * - Transfer
     - both
     - Phase tracking, beat capture, verdict return
   * - Parser
     - clk_core
     - Class, VLAN tag, field extraction, length checks
   * - DHCP option walker
     - clk_core
     - Options 53, 50 and 51 in the third beat
   * - Hash
     - clk_core
     - WAYS 9-bit indices from the 65-bit key, one key per core cycle
   * - Binding table
     - clk_core
     - 4 x WAYS macros, SEC-DED, column stages, negative-edge macro registers, initialization
   * - Check and learn
     - clk_core
     - Slot schedule, compare, forward buffer, learn and retire, relocation, aging and scrub, software commands
   * - Inspect
     - clk_core
     - Decision rules, 72 token buckets, 48 DHCP transactions, 8 ND pending entries, lease clock, verdict, event merge
   * - Event queue
     - clk_core, clk_apb
     - Event records in two 128x64 two-clock macros, Gray pointers
   * - APB
     - clk_apb, clk_core
     - APB3 slave, request/acknowledge bridge to the core registers, interrupt
   * - Reset control
     - all
     - Reset synchronizers and the resets that cross domains

Table slots
-----------

Each clk_pkt cycle gives the table three slots. The check read serves the header issued in that cycle. The learn read
serves, in this order, the learn queue, a relocation move, a software command, and the aging and scrub walk. The one
write slot serves installs, renewals, retires, relocation moves, aging retires, scrub write-backs and ECC retires. A
slot is named by the phase in which its macro access happens: the check read accesses the macros in phase 0, the learn
read in phase 1 and the write in phase 2.

Learn versus check. A write decided in one core cycle must be seen by every read whose compare stage comes in the next
cycle or later. Reads return several cycles before the write reaches the macro, so the compare stage takes each way's
entry from a forward buffer of the last decided writes: each entry's slot (way and index) is compared with the slot
that was read, and the newest match replaces the way's data. The compare and the select fit one 853 ps cycle. The learn
decision uses the same forwarded view, so two learns in flight never pick the same free way. ECC corrections and ECC
retires are decided after forwarding, and never for a way whose data came from the forward buffer. A queued write is
cancelled when a newer write to the same slot is decided, so a scrub never restores a retired binding or erases a new
one.

The forward buffer holds one entry, which is also the write request. Every write is decided in a phase 2 cycle and
issued in the next cycle, and the entry stays valid until the end of the following phase 2 cycle. A read response can
miss a write for at most four cycles after its decision, and one entry covers that because no write is decided in the
phase 2 cycle of a learn read. The per-way selects are registered a cycle ahead of the compare stage, and the checks,
the learn engine and the decisions all use the same forwarded view. An uncorrectable way found by a check waits in a
one-entry retire register, and any newer write decided to that slot cancels it.

The learn engine runs one operation at a time and completes about one learn every four clk_pkt cycles. Learn requests
from headers that find its four-entry queue full are dropped and reported; ND installs wait in their table instead.

Per header, the inspect unit registers only the fields that it needs at the issue (key, tag, class flags and one
shared field holding xid, chaddr, ciaddr and yiaddr for DHCP or the target for ND). One cycle later the class rules give
a fixed reason or a mode (address check, probe, DAD, DHCP client or server) and select the bucket; the bucket is read
the next cycle, and an empty bucket turns the verdict into RATE_LIMIT in the cycle after, else the token is taken, so
a bucket's read-modify-write fits one clk_pkt cycle. The transaction table compares 16 entries per cycle on xid,
chaddr and VLAN, so every header has its full match vector within its own clk_pkt cycle and back-to-back ACKs need no
queue. At issue + 6 the check result and the DHCP options arrive, the final reason is registered, and the verdict
leaves at issue + 7. Records, frees, ND commits, learn requests and the verdict counts wait in a commit register until
the clk_pkt side shows that the verdict left its output register (issue + 10), so a header whose verdict rst_pkt_n
stops has no other effect; a token that it took from its bucket stays taken. The transaction compare (issue + 7 to + 9) and the ND compare (issue + 8) run just ahead of
that commit, so every table still sees the headers in order. Each bucket stores the refill
count at which it will be full again, so a refill touches no bucket, and a sweep in the free cycles keeps the 9-bit
counts from aliasing.

Binding words, ECC and hash
---------------------------

A binding is 256 bits, two 128-bit words, each a (128,120) SEC-DED codeword.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 0
     - Valid
   * - 0
     - 1
     - Static (never expires)
   * - 0
     - 2
     - Family (0 IPv4, 1 IPv6)
   * - 0
     - 4:3
     - Origin (0 DHCP, 1 ND, 2 software)
   * - 0
     - 9:5
     - Port
   * - 0
     - 21:10
     - VLAN
   * - 0
     - 69:22
     - MAC
   * - 0
     - 101:70
     - Expiry, in seconds of the lease clock
   * - 0
     - 109:102
     - Address bits 127:120
   * - 0
     - 112:110
     - Copies of Valid
   * - 1
     - 119:0
     - Address bits 119:0 (IPv4 in 31:0)

Each word is stored with its 120 data bits in 119:0, the seven Hamming check bits in 126:120 and an overall parity bit
in 127. Data bit j takes Hamming position p(j), the (j+1)-th integer from 3 upward that is not a power of two. Check
bit k is the XOR of the data bits whose position has bit k set, and the parity bit makes the XOR of all 128 bits zero.
A non-zero syndrome with wrong parity is a single error at the syndrome's position; a non-zero syndrome with right
parity is a double error. A word of all zeros is a valid codeword, which the initialization relies on.

Every clear writes the all-zero word, and with its valid bit and the three copies a binding's word 0 codeword has at
least six ones. The table read therefore takes an uncorrectable word 0 with at most two ones for an empty slot, and
any other for a slot that held a binding, so the clear of that slot changes BINDINGS only in the second case.

The 32-bit expiry counts seconds from the core reset, which the lease clock cannot wrap in service (136 years). A lease
of 2^31 s or more, and the infinite lease, are stored as static.

Way w's index is an H3 hash of the key: the XOR of the rows H[w][i] for the key bits i that are 1. The 65 rows of 9 bits
per way come from a fixed xorshift32 sequence seeded per way; model/gen_hash.py writes them into rtl/abi_hash_pkg.sv.

Relocation
----------

With one candidate slot per way and no relocation, an install fails with a probability equal to the product of the
fill of its WAYS slots, and the first failure comes near 950 bindings of 2,048. We therefore relocate: when all
candidate slots of a key are full, the learn engine moves an occupant to another of that occupant's own ways, through
the same forward buffer, in a random walk of at most 16 moves using idle learn-read and write slots. A move always
writes the copy before the original is overwritten, and rechecks that its source and destination still hold what it
expects, so a moving binding stays visible throughout and a concurrent retire or renewal updates every copy. Only a
failed walk reports LEARN_FAIL. When a drawn way's slot is already on the walk's path, the walk draws again among the
other ways.

A walk, whether it places the new binding or fails, leaves every binding in place, with one exception. A copy written
with an uncorrectable error (two upsets in one word, or an error planted through INJECT) is seen only when a later read
decodes it, and by then the next move may have overwritten the original. That binding is lost, and it is reported
like any other uncorrectable word. Its slot is cleared, an ECC_ERROR event names the copy's way and index, and
CNT_ECC_UNCORRECTABLE counts one. The walk itself may still place the new binding or end with LEARN_FAIL.

The reference model measures the fill at the first failed install with random keys (model/capacity.py, 300 trials per
size, seeds 1000 to 1299):

.. list-table::
   :header-rows: 1

   * - WAYS
     - Slots
     - Mean fill at first failure
     - Worst trial
     - Without relocation (mean)
   * - 3
     - 1,536
     - 1,193 (77.7%)
     - 1,026 (66.8%)
     - 487 (31.7%)
   * - 4
     - 2,048
     - 1,779 (86.9%)
     - 1,590 (77.6%)
     - 912 (44.5%)
   * - 5
     - 2,560
     - 2,336 (91.3%)
     - 2,113 (82.5%)
     - 1,390 (54.3%)

The block is built with WAYS = 3 (see Memories), so we state its usable capacity as 1,000 bindings (65% of the 1,536
slots), below the worst of the 300 trials, and the bench fills the table to it. The plan's aim of 95% is not reached with a 16-move walk. Longer walks would reach it
(about 94% at 64 moves and 96% at 250 in a short model run of 10 trials), at the cost of learn-read slots and a longer
path register, so the walk length stays an open item.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organization
   * - Binding table
     - fakeram_256x128 (16.72 x 84 um)
     - 4 x WAYS (12)
     - Way w, bank (index bit 8), word 0 or 1
   * - Event queue
     - fakeregfile_128x64 (8.36 x 33.6 um)
     - 2
     - Record bits 63:0 and 127:64, written on clk_core, read on clk_apb

WAYS is 3. The requirements allow 3 to 5 and ask for the value whose placed cell count comes nearest the estimate of
49,000; the first synthesis gave 83,932 cells at WAYS = 3 and 89,522 at WAYS = 4 (run record r01), so 3 is nearest.
The block therefore has 12 table macros and 2 event-queue macros.

Every macro address, data, enable and write pin is driven from a negative-edge flop beside the macro, so the macro's
50 ps hold requirement is met by half a cycle rather than by hold buffers. Each column's channel also holds a
positive-edge stage for address, enables and write data one cycle earlier, so the half-cycle path never leaves its
site (about 90 um at most) and ECC encoding is never on it. The half-cycle budget is 426.7 ps less 25.6 ps of
uncertainty, about 50 ps of clock-to-output and the macro's 50 ps setup, which leaves about 300 ps for wire inside the
site. The read data is taken by positive-edge flops: the macro's 218 ps clock-to-output, with its 10% derate, leaves
about 550 ps for the wire and the bank select.

The event queue holds 128 records in two fakeregfile_128x64 macros side by side. Write and read pointers cross as Gray
codes through two-flop synchronizers. The platform's shipped simulation model of this macro has the wrong ports, so
macros/fakeregfile_128x64.sv is our own.

Floorplan
---------

The outline is rectangular with the west edge 1.6 times the north edge, sized so that standard cells, taps and macros
fill 52% of the core at the floorplan. At WAYS = 3 the macros take 12 x 1,404.5 + 2 x 280.9 = 17,416 um2. With the
12,605 um2 of synthesized standard cells (run r01) and about 300 um2 of taps, the core is
(17,416 + 12,605 + 300) / 0.52 = 58,310 um2, which is 191 x 305 um, close to the plan's 190 x 304 um. At RTL freeze
the same formula, with the scan flops and taps of the frozen netlist, gave the die of runs r12 to r18, 202.61 x
324.176 um with a core of 198.288 x 319.68 um, and the flow has taken that outline as fixed since.

- West strip, about 47 um wide: the header pins, the clk_pkt input registers, the capture registers, the parser and
  the option walker. The 1,112 west pins spread along the whole edge in byte order on M4 and M6, with valid, last,
  ready and the verdict at mid-height beside clk_pkt and clk_core.
- Table array, north-east, flush with the north and east core edges: three by three bank sites, each an MY and an R0
  macro facing each other across a 14 um channel that holds the site's negative-edge registers, read registers and
  column stage. A site is 2 x 16.72 + 14 = 47.4 um wide and 84 um tall. Rows of sites stand 2.16 um apart, because
  the lowest read-data pin lies 48 nm above a macro's lower edge, within the M4 spacing of an abutting macro's
  obstruction (eight router markers in run r18). The array is 142 x 256 um and leaves
  190 - 142 = 48 um for the west strip and 304 - 256 = 48 um for the south strip. Sites abut back to back, so no macro
  pin faces another macro. The two banks of a way sit in one column where the grid allows, and the south-west site
  stays open for the check-and-learn logic, the hash and the buckets, where the header strip and the APB strip meet.
  With WAYS = 3, as built, the array is two columns of three sites and the check logic takes the freed width.
- South strip, about 40 um tall: the APB pins and logic, the core register file, the two regfile macros and the scan
  ports.
- Gaps under 14 um beside macros are blocked, because such rows get no taps.

Macros are placed R0 or MY only, because their pins lie on one vertical M4 edge.

Power grid
----------

M1 to M7 carry signals and M8 and M9 the grid. The grid has M1 and M2 followpins, M5 straps over cells and macros
(which also reach the macros' M4 supply pins), and an M8 and M9 mesh whose M9 straps are the block's supply pins. M6
and M7 carry only via stacks. Static IR drop at the workload's power, with 3 mW for each 256x128 macro and 1 mW for
each two-clock macro (38 mW of macros at WAYS = 3), must stay under 2% of the supply on each rail. The M5-to-M8 via
stacks have four rows of cuts, which keeps their M6 pads within the layout deck's 0.64 um width rule, so the grid
needs many of them: 1.2 um M8 straps every 5.4 um give each rail 2,183 stacks, and the drop read 1.03% (VDD) and
0.92% (VSS) on run r18's placement with the sign-off currents (run r20, an estimate). We aim at 1.5% at most, since a
parent's own drop adds to the block's.

Clock trees, hold and scan
--------------------------

Each clock gets its own tree from its pin, built by our own script (flow/clock_tree.tcl) in place of the tree
builder, from SLVT cells. Insertion must stay at or under 350 ps per clock at every corner, and skew at or under 80 ps
within each domain (registers and macro clock pins) and between clk_core and clk_pkt sinks. The clock pin slew must
stay at or under 60 ps at TT. checks/clock_measure.tcl measures all three on the final layout, with the late derate of
the constraints, so its insertion figures read about 5% above the nominal tree delay. A sink's insertion is read on
the edge that times it (the rising edge at SDFH flops and macro clock pins, the falling edge at SDFL flops, both at a
lockup latch). Skew is read on each edge over every sink, which is the stricter reading.

The tree cells were LVT until run r25, whose routed tree reached 356.3 ps at SS on the falling edge of the
negative-edge table registers. The same tree with its cells swapped to their SLVT twins (same footprint and pins)
read 314.0 ps on the same parasitics, and its worst clock pin slew at TT fell from 60.1 to 58.0 ps. The tree takes
about 2,100 cells, some 2% of the block's, which the SLVT limit of 35% easily allows.

The tree has the same structure for every clock. Every register is clocked through exactly one leaf driver at the
centre of its group, so gated and free registers sit at the same depth:

- Free registers are grouped by location, at most 24 to a group and within 35 um of wire span, and each group gets
  a BUFx12f. Groups are split at the widest gap between their registers, so that a leaf does not straddle a macro.
- Each clock gate is the leaf driver of its own registers. A gate with more than one group of registers is copied,
  with the same enable and test enable, once for each further group, and every copy is an ICGx8DC, whose delay
  matches BUFx12f's within 2.5 ps at 20 to 30 fF at every corner. There is no buffer below a gate.
- Each macro clock pin (25 fF) gets a BUFx16f of its own beside it.
- Above the leaves, a BUFx24 at the clock port drives a BUFx24 at the centre of the leaves, and three levels of
  BUFx24 below it split the leaves four, four and eight ways by count and location (128 last-level buffers for
  clk_core).
- The nets of the root and of the first three levels run up to 100 um. They have twice the spacing, and the router
  keeps every clock net that drives tree cells on M6 and M7, whose resistance is 12 ohm/um against M5's 19. Twice
  the width is not an allowed width on M4 to M7, which take 1, 5, 9 and more times the minimum (run r23).

The registers of one clock gate are often spread among those of other gates (the 48 entries of the transaction table
lie interleaved across one region), so copies of different gates share that region. There is no buffer and no
non-default rule below a gate, which keeps that region's routing to the leaf nets themselves.

In scan shift all three clocks pulse together, and the clk_pkt to clk_core capture (1,089 registers) is checked for
hold on the same edge. clk_pkt has a twentieth of clk_core's registers, so its tree is shallower, and buffers at its
root bring its mean arrival at SS up to clk_core's. clk_apb is asynchronous in function and is not delayed, so it
arrives about 100 ps before clk_core. Its paths into the core clocks, which shift times on one edge, get hold repair
instead: on the trial tree about 51 endpoints at FF (40 APB bridge access registers, the read-pointer and request
synchronizer first stages, the reset clear and one scan output) need 1,641 ps of delay in all, some 160 cells.

Clock-tree budget
~~~~~~~~~~~~~~~~~

The budget below is the latest clk_core sink at SS, with the late derate, from the port to the clock pin. It was
measured on run r18's placed database with the tree above and a global route (run r22), where the router's layers and
the trunk's non-default rule are known. The figures rest on the typical-only SRAM models only through the placement
and are estimates before detailed routing.

.. list-table:: Latest clk_core sink at SS after the global route (run r22, trial v5)
   :header-rows: 1

   * - Stage
     - Cell
     - Fanout
     - Load, fF
     - Stage delay, ps
     - Arrival, ps
   * - Port (its BUFx2 driver in the constraints)
     -
     - 1
     - 2.8
     - 11.1
     - 11.1
   * - Root, at the port
     - BUFx24
     - 1
     - 14.6
     - 32.3
     - 43.4
   * - Top, at the centre of the leaves
     - BUFx24
     - 4
     - 54.0
     - 42.6
     - 86.1
   * - Level 1 (about 100 um from the top)
     - BUFx24
     - 4
     - 43.5
     - 63.8
     - 149.9
   * - Level 2
     - BUFx24
     - 8
     - 57.5
     - 57.5
     - 207.4
   * - Level 3
     - BUFx24
     - 13
     - 45.5
     - 55.1
     - 262.4
   * - Leaf (a macro clock pin)
     - BUFx16f
     - 1
     - 25.7
     - 54.3
     - 316.8
   * - Wire to the pin
     -
     -
     -
     - 5.0
     - 321.8

The earliest clk_core sink arrives at 277.1 ps, so the skew inside clk_core is 44.7 ps, and the latest is 28 ps under
the 350 ps target. Before its root delay clk_pkt arrives at 210.5 to 226.5 ps and clk_apb at 194.8 to 212.2 ps; the
root delay brings clk_pkt's mean up to clk_core's, which leaves about 30 ps between the two domains' extremes. At FF
clk_core arrives at 175.9 to 208.1 ps. The worst register clock pin slew at SS is 63.9 ps, which puts TT under the
60 ps target. Each stage costs 40 to 60 ps at SS, so the depth of six cells sets the insertion, and a wire of 100 um
between two stages costs about 20 ps even at double width on M6 and M7. The trial had double-width trunks, which the
router could not draw legally (run r23); at the global route the latest sink of a tree without them read 28 ps
later on a faulty trial tree, so the budget above is about 20 to 30 ps short of the tree as built, and the falling
edge, which the clock measurement also reads, arrives about 17 ps after the rising one. The record of run r22 lists the trials
behind these choices.

The budget above is that of the LVT trial. The routed LVT tree of run r25 came out at 356.3 ps on the falling edge
of the table's SDFL registers. In SLVT cells, with leaves of 24 pins, the routed tree of run r26 reaches 293.3 ps
there (clk_core), 281.4 ps at clk_pkt and 179.1 ps at clk_apb, with 46.0 ps of skew in clk_core and at most
52.9 ps between clk_core and clk_pkt, all at SS. The worst clock pin slew at TT is 38.1 ps.

Hold is met by design where it is cheap: the macro inputs by the negative-edge registers, and the capture registers by
the phase rule. The remaining hold buffers (the clk_pkt input paths at the fast corner, scan and the other short
paths) must stay under 10% of the standard-cell area, and the final run lists them by cause.

Scan uses SDFH flops (inverting output only, so chains invert) and SDFL for the negative-edge macro registers, in 16
chains. The chains are stitched by placement first (with a DLLx1 lockup latch wherever a chain changes domain), and
again by clock leaf once the tree is built, so that neighbours in a chain share a leaf and their shift paths need no
hold delay (run r14). In that second stitch each clock has chains of its own, so no chain changes domain: clk_core
has 14 chains of about 1,634 flops, clk_pkt and clk_apb one each. In function the scan inputs' setup checks stay, and
a latch between domains added its transparent phase to the path behind it. No chain starts or ends on a falling-edge
flop, whose half cycle does not reach the scan ports across the core. The falling-edge flops of a clock sit in the
middle of its first chains, and each such piece follows a DLLx1 lockup latch on the leaf of its first flop. Every
clock pulses together in shift, so without the latch that flop would take, on the same pulse, the bit that its
rising-edge neighbour has just taken, and the chain would lose a bit. A chain must shift exactly one cycle per scan
flop, and lockup latches count for none.
Synchronizer stages are kept out of the chains. Synthesis maps the clock gates to ICGx1 with SE on scan_en, and the
clock tree makes each of them and its copies an ICGx8DC.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a synchronizer in that domain
(abi_reset_sync: two flops of the domain's clock, the only flops with an asynchronous reset). Flops behind it reset
synchronously from the synchronized signal, so every functional flop can be a scan flop, and test_mode bypasses the
synchronizers so that the reset ports control the flops during test. Where a reset reaches another domain, it is
synchronized again there through a plain two-flop synchronizer (abi_sync) on both edges, so that no running logic sees
an asynchronous edge.

The core reset reaches the core through the clk_pkt side. rst_core_n is synchronized into clk_pkt, where it lowers
hdr_ready and starts the RESET verdicts. A clk_pkt register one cycle later drives a clk_core root flop, which is a
timed synchronous path because the two clocks are phase-aligned. One branch flop per unit (front end, table, check and
learn, inspect, registers) follows the root, so all units enter and leave reset in the same cycle and each branch has a
full 853 ps cycle for its buffer tree. A header can therefore never be accepted after the core has been reset.
rst_pkt_n reaches the core the same way as ``flush``: through abi_sync into clk_core, then one branch flop per unit.

The minimum lengths follow from the synchronizers that each reset must cross.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Derivation
   * - rst_core_n
     - 16 clk_pkt cycles (40.96 ns)
     - The core reset then lasts at least 15 clk_pkt cycles (38.4 ns). The event queue's APB side must see it and its
       clear must come back into the core while the core side is still held: up to 3 clk_apb cycles into clk_apb and a
       register, then 3 clk_core cycles back and 1 more, about 33.4 ns. 38.4 ns also keeps the core reset visible in
       clk_apb for at least 3 cycles, so the bridge's request toggle and the read pointer clear before the core leaves
       reset. The margin is about 5 ns.
   * - rst_pkt_n
     - 16 clk_pkt cycles
     - Two clk_pkt cycles would do: flush starts at most 4 core cycles after assertion, after the last beat accepted
       before the reset has been captured, and ends 3 core cycles after release, before the first new beat can be
       captured 7 core cycles later. The length matches rst_core_n's so the two can share a generator.
   * - rst_apb_n
     - 4 clk_apb cycles (40 ns)
     - The core clears its write pointer and acknowledge toggle at most 5 core cycles after the registered APB clear,
       which reaches the APB synchronizers within 3 more clk_apb cycles; the APB side holds until one cycle after its
       release. That needs 3 clk_apb cycles (24.3 ns).

Clearing the event queue. Either reset clears both sides. The APB side clears at once on its own reset or on the core
reset that it sees, and moves its read pointer one cycle later on a registered copy that the core also sees. The core
side is cleared by the core reset or by that APB clear, and stays clear until the APB side has left its clear, so a
reset of one side alone ends with both pointers at zero. Events raised during the clear are counted as lost.

The APB bridge flips a request toggle that the core answers with an acknowledge toggle. While the core reset is visible
in clk_apb, an access to a core register gets PSLVERR within one wait state, and an access in flight when the core
reset arrives ends with PSLVERR within one cycle. An RC counter read that an APB reset abandons loses the counts it
cleared.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Macros
     - 12 fakeram_256x128 and 2 fakeregfile_128x64 (17,416 um2) at WAYS = 3
   * - Standard-cell area at the floorplan
     - about 6,900 um2 with taps
   * - Placed cells
     - nearest 49,000, by the choice of WAYS (3 to 5); 83,932 synthesized at WAYS = 3 (run r01)
   * - Verdict latency
     - 4 clk_pkt cycles after the last beat, 7 allowed
   * - Throughput
     - 390.6 Mpps offered, 339 Mpps required
   * - Hold cells
     - under 10% of standard-cell area
   * - SLVT
     - at most 35% of cells

Four-way derivative
-------------------

``gesso_abi_w4`` is the same RTL built with WAYS = 4 under a top cell name of its own, so that both builds can sit in
one chip. The define GESSO_ABI_W4 selects the name and the parameter, and the testbench takes the same define. The
derivative has the same ports, pin order, clocks, modes, constraints and port budgets as the released block, and its
own sign-off configuration and build folder.

.. list-table::
   :header-rows: 1

   * - Item
     - gesso_abi
     - gesso_abi_w4
   * - WAYS
     - 3
     - 4
   * - Table macros
     - 12
     - 16
   * - Macro area with the event queue
     - 17,416 um2
     - 23,034 um2
   * - Slots
     - 1,536
     - 2,048
   * - Mean fill at first failure
     - 1,193
     - 1,779
   * - Worst trial
     - 1,026
     - 1,590
   * - Usable capacity
     - 1,000
     - 1,500

The fill figures come from the same 300 trials as in Relocation. We state the derivative's usable capacity as 1,500
bindings (73% of the slots), 90 under the worst trial. That is about 1.7 standard deviations of the trials (52.5),
more than the 26 left at WAYS = 3, because the RTL draws its walk from an LFSR rather than the model's generator and
300 trials show little of the tail. The testbench built with the define fills the table to 1,500 without a learn
failure, and a model test holds the mean, the worst trial and the usable figure.

Outline and floorplan at WAYS = 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's outline comes from its first synthesis (run r39), with the same rule as the released block. Its
cells with scan flops take 16,276 um2, about 10,530 taps 307 um2 and the 18 macros 23,034 um2, so at 52% the core
is about 76,200 um2. With the west edge 1.6 times the north edge and the core's north-east corner on the row, M4
track and site grids, the die is 221.616 x 354.586 um (78,582 um2) and the core 217.296 x 349.92 um, which the
floorplan fills to 52.1%. flow/floorplan_w4.tcl holds these figures, and the level's sign-off configuration bounds
the die area.

The array is three columns of three bank sites, 142.3 x 256.3 um, flush with the north and east core edges. That
leaves a west strip of 75 um and a south strip of 93.6 um, against 103 and 63 um at WAYS = 3, because the core grows
taller with the fourth column. Ways 0, 1 and 2 hold the west, middle and east columns' two upper sites, way 3 the
south row's middle and east sites, and the south-west site stays open for the check logic, as in the plan.

Four ways leave one of the nine sites open, and the open site decides how far the check logic is from the farthest
channel. Both candidates were placed from the same netlist and timed at SS on the placed database
(scripts/report_array_paths.tcl, run r39). The released block's placement is given for reference.

.. list-table:: Worst setup slack at SS after placement, ps (reach in um from startpoint to endpoint)
   :header-rows: 1

   * - Class
     - WAYS = 3 (run r36)
     - South-west open
     - West-middle open
   * - Into the column stages' write data
     - -64.0 (292)
     - -191.0 (360)
     - -247.2 (222)
   * - Injection mask into the write data
     - +26.3 (324)
     - -104.2 (355)
     - -148.5 (377)
   * - Read register through SEC-DED to the response
     - +12.9
     - -23.7
     - -104.4
   * - clk_core WNS, TNS
     - -66.8, -4,792
     - -191.0, -24,587
     - -247.2, -90,946

With the west-middle site open the placer does not gather the check logic into that site, which is closed on three
sides, and spreads it along the west strip instead, so every class is worse. We keep the south-west site open. Neither
plan keeps the array-wide paths within the released block's reach at placement, since the core is 30 um taller and
the logic that feeds the write data (the forward buffer beside the core registers) sits under the array's south row.
Those paths are repaired with the rest after the clock tree, and the first full run shows what is left.

The event-queue register files sit on the south core edge as released, but their x position is set on the M5 strap
grid. Each file must lie under two straps of each net, wholly over its M4 supply bars, or half its via stacks are
lost. With a 5.4 um pitch and 8.36 um files, the pair has a window of about 0.11 um in each pitch. The macro script
starts from 0.30 of the core width, as before, and moves east to the first position in the window: 5.09 um at
WAYS = 4, and none at WAYS = 3, whose released position already lies in it. The floorplan check counts the straps
over each file and fails on a pair moved 0.3 um off the window.

Power grid at WAYS = 4
~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the released grid. The sign-off gives each macro its own Liberty power plus the specification's
figure, about 6.3 mW for each 256x128 macro and 4.5 mW for each register file, so 109.8 mW of macros at WAYS = 4
against 84.6 mW at WAYS = 3, and about 156 mW in all. The grid is judged before routing with scripts/grid_drop.tcl,
which spreads the standard cells' power over their area and gives the macros the sign-off's figures. On the released
block's placement it reads 1.02% (VDD) and 0.92% (VSS), where the sign-off of the same layout read 1.67% and 1.47%,
so the placed figure is multiplied by 1.64 before it is compared with the 2% limit. The derivative's placement reads
1.02% and 0.96% (run r39), about 1.67% and 1.57% at sign-off, which leaves 0.3 points. These figures are estimates,
since the macros' Liberty is a typical view only.

Clock-tree budget at WAYS = 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built by the same script, so only the distances and the sink count change. On the placed databases:

.. list-table:: clk_core sinks after placement
   :header-rows: 1

   * - Figure
     - WAYS = 3 (run r36)
     - WAYS = 4 (run r39)
   * - Sinks (registers and macro clock pins)
     - 22,909
     - 24,576
   * - Port to the centre of the sinks
     - 79 um
     - 105 um
   * - Farthest sink from the centre (Manhattan)
     - 253 um
     - 298 um
   * - Extent of the sinks
     - 188 x 318 um
     - 207 x 347 um

The depth stays at six cells, with 128 last-level buffers, each now driving about 14.5 leaves instead of 13.5 (1,852
leaves against 1,732). At WAYS = 3 the latest clk_core sink arrived at 292.6 ps at SS and the skew was 45.1 ps (run r36). The root wire grows
by 25 um and the trunk's longest branch by about 45 um, at about 20 ps per 100 um on M6 and M7 with double spacing,
which adds about 14 ps, and the larger fanout at the last level about 3 ps. The budget is therefore about 310 ps at
SS for clk_core, 40 ps under the 350 ps target, and the skew about 55 ps inside clk_core, against 80 ps. clk_pkt and
clk_apb keep their sinks and nearly their extent, and the clk_pkt root delay is set again from the built trees, so
their figures and the skew between clk_core and clk_pkt (51.4 ps at WAYS = 3) move by the same few picoseconds. The
clock pin slew depends on the leaves, which keep 24 pins within 35 um, so it stays near the released 37 ps at TT.

The first tree built at WAYS = 4 (run r40) did not meet that budget. On the placement estimate, where the released
tree read 266.3 to 324.9 ps at SS (58.7 ps of skew), it read 285.4 to 382.7 ps (97.3 ps). The latest sinks were the
north-east channels, reached over 478 um of trunk wire for 385 um of Manhattan distance from the port: each trunk
buffer sat at the centre of its children, and a group split at the median count could straddle two bank channels, so
the path ran back and forth between levels. At WAYS = 4 each trunk buffer therefore sits at the centre of the
diamond around the leaves below it, and trunk groups are cut at the widest gap in their middle third, as the leaves
already are (CLOCK_TRUNK_CENTRE and CLOCK_TRUNK_GAPS in flow/config_w4.mk).

.. list-table:: clk_core at SS on the placement estimate, trees alone (run r40)
   :header-rows: 1

   * - Tree
     - Earliest sink, ps
     - Latest sink, ps
     - Skew, ps
   * - Released rules
     - 285.4
     - 382.7
     - 97.3
   * - Trunk buffers at the centre of their leaves
     - 295.9
     - 374.5
     - 78.6
   * - Also cut at gaps
     - 296.1
     - 361.4
     - 65.3
   * - Gaps alone
     - 281.3
     - 368.3
     - 87.0

The gap cuts leave the last-level buffers 7 to 24 leaves each, and the trunk nets run up to 176 um, longer than the
100 um of the released tree. The insertion that the clock measurement reads is that of each sink's active edge, and
on this tree the latest is the falling edge of the event queue's write-data registers (SDFL, in the south strip):
388.5 ps on the placement estimate and 360.1 ps on a global route of the tree's database, where the released tree
read 316.7 ps against its final 292.6 ps. So we expect about 335 ps at SS after routing, 15 ps under the target,
about 60 ps of skew inside clk_core and about 65 ps between clk_core and clk_pkt (design review, W1 and W2). The
released block keeps its own rules, and its tree is unchanged.

Two more rules hold at WAYS = 4 (flow/clock_trunk_straps.tcl). Each trunk buffer sits on an M5 VDD and VSS strap pair
where one has room within 10 um of its place, because a BUFx24 left at a row end beside a macro, 1.6 um from a strap,
gave the worst static drop of run r47 (2.01%). And a last-level buffer of more than 16 leaves is split in two on the
same parent net, because at 27 leaves (165 fF) its slew of 112 ps at SS made the clock gates behind it the latest
clk_core sinks of run r49.

