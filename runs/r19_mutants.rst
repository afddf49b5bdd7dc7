r19: bench answers to the survivors of run r18
==============================================

Run r18's mutant draw left seven survivors (8, 12, 17, 91, 93, 94 and 96), and the design review asked for better
cover of findings N2 and N4. We wrote directed cases from the interface document for each of them, tried each case on
a copy of the RTL with the survivor's change made by hand, and then ran the sign-off's bench and mutant checks on
the work tree of 2026-12-26 (RTL of commit 79ce41f with the option walker as it stood in the work tree that day)::

    signoff run signoff/gesso_abi.toml --only bench,mutants --out build/h_tests_signoff -j 3

The draw was the same as r18's. Every survivor kept its number and its description.

New cases
---------

The cases sit in two existing runs, since the bench already has the twelve runs that the sign-off allows.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Aimed at
   * - ``dhcp``
     - A DECLINE whose option 50 is the sixth option walked (option 53 fifth), and an ACK whose option 51 is the
       sixth, so that the retire and the lease depend on the last position of the walk
     - 91
   * - ``rate``
     - Three installs into a key whose occupants in ways 1 and 2 can move only to their own way 0, which is free
     - 93
   * - ``rate``
     - Four installs into a key whose three occupants lead round in a circle (way 0 to way 1 to way 2 and back), each
       with an exit to a free slot. A walk that draws again at a slot of its own path always ends in a free slot. A
       walk that goes round the circle moves bindings into slots of other keys
     - 17
   * - ``rate``
     - A software IPv6 install into a key whose three slots are held by three hosts with an address in each of their
       own ways. Every walk runs into its own path and fails. TBL_CMD must report fail, the LEARN_FAIL event must carry
       the key, the lease and all 128 address bits, CNT_LEARN_FAIL must count one, and all nine bindings must stay
     - N4
   * - ``rate``
     - The circle again, with the ACK of the new key followed directly by a RELEASE of the way 0 occupant and the
       renewals (lease 600 s) of the other two. The new key's header right behind them must get NO_BINDING, which
       shows that the walk still runs after the three requests were decided. Raw reads of every slot of the three
       hosts then show no copy of the released binding and the renewed expiry in every copy of the others
     - N2

Every case checks its verdicts against the bench's model and its events, counters and BINDINGS at a checkpoint. The
model does not follow a walk's moves, so each relocation case retires all of its bindings before the next one plans
its slots.

Results
-------

Each hand-made change was caught by the run named in the table. The sign-off's lines for the two survivors that
are now caught:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 186 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1037 s
   91,control,caught,test=dhcp,rtl/abi_dhcp_walker.sv:253: front.walker.second_requested stuck at 0
   93,control,caught,test=rate,"rtl/abi_learn_engine.sv:727: check_learn.engine.plan[12] stuck at 0 as the
      condition of 'end else if (plan.probe_extend) begin', in the logic of check_learn.engine.arrival"

The draws now catch 27 of 30 over all modules (r18: 27) and 18 of 20 in control logic (r18: 16). Mutant 91's line
moved from 227 to 253 with the walker's change in the work tree. Its description did not change.

.. list-table::
   :header-rows: 1

   * - Mutant
     - r18
     - r19
     - Reason where it survives
   * - 8, learn engine walk index in one state
     - survived
     - survived
     - No test at the ports can catch it. The mutant lets the walk index take its decide branch in the setup state,
       and that branch acts only on ``deciding``. ``deciding`` is high only in the cycle after the plan state in
       phase 1, and that cycle is always the decide state, so the index never changes differently
   * - 12, event merger taking a learn event behind a kept one
     - survived
     - survived
     - Not caught yet. The learn event must arrive while the merger keeps an event and the writer is busy with
       record B. Own events reach the merger in phase 2 (ACK_NO_TRANSACTION) or phase 0 (LEARN_FAIL of a full
       queue), learn events in phase 0 (decisions and ECC retires of checks) or phase 1 (a failed walk), and the
       writer takes an event every other cycle at most. So it needs an ACK without a transaction, an ECC retire found
       by a check, and a failed walk in three consecutive core cycles. The bench's model has no learn queue and no
       failed walk, so such a case needs directed expectations, which have not been written
   * - 17, relocation chain slot compare
     - survived
     - survived
     - Not caught. The mutant removes the compare of one stack position only (the fifteenth slot from the top), so a
       walk must revisit a slot when it is 15 or 16 slots long. The circle cases revisit slots of walks of at most 4
       slots. They catch a copy of the RTL whose compare is lost at every position
   * - 91, walker requested-address flag of the second position
     - survived
     - caught (``dhcp``)
     -
   * - 93, relocation arrival register
     - survived
     - caught (``rate``)
     -
   * - 94, reset value of the lookup-command flag
     - survived
     - survived
     - No test at the ports can catch it. The flag is written on every accepted TBL_CMD write, and the table answers
       only a command that was accepted, so the reset value is never read
   * - 96, rate stage of the verdict
     - survived
     - survived
     - No test at the ports can catch it. With the change, the rate flag is taken in every cycle except the final
       stage. Headers are issued three core cycles apart, so the next header's bucket decision lands in the final
       stage's own cycle, and the cycle before it already holds the same reason

Findings
--------

N4 is now reached directly and deterministically. The walk fails in its search, before any move, so no binding is
ever moved.

For N2 the bench now shows the walk running while the release and the renewals wait, and that every copy is right
afterwards. The learn engine runs one operation at a time, so a release or renewal always waits for the walk to
finish. The only write that can land during a walk is an ECC retire found by a check, and only that write makes a
move's source recheck fail. The move's source recheck is therefore still not covered: a copy of the RTL whose moves
skip the recheck passed the ``rate``, ``capacity``, ``ecc`` and ``events`` runs. A case for it needs a check to find
an uncorrectable slot between the walk's read and its move. That case has not been written.

The event merger case (12) and the recheck case both need expectations that the bench's model cannot give. Those
expectations would be written by hand in the case.

Bench time
----------

The new cases take about 2.6 s in ``rate`` (1.2 s before, 3.7 to 3.9 s after, local runs at a load of about 6 to 15)
and about 0.1 s in ``dhcp``. In r19 the sign-off's bench runs took 45 s in all (note: over 40 s makes gatesim and
mutants slow). The machine load was about 15 then, on three cores. r18 took 24.2 s. The ``rate`` run used 5.9 s of
CPU against 1.6 s in r18. An idle machine has not been measured.

Not done
--------

- Mutants 12 and 17 and the N2 recheck are not caught (see above).
- The whole bench was not run locally. Only ``rate`` and ``dhcp`` were run, and the sign-off ran all twelve.
- Two of the new checks were seen to fail on a bad input. A copy of the RTL that never reports a failed command
  failed the dead-end case's TBL_CMD check. A copy of the bench that sends the new key's header 30 cycles later
  failed the walk-in-progress check (BOUND). The copy check of the N2 case has not been seen to fail yet.
