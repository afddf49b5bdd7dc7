Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and again later
from the requirements and the plan alone. Each finding below is a concrete failing case worked through the plan, with
its severity, the fix now in the specification, and the test or run that covers it. Findings R1 to R11 come from the
first review and N1 to N5 from the second. Finding N6 comes from the bench runs of run r27, and S1 from the scan
chains of run r18.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A (128,120) word leaves too few bits for a 128-bit IPv6 address and a lease: a DAD NS for 2001:db8::10 stored
       without 8 bits lets the host send from 255 other addresses, and an 8-day lease wraps an 18-bit field.
     - high
     - Word 0 holds the key and flags, a 32-bit expiry in seconds from the core reset and address bits 127:120; word 1
       holds bits 119:0. Leases of 2^31 s or more are static.
     - Bench runs ``nd`` (bindings that differ only in bits 127:120 and in bits 7:0) and ``lease`` (8-day and
       infinite leases)
   * - R2
     - A scrub or ECC retire decided from a stale read restores a binding that a RELEASE has just retired, or erases
       one that was just learned.
     - high
     - Corrections and ECC retires are decided after forwarding and never for a forwarded way; a newer write to the
       same slot cancels a queued one; INJECT plants errors.
     - Bench run ``ecc`` (errors in the slot being learned and in the slot being retired, read in between)
   * - R3
     - A header is accepted after the core has been reset, and the headers in flight never get a verdict.
     - high
     - hdr_ready falls before the core enters reset; the clk_pkt side keeps the tags in flight and answers each with
       a RESET verdict.
     - Bench runs ``reset_core`` and ``reset_min`` (each phase, one verdict per accepted header)
   * - R4
     - A clk_pkt reset between the beats of a DHCP frame lets the core join the next one-beat header to the cut frame
       as its third beat, so a spoofed frame escapes the check.
     - high
     - rst_pkt_n is synchronized into clk_core and clears capture, beat state and headers in flight; every beat
       crosses with a first-beat bit.
     - Bench run ``reset_pkt_apb`` (reset between DHCP beats, then a spoofed one-beat frame)
   * - R5
     - In shift mode the clock gates' SE is 1 and OpenSTA passes no edge through them, so a flow SDC with scan_en set
       leaves the gated registers untimed for hold while sign-off times them.
     - high
     - The flow's SDC leaves scan_en and test_mode free; only the sign-off modes set them.
     - First whole sign-off run (run r15b), shift-mode hold at the fast corner
   * - R6
     - 23 hosts send DISCOVER together at power-up; a 16-entry transaction table loses 7 exchanges, and 16 unanswered
       DISCOVERs from one port fill it for good.
     - high
     - 48 entries, two per port, replaced within the port, freed by ACK, NAK or a programmable timeout; an ACK without
       a transaction raises an event; lost exchanges are counted.
     - Bench run ``dhcp`` (24 concurrent exchanges, a DISCOVER flood, a timeout, an ACK without a transaction)
   * - R7
     - With one candidate slot per way and no relocation, learns fail from about 950 bindings of 2,048.
     - medium
     - Bounded random-walk relocation; the specification states the capacity measured by the model.
     - model/capacity.py and bench run ``capacity``
   * - R8
     - Half-cycle paths from the central logic to the far macro sites fail at the slow corner.
     - medium
     - A positive-edge column stage in each site's channel, so the half-cycle path stays inside the site.
     - Placed timing at SS, worst macro-input paths listed in the run record
   * - R9
     - After an ACK, the client's ARP probe (sender IP 0.0.0.0) is dropped, so a conflicting host is never found and
       the client never sends DECLINE.
     - medium
     - ARP probes and DAD NS pass when the key matches a binding.
     - Bench run ``dhcp`` (probe, conflict reply, DECLINE)
   * - R10
     - Cell area and the table's cell count were underestimated, so the die and the WAYS choice move.
     - medium
     - Budgets restated; WAYS is chosen from the first synthesis by the requirements' rule, and the array has a
       WAYS = 3 arrangement.
     - Cell counts of the first synthesis and the floorplan's utilization, in the run record
   * - R11
     - The phase-rule reason for the hold multicycle on the capture registers is false in shift mode.
     - medium
     - The multicycle is in the func SDC only; in shift those paths are repaired.
     - Shift-mode timing of the first whole sign-off run (run r15b); the capture assertion in every bench run (the
       capture enable is high only in the core cycle that begins at a clk_pkt edge), seen to fail on a phase decode
       shifted by one core cycle (``make bench-phase-case``)
   * - N1
     - With ND learning on, one DAD NS from port 7 for an address bound to the host on port 5 installs a binding at
       once, so port 7 can then send from that address.
     - high
     - A DAD NS is only recorded as pending; a neighbor advertisement for the target from another host removes the
       entry, and it is installed only when the detection time runs out.
     - Bench run ``nd``; model tests
   * - N2
     - A RELEASE or renewal that arrives while a relocation has copied a binding updates only one of the two copies.
     - high
     - Retire and renew act on every way that holds the binding, and each move rechecks its source and destination
       with forwarding before it writes.
     - Bench runs ``capacity`` (release and renewal during relocations) and ``rate`` (a release and two renewals
       queued behind a walk of two or more moves, the walk shown still running by a header of the new key; no copy of
       the released binding is left and every copy carries the renewed lease)
   * - N3
     - rst_core_n's clk_pkt synchronizer asserts asynchronously into clk_pkt logic that keeps running, so some of its
       flops may see the reset a cycle later than others and a header can get two verdicts or none.
     - high
     - rst_core_n is synchronized on both edges by two clk_pkt flops, hdr_ready falls first, and the core is reset
       from a clk_pkt register one cycle later; other cross-domain resets are synchronized alike.
     - Bench runs ``reset_core`` and ``reset_min``
   * - N4
     - A learn whose relocation fails after the verdict has left can no longer be punted, and a 128-bit event record
       has no room for the key, lease and address that software needs to install the binding itself.
     - medium
     - Every event is two records written together: key, lease and address bits 127:120 in the first, address bits
       119:0 in the second; an event that does not fit whole is counted.
     - Bench runs ``rate`` (a software IPv6 install whose walk runs into its own path and fails: TBL_CMD reports
       fail, the LEARN_FAIL event carries key, lease and the whole address, and every binding stays), ``capacity``
       and ``events``; model tests
   * - N5
     - A NAK carries no address, so a retire by yiaddr finds nothing and a retire by key drops the host's other
       bindings.
     - medium
     - The transaction records the requested address (option 50, else ciaddr), and a NAK retires exactly that one.
     - Bench run ``dhcp`` (NAK with a second binding under the same key)
   * - N6
     - A relocation copy is written with a double error (error injection) while the walk's exit hosts are checked
       one header per clk_pkt cycle. The first check that can see the bad copy compares 6 core cycles after the
       copy was decided, and its retire is written only after the next move's plan, by which time that move has
       overwritten the original. The walk then stops with LEARN_FAIL, and the exit host that moved first has lost
       its binding. The specification's relocation rule said a failed relocation leaves every binding in place.
     - medium
     - Settled in the specification, section Relocation, with no RTL change. A walk, failed or not, leaves every
       binding in place except one whose moved copy is found uncorrectable. That binding is lost and reported with
       ECC_ERROR and CNT_ECC_UNCORRECTABLE, as the interface's ECC rule gives for any uncorrectable word, and the
       walk may still place the key or end with LEARN_FAIL.
     - Bench run ``rate``, case ``walk with an uncorrectable copy`` (the exit whose copy failed gets NO_BINDING, the
       other exits stay bound, and the events and counters agree with the walk's outcome)
   * - S1
     - In shift every clock pulses together. The clock-leaf stitch ran rising-edge flops, then a piece of falling-edge
       flops, then rising-edge flops again, so the first falling-edge flop took on the falling edge the bit that its
       rising-edge neighbour had taken on the same pulse. The two always held the same value, and chains 0 to 2 and
       15 of run r18 shifted 1,633 cycles for 1,634 flops and 250 for 251. The flush check modelled that behaviour
       and passed.
     - high
     - A DLLx1 lockup latch on the leaf of the first falling-edge flop of each piece holds the old bit while the
       clock is high (four latches). Where the placement stitch changes clock behind a rising-edge flop, its latch is
       a DLLx1 as well.
     - checks/scan_flush, which measures each chain's shift length against its flop count, and its damaged case (a
       falling-edge flop right behind a rising-edge one in chain 3)

