r32: run r31's route repaired without pin swaps
===============================================

Run r32 is ``make signoff NUM_CORES=12`` at commit 1549b11, on a second checkout whose build folder started as a
copy of run r31's. The stages from synthesis to detailed routing kept run r31's results: their keys were found
unchanged in the new checkout (scripts/flow_stage.py now writes paths from the checkout's root), which is the first
use of that change. The repair after routing, the final stage, the sign-off command and our own checks ran again.

The only change to the flow is in the repair after routing, which now runs repair_timing with ``-skip_pin_swap`` and
stops if any pin is on another net after the repair::

    Route repair: routed, before repair
      slow: setup -35.4 ps (TNS -1571.1 ps), hold 30.5 ps
      fast: setup 186.6 ps (TNS 0.0 ps), hold 4.2 ps
    Route repair: after repair, before the swaps are made on the routed database
      slow: setup 2.0 ps (TNS 0.0 ps), hold 27.4 ps
      fast: setup 186.6 ps (TNS 0.0 ps), hold 4.2 ps
    Route repair: 124 threshold-voltage swaps written

The repair wrote 124 threshold-voltage swaps, where run r31 wrote 90 and also made one pin swap that its list could
not carry. The bench of this commit also holds the tightened case of design review finding N6 (bench run ``rate``).

Sign-off
--------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 742 s
   FAIL  electrical   11 of 13 items passed, 728 s
           fail slew/func/SS: 1 pins over; worst _096757_/A1 0.3232 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _096757_/A1 0.3232 ns (at most 0.32)
   PASS  bench        17 of 17 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 1427 s
   PASS  clocks       22 of 22 items passed, 2412 s
   SIGNOFF FAIL gesso_abi (not signed off): 27 passed; failed: electrical

Setup at sign-off is +2.0 ps (func, SS, binding_table.way[1].u_read.read_word[102] to response_data[42]), the figure
that the repair session gave, so the session's view and the routed database now agree. Hold is +4.2 ps at FF in
both modes, as in run r31. The slew pin of run r31 is unchanged, as expected, since this run kept r31's wires and the
repair can only swap threshold voltages. Its commit's pending list was still empty, so the miss shows as a failure.

.. list-table::
   :header-rows: 1

   * - Figure
     - r31
     - r32
   * - setup, SS (ps)
     - -12.9
     - +2.0
   * - hold, FF (ps)
     - +4.2
     - +4.2
   * - slew pins over 0.32 ns
     - 1
     - 1
   * - SLVT share
     - 6.58%
     - 6.61%
   * - hold cells
     - 3.98%
     - 3.98%

Our own checks pass, with the clock figures of run r31 (the trees are the same), and each fails on its damaged input.
