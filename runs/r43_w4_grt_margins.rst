r43: the derivative's second attempt, from run r40's clock tree
===============================================================

Run r43 continues build/flow_w4 (run r40's clock-tree database, equal to run r41's) with commit e524cee: a fanout cap
of 32 and 15 ps of setup margin in the repair after the global route, for gesso_abi_w4 only (``make grt`` and ``make
repair LEVEL=gesso_abi_w4``).

.. list-table::
   :header-rows: 1

   * - After the global-route repair
     - Run r41
     - Run r43
   * - nets buffered (slew, fanout)
     - 208 nets, 340 buffers
     - 969 nets, 1,394 buffers (129 slew and 859 fanout violations found)
   * - setup at SS / TNS, flow's view
     - -17.0 ps / -174.0 ps
     - -7.8 ps / -90.7 ps
   * - hold, flow's view
     - +9.7 ps
     - +9.7 ps

The detailed route ended with 0 violations after pass 6 (31,688 after pass 0). The repair after routing, the final
stage and the sign-off had not finished when the session ended, so whether the slew and setup misses of run r41 are
gone is not known yet, and the skew miss between clk_core and clk_pkt is not addressed by this change.
