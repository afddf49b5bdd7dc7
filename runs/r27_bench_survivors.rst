r27: bench answers to the survivors of run r19
==============================================

Run r19 left mutants 8, 12, 17, 94 and 96 alive, and the move's source recheck uncovered. We wrote directed cases
for mutant 12 and for the recheck, tried each on a copy of the RTL with the change made by hand, and ran the
sign-off's bench and mutant checks on the work tree once at the end::

    signoff run signoff/gesso_abi.toml --only bench,mutants --out build/h_mut_s7 -j 2

The hand-made changes sat in one scratch copy of the RTL (build/h_mut_scratch_hand), each switched on by a plusarg,
so that one build served the unchanged RTL and every change. The draw is the same as r19's.

New cases
---------

The bench still has twelve runs. Both cases sit in existing runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Aimed at
   * - ``events``
     - ``events behind a kept event``. A binding is planted with a double error in word 0 while aging and scrub
       are off. The next install of the same key clears the slot (ECC_ERROR) and installs in the following
       decision, so its two learn events reach the merger three core cycles apart. Right behind its ACK, eight
       neighbor advertisements remove eight pending DAD entries, one ND_CONFLICT in every clk_pkt cycle. Events,
       counters, BINDINGS and the verdicts of both addresses are checked at the checkpoint
     - 12
   * - ``rate``
     - ``walk with an uncorrectable copy``. The circle of r19 without its key, then the key's install with the
       injection armed, so that the walk's first move writes its copy with a double error, while the three exit
       hosts are checked in turn, one header per clk_pkt cycle. The case reads the event queue itself. It needs one
       ECC_ERROR naming the copy slot of an exit, CNT_ECC_UNCORRECTABLE of 1, CNT_LEARN_FAIL equal to the number of
       LEARN_FAIL events (whose key, lease and address must be the key's), the key's verdict to agree with the
       outcome, and every other binding of the circle bound
     - the recheck

The merger case needs no failed walk, so the bench's model gives its expectations (ND conflicts, ECC_ERROR,
INSTALL, counters). The copy case writes its expectations by hand, because the model does not follow a walk.

Results
-------

Hand-made changes, run locally in build/h_mut_scratch_hand:

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - Result
   * - None
     - ``events``, ``rate``
     - pass
   * - 12, ``tail_learn`` without ``take_learn``
     - ``events``
     - caught: an all-zero event record in place of the second address's INSTALL
   * - 17, compare of stack position 14 removed
     - ``rate``
     - passes (survives)
   * - Moves without the source recheck (``source_ok`` always 1)
     - ``rate``
     - passes (survives). The walk places the key in place of stopping

The merger case was also run with 0 to 6 idle clk_pkt cycles between the ACK and the advertisements. The change is
caught with 0 to 3 and missed with 4 or more, so the learn pipeline may grow by three clk_pkt cycles before the
case needs a new spacing.

The whole bench with the unchanged RTL passed locally (build/h_mut_scratch_final).

Sign-off lines (build/h_mut_s7). The draws now catch 28 of 30 over all modules (r19: 27, mutant 5 is
equivalent) and 18 of 20 in control logic (r19: 18).

.. code-block:: text

   PASS  bench        17 of 17 items passed, 178 s
           note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1001 s
           note: survivor 8 (all): rtl/abi_learn_engine.sv:699: ...
           note: survivor 17 (all): rtl/abi_relocate_chain.sv:54: ...
           note: survivor 94 (control): rtl/abi_core_regs.sv:273: ...
           note: survivor 96 (control): rtl/abi_verdict.sv:193: ...
   12,all,caught,test=events,"rtl/abi_event_merge.sv:73: inspect.event_merge.take_learn stuck at 0 in
      '!kept_none && take_learn', in the logic of inspect.event_merge.tail_learn"
   17,all,survived,,"rtl/abi_relocate_chain.sv:54: 'used[i] && slot_way[i] == probe_way' stuck at 0 in
      'used[i] && slot_way[i] == probe_way && slot_index[i] == probe_index', in the logic of
      check_learn.engine.chain.slot_equal"

.. list-table::
   :header-rows: 1

   * - Mutant
     - r19
     - h_mut_s7
     - Case
     - Reason where it survives
   * - 12, event merger taking a learn event behind a kept one
     - survived
     - caught (``events``)
     - ``events behind a kept event``
     -
   * - 17, relocation chain slot compare
     - survived
     - survived
     - none
     - See below
   * - 8, 94, 96
     - survived
     - survived
     - none
     - Unchanged from r19, not worked on

Mutant 12
---------