Status
------

Every bench run named above passes on the RTL of the commit that last changed this file, and so do the model tests.
The first whole sign-off run (runs/r15_first_signoff.rst, a layout whose detailed route was stopped after two passes)
answers the four findings that needed a layout:

- R5: the shift mode, with scan_en and test_mode held by case analysis, misses hold at FF on one endpoint only, by
  1.9 ps, and that endpoint is a reset crossing into a clk_apb synchronizer, not a gated register.
- R8: the worst path into a macro pin at the slow corner is a half-cycle path inside its site, with +39.7 ps.
- R10: 86,164 synthesized cells at WAYS = 3 and 100,708 placed, with 51.96% utilization at the floorplan.
- R11: the shift SDC has no hold relaxation on the capture registers, and their D pins pass hold at all three
  corners.

S1 is covered on a copy of run r18's clock-tree database stitched again with the fix, where every chain shifts one
cycle per flop. No run of the whole flow has used the fix yet.

One covering test is weaker than its finding. For N2, the rate run now shows that a walk is still in progress while
a release and two renewals wait behind it, and that no stale copy survives. A move's source recheck still has no test
that fails without it: the learn engine runs one operation at a time, so the only write that can land during a walk
is an ECC retire from the check path, and no case drives one yet (run r19). N4 is reached directly by the rate run's
failed IPv6 install.

