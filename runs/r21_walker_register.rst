r21: constant bits in the option walker's link tables
=====================================================

The rtl check of run r18's sign-off found the final netlist's walker registers at odds with the RTL:

.. code-block:: text

   registers  103 of 24543 registers' next states differ from the RTL: front.walker.second_position[1],
              front.walker.second_position[2], front.walker.second_position[5], front.walker.second_position[6],
              front.walker.second_select[0] and 98 more

Cause
-----

The walker captures, with the third beat, a 7-bit link and a 2-bit kind for each of the 102 positions of the option
area. The last position has no length byte in the beat, so its link can only be 102 (a pad) or STOP (127). Bits 1, 2,
5 and 6 are one either way, and Yosys ties those four flops to one (and merges bits 0, 3 and 4, which are equal). The
kinds have seven such bits as well, since an option 50 or 51 cannot start in the last five bytes nor an option 53 in
the last two. The kinds of positions 100 and 101 are always none, and the upper bit at 97 to 99 is always zero.
These registers sit on the gated table clock without a reset, so in the RTL they hold any value until the first
third beat loads them. The check compares next states from matching start states, in which the RTL's copies of
these bits may hold any value, so the next states of second_position and second_select, which read the last link
through the lookup tree, differ. Outputs, equivalence and the gate-level bench were not affected.

Change
------

The link table now holds positions 0 to 100, and the last position keeps a single bit (capture_last_stop) from which
its link is rebuilt as 102 or STOP. The kind table holds positions 0 to 96, positions 97 to 99 keep one bit for an
option 53 (capture_type), and the kinds of 100 and 101 are the constant none. The lookup reads both tables through
views (next_view, kind_view) that fill in the constants, so the walk is unchanged cycle for cycle. The walker's RTL
goes from 1,354 to 1,341 register bits, and the synthesized netlist keeps 24,270 flip-flops, as synthesis had
already removed the constant ones.

Another 44 link bits are one in every value their position can reach (bit 6 from position 63 on, bit 5 too from 95
on, since a link never points backwards). Synthesis does not find these and keeps them, so they match the RTL, and we
left them alone.

Results
-------

Synthesis ran in build/h_rtl_flow. The configuration's files.odb is the final database, which this run does not
have, so the rtl check read the synthesized database (1_synth.odb) through a copy of the configuration that differs
only in that line. The same copy, with the walker of 79ce41f, was also run against r18's synthesized database to have
a figure before the change on the same footing (build/h_rtl_signoff_before).

.. list-table::
   :header-rows: 1

   * - Figure
     - r18, final netlist
     - 79ce41f walker, r18 synthesized netlist
     - r21, synthesized netlist
   * - Registers whose next state differs
     - 103 of 24,543
     - 100 of 24,543
     - 0 of 24,487
   * - Walker registers differing, undecided or without a partner
     - 126
     - 129
     - 0
   * - Random runs where the proof is incomplete
     - none reported
     - none reported
     - 0 differences in 64 runs of 20,000 cycles (805 points, all in the binding table, hash and APB bridge)
   * - Synthesized cells and area
     - 86,178, 30,541.0 um2
     - same netlist
     - 85,839, 30,530.8 um2

After the change every item of the check passes, and the check fails only because nothing fails under the pending
row gesso_abi:rtl:registers any longer, so that row has to go.

The twelve bench runs give the same logs and figures before and after the change (390.3 Mpps, verdict latency 4),
on the committed bench (build/h_rtl_bench_before and build/h_rtl_bench_after) and on a later bench with more walker
cases (build/h_rtl_tbsnap). ``signoff run --only bench`` and ``--only design`` pass. A k-induction proof
(SymbiYosys, smtbmc with yices, build/h_rtl_formal) shows the old and new walker equal in every output, shared
register and table view from a matching start, with the clock gate modeled as a plain enable on both. It fails, as it
should, on a new walker that reads an option 53 at position 97 as a lease, on one with the last link's two values
swapped, and on the old walker powered up with a zero last link, which is the case the rtl check saw.

The check counts 24,487 registers after the change against 24,543 before. The walker accounts for 13 of the 56, and
we have not looked into how the check arrives at the rest.

Not run
-------

The layout flow from this RTL was not run, so rtl, equiv and gatesim on a final netlist are still to come.
``--only equiv`` with the project's configuration stops at the missing final database, and on the synthesized
database it would compare the netlist with itself, so it was not run that way. Mutants and coverage were not run
either.