r19 asked for an ACK without a transaction, an ECC retire of a check and a failed walk in three consecutive core
cycles. In that order it cannot happen. A failed walk's event comes from the probe in phase 0, and a check's retire
that lands in the cycle before it would have to be written from the phase 1 cycle in which the engine plans, which
the retire waits out. The other order (failed walk, ACK, retire) looks possible, but it would need two headers timed
to the core cycle against a walk whose length is drawn.

The merger only needs two learn events three core cycles apart in phase 0 while an own event arrives in every
phase 2. The first learn event then goes to the head while the writer takes the own event before it, and the second
arrives when the writer is busy with record B of the first and the head holds the next own event. An install that
first clears an uncorrectable slot gives the two learn events, and advertisements for pending DAD entries give the
own events, since ND frames are one beat long. DHCP frames are three beats, so ACKs without a transaction come only
every nine core cycles.

The move's source recheck
-------------------------

The case reaches the situation that r19 asked for: a check finds an uncorrectable slot and its retire is written
while the walk still runs, and the walk then stops (LEARN_FAIL) before its third move. A copy of the RTL whose moves
skip the recheck passes the case all the same, and we found no case at the ports that the interface decides:

- An error planted before the walk is found by the walk's own reads, since the search reads every slot before it
  puts it on its path. The engine then clears the slot itself, or sees it empty when a check was first, and the
  walk takes it as free.
- The only writes during a walk are its moves and the retires of checks. A retire writes zero, so a source whose
  retire slips past the recheck is copied as an empty slot, and every remaining binding still sits in one of its
  own ways with a count that agrees. The interface leaves open whether such a walk stops or completes.
- A retire of a slot that no later move uses stops the walk through the recheck's disturbance flag. The interface
  asks only that the move's source and destination still hold what the walk expects, so a walk that completes is
  equally correct there.

So skipping the recheck changes LEARN_FAIL into a completed install, and both are allowed. We did not make the case
demand LEARN_FAIL.

Mutant 17
---------

The change drops only the compare of stack position 14, so the walk must draw its first slot again when 15 slots
are on the path. We did not write a case. Without a slot that changes during the walk there is no difference at the
ports that does not depend on the walk's draws:

- At 15 slots the correct walk passes over the first slot and draws the last host's other way, while the changed
  walk pushes the first slot again. At 16 slots every further search fails on the length limit, unless it meets a
  free slot. The first host's other ways were full when the walk began, or the walk would have ended there, and
  nothing writes them during the search. So the changed walk always fails, and the two differ only when the
  correct walk then completes through the other way, which needs the first slot to be drawn first (one in two).
- Reaching 15 slots needs a path that the walk follows whatever it draws. A ring of 15 hosts, each holding one
  binding and hashing to its two neighbours' slots, with the key colliding in all three ways with one of them, is
  followed from any first slot in either direction. With three ways, though, no ring host can offer an exit, so
  both walks fail there.
- A slot can change without a write only by expiring. A ring binding that expires between the walk's third and
  fifteenth search would let the changed walk move 16 bindings and misplace one, while the correct walk fails.
  That case needs the first slot to be drawn (one in three), a lease clock tick placed within about 120 core
  cycles, and solving three-way hash collisions for 16 hosts.

Finding: a move's copy that takes an uncorrectable error
--------------------------------------------------------

In the copy case the exit that moves first loses its binding in our runs. The first check that
sees the copy's uncorrectable word compares six core cycles after the copy was decided. Its retire cannot be
written in the next phase 1 cycle, which is the next move's plan, so it lands after the next move has already
overwritten the original. The walk then stops with LEARN_FAIL while one binding is gone. The interface
(Binding table) says that a relocation that fails leaves every binding in place, and the specification
(Relocation) that no binding is ever absent. The ECC rule of the interface (an uncorrectable word counts as no
binding) may be read to cover it. We leave the case unchecked for that host. The case stands as finding N6 in the
design review, open until the rule is decided.

Bench time
----------

The new cases add 19 us of simulated time to 1,057 us (rate 117 to 128 us, events 67 to 75 us), about 1.8%. The
sign-off's note in h_mut_s7 gives 57 s for the runs in all. Its logs show 15.6 to 26.2 us/s against 18.3 to 28.5
us/s for the same runs in build/h_tests_signoff, at a machine load of about 7.5 with another long run going. Local
wall times were too noisy to compare (the unchanged lease run took 6.6 s and 10.0 s).

Not done
--------

- Mutant 17 and the move's source recheck are not caught (see above). Mutants 8, 94 and 96 were not worked on.
- The hand-made change for 17 was run only with ``rate``, the recheck change only with ``rate``, and the change
  for 12 only with ``events``.
- The merger case's margin was measured only for later advertisements, not for a faster learn pipeline.