Review of the clock trees
-------------------------

The new clock-tree plan (the specification's section "Clock trees, hold and scan", the tree, stage, repair and
global-route scripts, the three SDC files and the clock measurement) was reviewed against the requirements by
reading, by arithmetic and by timing queries on the trial database of the plan built on run r18's placement
(database tX, tree legalized, no repair). Unless a row says otherwise, figures come from a global route of that
database with the trunk layers named in the row and the constraints of the flow's SDC. They are estimates before
detailed routing, and the macro figures rest on the typical-only SRAM models.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - clk_core insertion exceeds 350 ps at SS. The clock measurement takes the later of the two edges at every
       sink, and the falling edge runs about 15 ps behind the rising one. With the trunks on M6 and M7, the latest
       clk_core sink of tX arrives at 337.5 ps on the rising edge, the budget's figure, and at 352.1 ps on the
       falling edge (366.3 ps with M5 to M7). Most of the delay sits in the last trunk level, whose BUFx24 drives
       up to 21 leaf pins (up to 129.5 fF and 99.5 ps of slew at SS) before an ICGx8DC copy adds 68 ps.
     - high
     - State the budget for both edges, and bound the load of each last-level trunk buffer by capacitance rather
       than by a fixed split of four.
     - The clock measurement at SS in both modes on the next run's routed layout, both edges
   * - C2
     - Clock slew at TT misses the 60 ps target. On tX (trunks on M5 to M7, leaf nets on the
       signal layers either way), 73 register clock pins exceed 60 ps at TT, the worst 90.3 ps at inspect.nd_pending.entries[0].port[0] behind a gate copy with 32 flops. All 818
       ICGx8DC clock inputs exceed it (median 96.7 ps, worst 151.6 ps), as do 310 of the 539 BUFx12f leaf inputs.
       The ICGx8DC and BUFx12f delays match only at equal input slew, and the gate copies see a median of 96.7 ps
       against 62.5 ps for the buffers, so gated registers come out late (C1).
     - high
     - The load bound of C1 for the last trunk level, and fewer clock pins per gate copy where its leaf net is
       long.
     - A TT slew measurement at every register clock pin and leaf input (see C3)
   * - C3
     - The 60 ps target is not measured. The clock measurement checks slew only against a
       ``set_max_transition -clock_path`` in the SDC, and none of the three SDC files sets one, so every session
       reports that no limit is set and counts no miss. The specification says that the measurement covers it.
     - medium
     - Measure the register clock pins at TT against 60 ps in the clock measurement itself, independent of any
       SDC limit, which would apply at every corner.
     - The clock measurement's damaged case with one register clock pin above 60 ps at TT
   * - C4
     - In shift, the paths from clk_apb into the core clocks fail hold at the same edge, because clk_apb's tree
       arrives about 100 ps before clk_core's. On tX (trunks on M6 and M7), 51 endpoints fail at FF (worst
       -67.7 ps at event_queue.read_pointer_sync.first_stage[5], 1,641 ps of delay in all) and 24 at SS (worst
       -82.1 ps, 938 ps in all). Besides the synchronizer first stages, 40 of the 51 are APB bridge access
       registers (address, write data, write), not the few crossings that the specification names. At some
       10 ps per buffer at FF this is about 160 cells, small against the 10% budget, and no lockup latch is
       involved, since each chain keeps to one clock.
     - medium
     - State the count and the delay in the specification and let repair add it. The alternative is delay at the
       clk_apb root, which the 10 ns shift period allows.
     - Shift-mode hold at FF and SS in the sign-off run, with the hold cells listed by cause
   * - C5
     - The clock-gate enables fail setup at SS in function. One driver now feeds every copy of its gate, and the
       copy's clock pin arrives one level before its registers. At inspect.event_merge.head_gate.gate_copy_7 an
       AO21x1 drives 8 copies (24.5 fF, 391.6 ps of slew), ICGx8DC's setup time becomes 111.0 ps, and the gate's
       clock arrives at 1,079.1 ps against about 1,115 ps at the registers, so slack is -188.8 ps. Of the 85 enable
       pins that the query matched (818 gate instances), 32 fail. The bracketed instance names were not matched,
       so 32 is a lower bound.
     - medium
     - The tree script buffers each enable to its copies, one driver per group of copies, and the stage reports
       the clock-gating checks before and after repair.
     - Setup at SS at every clock-gate enable, listed apart from register endpoints in the run record

