r03 and r04: placements at WAYS = 3
===================================

Both runs are ``make place WAYS=3 NUM_CORES=8`` on 8 threads, each about 45 minutes. r03 placed the RTL of commit
11b4272 with the check-and-learn unit as it stood before its own commit (4163758); r04 placed commit 2ec6ded, which
restructured the walker, the table's initialization fanout, the SEC-DED decoder and the parser after r02. The die is
201.2 x 321.8 um (core 196.6 x 317.5 um), 52% utilized at the floorplan by the formula of the specification.

.. list-table::
   :header-rows: 1

   * - Class (worst slack at SS, ps)
     - r03
     - r04
   * - Option walker, two lookups a cycle
     - -217.4
     - -233.2
   * - Rate limiter, class select to the 72 buckets (580 endpoints)
     - -49.4
     - not in the worst list
   * - Walker value shifter
     - -50.3
     -
   * - Table read data to key_hit and address_hit
     - -23.1
     -
   * - Table macro inputs (half cycle, finding R8)
     - +104.3
     - +128.8
   * - Table macro outputs to read registers
     - +406.1
     - +385.8
   * - clk_pkt input registers to capture registers
     - +380.7
     - +357.4

In r04 the one-hot walker kept the worst slack where it was and raised TNS from -19.4 ns to -44.0 ns, because about
200 one-hot flops sit on the loop. The flat estimate of the restructuring had not shown that, so we stopped relying on
unit-alone timing for the walker and changed the algorithm instead: one link per cycle (commit 61ac81f). The
remaining three classes were fixed in the same commit and measured in the next run.

The lockup latch to clk_pkt scan input paths (-107 ps) and scan_in to first scan flop (about -4 to -46 ps) appear
only because the flow's SDC leaves scan_en free; in func the sign-off SDC holds scan_en at 0 and they are not timed.
Hold at FF before the tree: -1.9 ps on the shift clocks only.
