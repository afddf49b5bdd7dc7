Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and again later
from the requirements and the plan alone. Each finding below is a concrete failing case worked through the plan, with
its severity, the fix now in the specification, and the test or run that covers it. Findings R1 to R11 come from the
first review and N1 to N5 from the second. Finding S1 comes from the scan chains of run r18.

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
     - Shift-mode timing of the first whole sign-off run (run r15b); the phase-0 assertion in every bench run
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
