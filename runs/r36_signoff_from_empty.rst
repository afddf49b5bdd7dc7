r36: make signoff from an empty build folder
============================================

Run r36 is ``make signoff NUM_CORES=12`` on a clean checkout of commit 46db75b with an empty build folder, started at
18:31. The flow has two stages that are new since run r31 built from an empty folder: the 30% slew margin at the
global route (run r33) and the corner patches at the start of the repair stage (run r35). At 19:23, while the global
route ran, the checkout was moved forward to commit a099d6a, which changes only signoff/pending (the two rows of the
M3 corner marker removed) and README.rst. No stage reads either file, so every stage key stayed the same.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 2.2 min
     - 1.0 GB
   * - floorplan, macros, taps, power grid
     - 2.0 min
     - 1.4 GB
   * - placement (global, resizing, detailed)
     - 14.8 min
     - 2.4 GB
   * - clock tree and repair (with the placement timing report)
     - 23.0 min
     -
   * - global route and its repair
     - 29.3 min
     - 4.9 GB
   * - detailed route (0 violations after pass 6)
     - 19.7 min
     - 20.8 GB
   * - corner patches and their check, repair after routing, fill
     - 6.7 min
     - 25.2 GB (checker, in run r35's trials)
   * - final report and GDS
     - 9.5 min
     -

The GDS was written at 20:18, 1 h 47 min after the start, on a machine that also ran continuous integration and the
hand-off views of run r35 for part of that time.

Every database of the run is byte for byte the one of the runs that built these stages before: 3_place.odb and
4_cts.odb as in run r31, 5_1_grt.odb and 5_2_route.odb as in run r33, and 5_2_corners.odb, 5_3_fillcell.odb,
6_final.odb and 6_final.v as in run r35. The GDS and the SPEF differ from run r35's only in their time stamps. The
flow therefore repeats exactly at 12 threads, and the figures of runs r33 and r35 hold for this layout.

Sign-off
--------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 496 s
   PASS  electrical   13 of 13 items passed, 491 s
   PASS  ir           2 of 2 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  drc          3 of 3 items passed, 994 s
   PASS  routing      6 of 6 items passed, 1055 s
   PASS  clocks       22 of 22 items passed, 1829 s
   SIGNOFF PASS gesso_abi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off took 31 minutes. Its figures (runs/signoff.csv) are those of runs r33 and r35: setup +2.1 ps at SS,
hold +5.8 ps at FF in both modes, std-cell area 17,600.3 um2. Our own checks pass beside it, and each fails on its
damaged input:

.. code-block:: text

   CHECK clock_measure PASS 0 misses
   CHECK hold_cells PASS 3.97 pct
   CHECK vt_share PASS 6.58 pct
   CHECK utilization PASS 51.94 pct
   CHECK scan_flush PASS 0 failing_chains
   CHECK xprop PASS 0 unknown_samples

The deck still samples 139 of the die's 693 windows. The kit's corner rules, run as a probe on the whole of run r35's
GDS, and a probe of V1 corner pairs over this run's final database (301,487 router cuts) find nothing. The rest of
the GDS has been through the deck only in the sampled windows. A run of the kit's whole deck on this run's GDS
was stopped after 68 minutes, still in the front-end rules at 18.8 GB, to leave the memory to the next flow run.

Second build at the head commit (run r37)
-----------------------------------------

Run r37 is ``make signoff NUM_CORES=12`` from an empty build folder on a clean checkout of commit 1f0ad2a, which holds
this record, with no change to the checkout during the run. It started at 20:53 and wrote the GDS at 22:39 (1 h 46
min), beside continuous integration and, until 22:02, a run of the kit's whole deck. Its 4_cts.odb, 5_1_grt.odb,
5_2_route.odb, 5_2_corners.odb, 5_3_fillcell.odb and 6_final.odb are byte for byte those of run r36.

.. code-block:: text

   SIGNOFF PASS gesso_abi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its sign-off figures (runs/signoff.csv) and our own checks are the same as run r36's, and every check passes.
