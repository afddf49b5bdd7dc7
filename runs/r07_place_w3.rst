r07: placement of commit aa99ba0 (one-hot read select)
=====================================================

The one-hot read select took the rate limiter's path out of the worst list, but this placement put the flush branch
flop of the inspect unit far from the logic that it gates, and the worst clk_core slack fell to -147.8 ps (TNS
-51.2 ns over 1,203 endpoints). The same RTL paths had shown only two endpoints in r06: their slack depends on where
global placement puts one flop with a large fanout, so we removed the depth rather than wait for a luckier placement.

.. list-table::
   :header-rows: 1

   * - Path (SS, ideal clocks)
     - Worst (ps)
     - Endpoints
   * - reset_ctrl.flush_inspect -> check_learn.queue.entries (request gating into every entry's write enable)
     - -97.5
     - 751
   * - reset_ctrl.flush_inspect -> event_merge.event_record and tail
     - -147.8
     - 380
   * - core_regs.inject -> table column stage (injection decoder)
     - -70.4
     - 4
   * - txn_table slice compare
     - -42.8
     - 24
   * - table read register -> response_fatal
     - -39.7
     - 38

Fixes (commit 79ce41f): own events take a register before the event merger, learn requests an input register in
front of the learn queue, and the INJECT bit decoder a register of its own. The learn-queue register costs a learn-read
slot in some cases, so an ACK's binding is seen by headers from 8 clk_pkt cycles after the ACK (6 before); the
interface document states the new bound and the bench checks it. The placement of that commit is run r08.