Review of the SLVT clock trees
------------------------------

After run r25 the tree cells became SLVT, leaves were cut to 24 pins within 35 um, the clock measurement began to
read each sink on the edge that times it, and the flow constraints gave the scan inputs 25 ps of extra hold margin.
The change was reviewed against the requirements by Liberty arithmetic at SS, TT and FF in LVT, RVT and SLVT, and by
timing queries in function mode on run r25's final database and parasitics, once as built and once with its 1,895
tree cells swapped in place to SLVT. Shift mode was not timed, and the smaller leaves were not built for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C6
     - The specification said that ICGx8DC matches BUFx12f within 1 ps at 20 to 30 fF. In SLVT at SS, with 30 ps
       of input slew into 30 fF, their rising delays are 30.9 and 28.6 ps (3.2 ps apart in LVT), so gated and free
       leaves differ by up to 2.3 ps.
     - low
     - The specification now says 2.5 ps. No change to the tree, since the difference is small against the 80 ps
       skew target.
     - The skew figures of the clock measurement
   * - C7
     - The insertion table was written when a session gave any row for a clock, so a session that lost a clock's
       rising edge would still write the table.
     - low
     - The table is written only when every session gives a rising-edge row for every clock.
     - The clock measurement on the final run

The other cases worked showed no fault. From FF to SS the SLVT clock cells slow by 1.52 to 1.59 times and the LVT
and RVT data cells by 1.71 to 2.02 times, so FF stays the binding hold corner. With the swap, the worst hold slack at
FF moved from 30.5 to 35.9 ps (clk_pkt to clk_core), 5.0 to 3.6 ps (clk_core to clk_pkt) and -0.8 to 2.6 ps (inside
clk_core). The clk_pkt root delay, left in LVT, put clk_pkt's mean 37.7 ps after clk_core's at SS and 6.0 ps at FF,
and the skew between the two domains' falling edges at SS rose from 64.2 to 69.8 ps, under 80 ps. The flow sets that
root delay again on every build. The falling edge reaches the clk_core sinks 14.8 to 23.1 ps after the rising edge
at SS (14.9 to 22.7 ps in LVT), so the low phase stays above 403 ps. The tree's leakage rises from 0.19 to 1.19 mW at
SS and from 0.02 to 0.20 mW at TT, under 1% of the block's power, and the SLVT share goes from 4.5% to about 6.6%
against 35%. No port is timed on a falling edge, so a parent tree balances the rising-edge rows of the insertion
table. The 25 ps scan-input margin covers run r25's 19.7 ps between the repaired and the signed-off slack of
scan_in[14], and costs two to three hold cells a chain.

