r05: bench, mutants and coverage
================================

``signoff run signoff/gesso_abi.toml --only lock,design,bench,mutants`` at commit 522965a (the CI command):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        17 of 17 items passed, 48 s
   PASS  mutants      2 of 2 items passed, 288 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_mpps=390.3 bench_verdict_latency=4

The first mutant run (commit 4163758 with the bench of 2da91bd) caught 18 of 30 mutants over all modules and 14 of 20
in control logic, against bars of 26 and 14. Each survivor then got a bench check written from the interface
document; the checks are listed in the commit that added them. A run on a copy then caught 27 of 30 and 16 of 20.

The bench runs took 44 s together in this run with two placement runs on the machine, and 31 s at a load of about 7;
the limit of 40 s is for an idle machine, which has not been measured yet.

Survivors of the last run, each still open at the time (run r19 answers them in its own record):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - 7, learn engine walk index in one state
     - The changed branch acts only in a state where it has no effect at the ports, as far as we could find.
   * - 12, event merger taking a learn event behind a kept one
     - It needs a LEARN_FAIL from a full learn queue between two other events in three consecutive core cycles; the
       bench's model has no learn queue, so that case is not driven.
   * - 17, relocation chain slot compare
     - It needs a walk that revisits a slot on its own chain and still completes, which the random way choice makes
       rare.
   * - 91, walker requested-address flag of the second position
     - Since the walker follows one link a cycle, every position but the last is also checked as the first position
       of the next cycle; only an option 50 as the sixth option would show it, and no test sends one yet.
   * - 93, relocation arrival register
     - The register keeps the moved binding's own slot off the free list; that slot is always occupied, so we found
       no visible effect.
   * - 94, reset value of the lookup-command flag
     - Only the result flags of a first command after reset would differ, and no test reads them then.
   * - 96, rate stage of the verdict
     - Headers are at least three core cycles apart, so the stage holds between the final stages either way.

Coverage (``--only coverage``, measured on the bench of this commit before its last additions): 98.8% of lines
(1,847 of 1,870) and 97.8% of branches (699 of 715). Uncovered: the learn-queue-full event and the merger's second
register, counter saturation, renew and retire of several copies, a walk step that finds two ways to act on at one
index, a learn disturbed by a write from the check path, and the reset synchronizer's test-mode branch.
