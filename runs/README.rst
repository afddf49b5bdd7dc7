Runs
====

Each run that decided something has a record beside this table. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% derate and 3% setup uncertainty, on ideal clocks until the clock tree is built. Figures rest on the typical-only
SRAM Liberty (derated 10%) and are estimates where a macro path is involved. The layout pictures are drawn from each
run's placed database by scripts/dump_layout.tcl and scripts/layout_picture.py.

Continuous integration with both levels (``.ci/run``, ``make -j3 --output-sync=target test NUM_CORES=8``) passed in
1,261 s on commit aa085cd, run on a clean checkout with an empty HOME at low priority beside flow runs. Its first
try, on commit 173df44, failed within 4 minutes, because the jobserver of make -j3 let ORFS run its stage targets side
by side (1_synth.odb missing at the floorplan); the flow's make now runs them one at a time.

The RTL was frozen at commit 79ce41f, the RTL of runs r08 to r18. A later RTL change is recorded here with the report,
review finding or failing test that called for it: run r21 (the option walker's constant register bits, from the
rtl check of run r18), and commit c50d2ae (effects of headers that rst_pkt_n discards, BINDINGS after an
uncorrectable word in an empty slot, and the capture assertion; failing bench checks in runs reset_pkt_apb and ecc
and a failing case for the assertion, runs r46 and r47), and commit 0978d6e (three copies of the valid bit in word 0,
so that BINDINGS counts the clear of a binding whose word 0 has few ones after a double error; failing checks in bench
run ecc and in the model tests, runs r48 and r49).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WAYS
     - Cells
     - clk_core WNS / TNS (ps)
     - Hold WNS, FF (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - r01
     - synthesis
     - 3, 4
     - 83,932 / 89,522
     -
     -
     -
     -
     - 12,605 / 13,333
     - r01_trial_synthesis.rst
   * - r02
     - detailed placement
     - 4
     - 118,896 placed
     - -242.3 / -15,285
     - -8.2
     - 0.8% of tiles (global placement)
     - not routed
     - 18,849
     - r02_trial_place_w4.rst
   * - r03
     - detailed placement
     - 3
     - 86,714 placed
     - -217.4 / -19,384
     - -1.9 (shift clocks)
     - not reached
     - not routed
     - 15,294
     - r03_place_w3.rst
   * - r04
     - detailed placement
     - 3
     - 89,001 placed
     - -233.2 / -43,959
     - -1.9 (shift clocks)
     - not reached
     - not routed
     - 15,669
     - r03_place_w3.rst
   * - r05
     - bench, mutants, coverage
     - 3
     -
     -
     -
     -
     -
     -
     - r05_bench_mutants.rst
   * - r06
     - detailed placement
     - 3
     - 87,893 placed
     - -49.1 / -5,006
     - -6.4 (shift clocks)
     - not reached
     - not routed
     - 15,657
     - r06_place_w3.rst
   * - r07
     - detailed placement
     - 3
     - 88,039 placed
     - -147.8 / -51,204
     - not read
     - not reached
     - not routed
     -
     - r07_place_w3.rst
   * - r08
     - detailed placement
     - 3
     - 88,455 placed
     - -15.4 / -46.6
     - -8.1 (scan_in), -6.7 (shift clocks)
     - not reached
     - not routed
     - 15,833
     - r08_place_w3.rst
   * - r09
     - global route (repair unfinished)
     - 3
     - r03 placement
     - -127.8 / -8,527 after the tree
     - -39.6
     - 0
     - not routed
     - hold cells 1,000 (5.88%)
     - r09_clock_tree_w3.rst
   * - r10
     - clock tree
     - 3
     - r08 placement
     - -58.9 / -4,175 after the tree
     - -83.3
     - not reached
     - not routed
     - hold cells 1,030 (5.87%)
     - r10_clock_tree_w3.rst
   * - r11
     - global route (repair stopped)
     - 3
     - r10 tree
     - -69.5 after global route (a scan input)
     - -29.7 at FF, repair stalled
     - 86, then 0
     - not routed
     - hold cells of r10
     - r11_route_w3.rst
   * - r12
     - detailed route (stopped out of memory)
     - 3
     - 88,623 placed
     - -21.8 / -60.6 at placement; -106.7 / -341.6 after global route (scan inputs)
     - -24.1 after global route
     - 0
     - 45,384 after the first pass
     - hold cells 1,047 after the tree (5.96%), 2,338 more after global route
     - r12_first_full_run.rst
   * - r13
     - detailed placement (experiment)
     - 3
     - 89,772 placed
     - -119.0 / -11,733 at a target density of 0.45
     - not read
     - not reached
     - not routed
     -
     - r13_place_density.rst
   * - r14
     - detailed route (stopped in its fourth pass)
     - 3
     - r12 placement; 102,137 instances after the tree
     - +0.13 after the tree; -29.9 / -110.3 after global route
     - +10.0 after global route
     - 0
     - 41,351 / 7,010 / 5,228 after passes 0, 1 and 2
     - hold cells 5,877 after the tree (428.4 um2, 2.52%), 323 more after global route
     - r14_scan_by_leaf.rst
   * - r15a
     - global route
     - 3
     - density 0.60, one site of padding
     - -182.4 after the tree (one endpoint); -26.4 / -36.6 after global route
     - +10.0 after global route
     - 0
     - not routed
     - hold cells 6,021 after the tree (438.9 um2, 2.57%)
     - r15_first_signoff.rst
   * - r15b
     - GDS and a whole sign-off run (route stopped after two passes)
     - 3
     - density 0.55, one site of padding; 100,708 placed
     - -9.9 / -48.7 after global route; -41.8 / -2,253 at sign-off (SS, 156 endpoints)
     - +3.6 func FF; -1.9 shift FF (one endpoint)
     - 0
     - 37,315 / 5,749 after passes 0 and 1; 4,253 and 347 shorts at sign-off
     - 17,180
     - r15_first_signoff.rst
   * - r16
     - global route
     - 3
     - r15b with the west pins as tall as their wire
     - -10.0 / -34.4 after global route
     - +10.0 after global route
     - 0
     - not routed
     - hold cells 5,711 after the tree (416.3 um2, 2.43%)
     - r15_first_signoff.rst
   * - r17
     - detailed route, stopped in its third pass at the end of a session
     - 3
     - r15b's placement settings with the pin and grid fixes
     - -2.0 / -2.5 after global route
     - +10.0 after global route
     - 0
     - 35,815 / 4,857 after passes 0 and 1
     - hold cells 5,537 after the tree (403.6 um2, 2.35%)
     - r15_first_signoff.rst
   * - r18
     - r17's global route taken to GDS and through make signoff, with repair after the route
     - 3
     - as r17
     - -40.7 / -2,173 routed, +2.0 / 0 after repair (flow constraints)
     - -9.0 routed and after repair (flow constraints, seven endpoints)
     - 0
     - 8 after the router's 64 passes (4 h 32 min, 42.8 GB)
     - 17,164 (sign-off); hold cells 5,678 (413.9 um2, 2.41%)
     - r18_route_repair.rst
   * - r19
     - bench and mutants on the new bench cases
     - 3
     -
     -
     -
     -
     -
     -
     - r19_mutants.rst
   * - r20
     - power grid variants on r18's placed database, with sign-off's currents
     - 3
     -
     -
     -
     -
     -
     - IR drop 1.03% / 0.92% (estimate, M8 every 5.4 um)
     - r20_power_grid.rst
   * - r21
     - synthesis and the rtl check on the option walker without constant register bits
     - 3
     - 85,839 synthesized
     -
     -
     -
     -
     - 30,531 synthesized
     - r21_walker_register.rst
   * - r22
     - clock-tree trials on r18's placed database, to the global route
     - 3
     -
     -
     -
     - 0
     -
     - clk_core 277.1 to 321.8 ps at SS (estimate)
     - r22_clock_tree_trials.rst
   * - r23
     - whole flow from an empty folder with our own trees; detailed route stopped in pass 7 (RECTONLY on the
       double-width trunk)
     - 3
     - 85,839 synthesized
     - -13.8 / -111.5 after global route
     - +13.6 after global route
     - 0
     - 1,034 after pass 6 (22 min, 20.5 GB)
     - hold cells 6,060 after the tree (2.57%) and 4,275 at the global route
     - r23_own_trees_wide_trunk.rst
   * - r24
     - r23's placement with a double-spaced trunk, routed clean and through sign-off (void clock parasitics)
     - 3
     - 101,456 (sign-off)
     - +2.6 / 0 after repair (flow constraints)
     - -15.0 func, -45.6 shift (sign-off, void on clock nets)
     - 0
     - 0 after 7 passes (22 min 32 s, 20.5 GB)
     - 17,445 (sign-off); hold cells 4.08% (void parasitics)
     - r24_route_clean.rst
   * - r25
     - r24's route with the nets renamed, repaired, finished and through sign-off (24 checks pass)
     - 3
     - 101,456 (sign-off)
     - +2.2 / 0 (sign-off, SS)
     - -9.9 shift at SS on one endpoint; function met at every corner (sign-off)
     - 0
     - 0
     - 17,445 (sign-off); hold cells 4.08% (9,773 cells)
     - r25_signoff_net_names.rst
   * - r26
     - make signoff from an empty build folder at commit 68ac0db (SLVT trees); GDS in 2 h 37 min, sign-off 21 pass
     - 3
     - 85,825 synthesized
     - +2.3 / 0 (sign-off, SS)
     - +3.0 (sign-off, every corner and mode)
     - 0
     - 0 after 7 passes (29 min 49 s, 20.8 GB); sign-off: one open net, one V1.S.2 marker
     - 17,558.5 (sign-off); hold cells 3.99%
     - r26_full_run_slvt_trees.rst
   * - r27
     - bench and mutant draw on the RTL of run r21 (work tree after commit 68ac0db)
     - 3
     -
     -
     -
     -
     -
     -
     - r27_bench_survivors.rst
   * - r28
     - run r25's route with the cell-adding repair and a new detailed route (trial, 4 threads)
     - 3
     - 101,456 + 24
     - -89.9 / -6,757.9 (flow view, HB1xp67 wire buffer)
     - +5.4 (flow view)
     - 0
     - 0 after 6 passes (69 min 33 s at 4 threads, 23.0 GB)
     -
     - r28_route_eco_trial.rst
   * - r29
     - run r26's route through the cell-adding repair and a new detailed route (commit 67e97d4); sign-off stopped
     - 3
     - 85,825 synthesized
     - -24.2 / -131.7 (flow view, after the new route)
     - +8.2 (flow view)
     - 0
     - 0 after 7 passes (27 min, 23.8 GB); sign-off lvs: 13 wires missing from the GDS
     -
     - r29_route_eco_full.rst
   * - r30
     - run r26's route with the repair after routing corrected (commit e607b99), final and sign-off: release 1.0
     - 3
     - 85,825 synthesized
     - +2.3 / 0 (sign-off, SS)
     - +3.0 (sign-off, every corner and mode)
     - 0
     - 0 (run r26's route); sign-off: one V1.S.2 marker
     - 17,558.4 (sign-off); hold cells 3.99%
     - r30_release_candidate.rst
   * - r31
     - make signoff from an empty build folder on a clean checkout (commit 0f234fa): clock-gate clock pins on M2
     - 3
     - 85,825 synthesized
     - -12.9 / -12.9 (sign-off, SS; the repair's lost pin swap)
     - +4.2 (sign-off, every corner and mode)
     - 0
     - 0 after 6 passes (31.2 min, 20.8 GB); sign-off DRC clean; one slew pin at 323.2 ps
     - 17,558.5 (sign-off); hold cells 3.98%
     - r31_full_run_pin_access.rst
   * - r32
     - run r31's route with the repair after routing run again without pin swaps (commit 1549b11), final and sign-off
     - 3
     - 85,825 synthesized
     - +2.0 / 0 (sign-off, SS)
     - +4.2 (sign-off, every corner and mode)
     - 0
     - 0 (run r31's route); sign-off: one slew pin at 323.2 ps
     - 17,558.5 (sign-off); hold cells 3.98%
     - r32_repair_without_pin_swaps.rst
   * - r33
     - run r31's clock tree with 30% slew margin at the global route (commit 72d0641), both routes, repair, final
       and sign-off again
     - 3
     - 85,825 synthesized
     - +2.1 / 0 (sign-off, SS)
     - +5.8 (sign-off, every corner and mode)
     - 0
     - 0 after 6 passes (22.8 min, 20.8 GB); sign-off: one M3.S.6 marker
     - 17,600.3 (sign-off); hold cells 3.97%
     - r33_global_route_slew_margin.rst
   * - r34
     - sign-off and our own checks at commit b59bc04 on run r33's layout (every stage key unchanged)
     - 3
     - 85,825 synthesized
     - +2.1 / 0 (sign-off, SS)
     - +5.8 (sign-off, every corner and mode)
     - 0
     - SIGNOFF OPEN: the M3.S.6 marker of run r33, on the pending list
     - 17,600.3 (sign-off); hold cells 3.97%
     - r33_global_route_slew_margin.rst
   * - r35
     - run r33's route with the corner patches at the start of the repair stage (commit 46db75b), repair, final and
       sign-off
     - 3
     - 85,825 synthesized
     - +2.1 / 0 (sign-off, SS)
     - +5.8 (sign-off, every corner and mode)
     - 0
     - 0 (run r33's route, one M3 corner patched); sign-off: no marker, drc and routing fail only on their pending rows
     - 17,600.3 (sign-off); hold cells 3.97%
     - r35_corner_patches.rst
   * - r36
     - ``make signoff`` from an empty build folder on a clean checkout (commit 46db75b, sign-off at a099d6a)
     - 3
     - 85,825 synthesized
     - +2.1 / 0 (sign-off, SS)
     - +5.8 (sign-off, every corner and mode)
     - 0
     - 0 after 6 passes (19.7 min, 20.8 GB), one M3 corner patched; sign-off: no marker
     - 17,600.3 (sign-off); hold cells 3.97%
     - r36_signoff_from_empty.rst
   * - r37
     - ``make signoff`` from an empty build folder on a clean checkout of commit 1f0ad2a
     - 3
     - 85,825 synthesized
     - +2.1 / 0 (sign-off, SS)
     - +5.8 (sign-off, every corner and mode)
     - 0
     - 0 after 6 passes, one M3 corner patched; sign-off: no marker (databases as run r36)
     - 17,600.3 (sign-off); hold cells 3.97%
     - r36_signoff_from_empty.rst
   * - r38
     - ``make signoff`` from an empty build folder on a clean checkout of the release 1.1 commit e8497e2, then
       ``signoff run --release`` and the hand-off views
     - 3
     - 85,825 synthesized
     - +2.1 / 0 (sign-off, SS)
     - +5.8 (sign-off, every corner and mode)
     - 0
     - 0 after 6 passes (21.2 min, 20.8 GB), one M3 corner patched; sign-off: no marker (databases as run r36)
     - 17,600.3 (sign-off); hold cells 3.97%
     - r38_release_1_1.rst
   * - r39
     - detailed placement of gesso_abi_w4, both four-way site plans (commits 4764b78 to a6cb2c6)
     - 4
     - 91,987 synthesized; 96,607 placed (south-west open)
     - -191.0 / -24,587 (south-west open); -247.2 / -90,946 (west-middle open)
     -
     - not routed
     - not routed
     - 16,276 at the floorplan
     - r39_w4_site_plans.rst
   * - r40
     - clock tree of gesso_abi_w4 (commit 2f0614f), build/flow_w4
     - 4
     - 96,552 placed
     - +0.05 / 0 after the tree's repair (placement estimate)
     - +10.0 after the tree's repair (placement estimate)
     - not routed
     - not routed
     - 18,624.7; hold cells 3.02%
     - r40_w4_clock_trees.rst
   * - r41
     - ``make signoff LEVEL=gesso_abi_w4`` from an empty build folder on a clean checkout of commit ce752c5
     - 4
     - 91,987 synthesized; 110,798 placed
     - -18.8 / -69.9 (sign-off, SS)
     - +0.3 (sign-off, FF)
     - 0
     - 0 after 6 passes (21.8 min, 21.3 GB); sign-off drc passes; slew 395 ps on one net
     - 18,960.5 (sign-off); hold cells 4.33%
     - r41_w4_first_signoff.rst
   * - r42
     - gesso_abi rebuilt through the clock tree on commit 1dcd7b9, compared with run r38
     - 3
     - 85,825 synthesized
     - as run r38 (databases equal)
     -
     -
     -
     - as run r38
     - r42_released_rebuild.rst
   * - r43
     - gesso_abi_w4 from run r40's clock tree with the global-route fanout cap and setup margin (commit e524cee)
     - 4
     - 91,987 synthesized
     - +2.1 / 0 (sign-off, SS); -7.8 / -90.7 at the global route
     - +0.3 (sign-off, FF)
     - 0
     - 0 after 6 passes; slew 327.6 ps on 14 pins of one net (sign-off)
     -
     - r43_w4_grt_margins.rst
   * - r44
     - ``make signoff LEVEL=gesso_abi_w4`` from an empty build folder on a clean checkout of commit e2dd6d6: SIGNOFF
       PASS (28 checks), our clock check fails; ``--release`` on the same build: SIGNOFF PASS (29 checks)
     - 4
     - 91,987 synthesized; 117,709 placed
     - +2.2 / 0 (sign-off, SS)
     - +0.6 (sign-off, FF)
     - 0
     - 0; sign-off drc passes
     - 19,438.9 (sign-off); hold cells 5.16%
     - r44_w4_signoff_attempt3.rst
   * - r45
     - gesso_abi rebuilt from the clock tree to GDS on commit e2dd6d6, compared with run r38; sign-off of that build
       at commit 618f310: SIGNOFF PASS (28 checks), our checks pass
     - 3
     - as run r38
     - as run r38 (databases equal)
     - as run r38
     - as run r38
     - as run r38
     - as run r38
     - r45_released_rebuild_route_stages.rst
   * - r46
     - gesso_abi on the RTL of commit c50d2ae: ``make final`` from an empty build folder on a clean checkout, then
       ``make signoff``: SIGNOFF PASS (28 checks), our checks pass
     - 3
     - 87,758 synthesized; 91,788 placed
     - +2.2 / 0 (sign-off, SS)
     - +6.0 (sign-off)
     - 0
     - 0; sign-off drc passes
     - 17,919.9 (sign-off); hold cells 3.87%
     - r46_w3_repaired_rtl.rst
   * - r47
     - gesso_abi_w4 on the RTL of commit c50d2ae, CLOCK_PKT_OFFSET = -15: sign-off fails (hold, static drop 2.01%),
       clock check 13 misses
     - 4
     - 94,009 synthesized
     - +2.5 / 0 (sign-off)
     - -3.4 (sign-off)
     - 0
     - 0; sign-off drc passes
     -
     - r47_w4_repaired_rtl.rst
   * - r48
     - gesso_abi on the RTL of commit 0978d6e: ``make final`` from an empty build folder (the repair stage on the
       flow of commit 98bca45), then ``make signoff``: SIGNOFF PASS (28 checks), our checks pass
     - 3
     - 87,980 synthesized; 91,800 placed
     - +2.0 / 0 (sign-off, SS)
     - +4.2 (sign-off)
     - 0
     - 0; sign-off drc passes
     - 17,888.7 (sign-off); hold cells 3.90%
     - r48_w3_final_rtl.rst
   * - r49
     - gesso_abi_w4 on the RTL of commit 0978d6e, trunk buffers on strap pairs, hold swaps after routing: SIGNOFF PASS
       (28 checks), clock check 16 misses (insertion 353.2 ps, skew up to 100.5 ps)
     - 4
     - 94,800 synthesized; 119,083 placed
     - +2.2 / 0 (sign-off, SS)
     - +1.0 (sign-off)
     - 0
     - 0; sign-off drc passes
     - 19,708.7 (sign-off); hold cells 4.71%
     - r49_w4_final_rtl.rst
   * - r50
     - gesso_abi_w4 from the clock tree at commit 8e7b7c8 (trunk ends split at 16 leaves, 10 um strap reach): SIGNOFF
       PASS (28 checks), clock check 2 misses (pair skew 85.2 ps, falling edge, FF)
     - 4
     - 94,800 synthesized; 118,894 placed
     - +2.0 / 0 (sign-off, SS)
     - +1.1 (sign-off)
     - 0
     - 0; sign-off drc passes
     - 19,698.7 (sign-off); hold cells 4.64%
     - r50_w4_split_trunk_ends.rst
   * - r51
     - gesso_abi_w4 at commit e2408c9 from an empty build folder with run r50's thread counts, to rebuild its lost build
       folder: every figure of run r50's record printed again; ``make handoff handoff-check`` passes
     - 4
     - 94,818 synthesized (synthesis statistics)
     - +2.0 (repair stage, SS)
     - +2.6 (repair stage)
     - 0
     - 0 (detailed route)
     - not measured
     - r51_w4_rebuild_views.rst