Review of the four-way derivative
---------------------------------

The plan for ``gesso_abi_w4`` was reviewed twice. Before any design work, the plan's derivative section was read
against the requirements and the released block's floorplan, clock and grid scripts (D1 to D4). After the first clock
tree of the derivative (run r40), its floorplan, clock and grid plan as built were read against the requirements and
broken with concrete cases, by arithmetic and by queries on the placed and clock-tree databases, with a global route
of the clock-tree database made for the purpose (W1 to W4). Figures from that global route are estimates before
detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - With the south-west bank site open, the check logic sits about 201 um from the north-east channel, against
       about 157 um at WAYS = 3, on the two array-wide paths that had about 2 ps of slack.
     - high
     - Both site plans were placed and timed at SS. With the west-middle site open every array-wide class was worse
       (write data -247.2 against -191.0 ps, TNS -90.9 against -24.6 ns), so the south-west site stays open.
       Neither plan keeps the paths within the released reach at placement; after the clock tree and its repair the
       write, injection and decode classes read -1.8 to +72.4 ps on the placement estimate.
     - Runs r39 and r40 (scripts/report_array_paths.tcl); the sign-off timing of run r41
   * - D2
     - The register files at 0.30 of the core width: at WAYS = 4 file 0 lies under one VDD and one VSS strap.
     - high
     - The pair moves east from that position to the first one with two straps of each net wholly over each file's
       supply bars (5.092 um at WAYS = 4, none at WAYS = 3). The floorplan check counts the straps over each file.
     - The floorplan check, which failed on run r39's placement with the pair at 0.30 of the core width, and its
       damaged case in CI
   * - D3
     - Macro power taken from Liberty alone; the sign-off adds the specification's 3 mW and 1 mW (about 110 mW of
       macros at WAYS = 4), and the placed analysis reads low.
     - medium
     - scripts/grid_drop.tcl gives the macros the sign-off's power, and its reading is scaled by the released block's
       ratio of sign-off to placed drop (1.64). The derivative's placement reads 1.02% and 0.96%, about 1.67% and
       1.57% at sign-off.
     - Run r39; the sign-off IR of run r41
   * - D4
     - The released outline goal (65,600 to 65,700 um2) would bind the larger derivative.
     - low
     - The derivative's configuration carries its own goal, 78,550 to 78,650 um2, around its fixed die of 78,582 um2.
     - The goals check of run r41
   * - W1
     - The first tree at WAYS = 4, with the released trunk rules, put the latest clk_core sink at 406.2 ps on the
       placement estimate (falling edge of a north-east channel register) against 341.2 ps for the released tree,
       with 107.9 ps of skew. Its path ran 478.9 um against 366.8 um at WAYS = 3, and two trunk nets reached a child
       133.5 and 141.2 um away. Scaled by the released tree's ratios, that is 348 to 358 ps and 76 to 89 ps.
     - high
     - Trunk buffers at the centre of the diamond around their leaves, and trunk groups cut at gaps, at WAYS = 4
       only. On a global route of the new tree's database the latest sink reads 360.1 ps with 60.4 ps of skew, and
       60.4 ps (SS) and 64.8 ps (FF) between clk_core and clk_pkt.
     - Run r40; checks/clock_measure.tcl on run r41
   * - W2
     - The derivative's clock budget divided a falling-edge sign-off figure by a rising-edge placement figure and
       kept an early estimate of 310 ps. The active-edge latest sink is the falling edge of the event queue's
       write-data registers: 388.5 ps placed, 360.1 ps on a global route, so about 335 ps at sign-off, 15 ps under
       the target rather than 25.
     - medium
     - The specification now states the same-edge estimate and the skew between the two clocks. The last-level
       fanout (7 to 24 leaves after the gap cuts) is left as it is, since the estimate is inside the target.
     - checks/clock_measure.tcl on run r41, at SS, TT and FF in both modes
   * - W3
     - The specification aims at 1.5% of static drop, because a parent's drop adds to the block's. The derivative's
       placed 1.02% and 0.96% scale to about 1.67% and 1.57%, over that aim. Moving the register-file pair one strap
       pitch west read 0.93% and 0.93% (about 1.53%).
     - medium
     - None for now. The limit is the specification's 2%, and the released block signed off at 1.67% and 1.47%, also
       over the aim. A local strengthening of the grid over the register files would serve both levels and is listed
       as open.
     - The sign-off IR of run r41
   * - W4
     - Two figures in the specification were wrong: 8 leaves per last-level buffer (about 14.5 at WAYS = 4 and 13.5
       at WAYS = 3), and trunk nets up to 100 um (115 um at WAYS = 3, up to 176 um on the new tree).
     - low
     - Both corrected.
     - Specification, Clock-tree budget at WAYS = 4
   * - W5
     - The clk_pkt root delay matches the two clocks' means on the global route. At WAYS = 4 extraction after
       detailed routing reads clk_core about 22 ps earlier than that estimate and clk_pkt as estimated, so clk_pkt
       came 46 ps after clk_core's mean, and the pair's skew was 83.4 ps (rising) and 91.2 ps (falling) at SS.
     - high
     - The derivative aims clk_pkt's root delay 40 ps under the prediction (CLOCK_PKT_OFFSET). With three delay
       buffers in place of six, the pair's skew is 73.6 ps at SS but 86.6 ps at TT and 95.3 ps at FF, where
       clk_pkt's falling edge now starts under clk_core's. Aimed 15 ps under the prediction (runs r47 and r49),
       clk_pkt came where it was aimed, and the miss moved to clk_core's own spread (84 to 88 ps): trunk ends of up to
       27 leaves, and in run r49 trunk buffers that the strap placement moved across a macro column. Run r50 splits
       the ends over 16 leaves and keeps each trunk buffer within 10 um of its place: at its sign-off only the
       falling-edge pair skew at FF is over 80 ps (85.2 ps). Open: that figure.
     - checks/clock_measure.tcl on runs r41, r44, r47, r49 and r50

The other cases worked showed no fault:

- Hold at FF on the 2,208 address, data, enable and write pins of the 16 table macros: worst slack 388.8 ps on the new
  tree (377.0 ps on the first, 384.4 ps on the released final layout). The negative-edge registers give half a cycle,
  so a site would need more than 377 ps of skew to fail.
- Half-cycle setup into the macro pins at SS: 63.3 ps on the new tree, against 67.3 ps at the same stage at WAYS = 3.
- Congestion in the bank channels: cell utilization 26 to 43% per channel (25 to 44% at WAYS = 3), 5.4 to 8.0 pins
  per um2, at most 209 of 388 M3 tracks and 219 of 291 M5 tracks used across a channel, and no overflow on any layer
  of the global route.
- Scan chains: 25,909 scan flops in 14 clk_core chains of 1,753, one clk_pkt chain of 1,116 and one clk_apb chain of
  251, every chain starting and ending on a rising-edge flop, falling-edge pieces of at most 781 flops, and 91.3% of
  neighbours on one leaf (91.6% at WAYS = 3). Shift takes 8% longer than with balanced chains.
- Outline: 52.10% at the floorplan, west edge 1.6000 times the north edge, channels of exactly 14.000 um, the densest
  10 um tile at 74% at both levels.

One class was not shown to fail but is to be watched: on the same global route, before the repair that follows it,
the worst path is beat_valid (clk_pkt) into the enable pins of the 60 copies of the option walker's clock gate, spread
over 105 um of the west strip (-77.7 ps, against -48.0 ps for the worst path at WAYS = 3 at the same stage). Run r41
shows whether the repair after the global route closes it.
