r38: make signoff of release 1.1 from an empty build folder
===========================================================

Run r38 is ``make signoff NUM_CORES=12`` on a clean checkout of the release commit e8497e2 with an empty build folder,
started at 03:21 with nothing changed in the checkout during the run. Other runs shared the machine (the derivative's
synthesis, placements and clock tree, at a load of 15 to 20), so the times below are longer than run r36's on the same
machine. Then ``signoff run signoff/gesso_abi.toml --release`` ran on the same build.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run r36
   * - synthesis
     - 2.2 min
     - 2.2 min
   * - floorplan, macros, taps, power grid
     - 2.4 min
     - 2.0 min
   * - placement (global, resizing, detailed)
     - 15.8 min
     - 14.8 min
   * - clock tree and repair (with the placement timing report)
     - 19.0 min
     - 23.0 min
   * - global route and its repair
     - 42.2 min
     - 29.3 min
   * - detailed route (0 violations, 20.8 GB)
     - 21.2 min
     - 19.7 min
   * - corner patches, repair after routing, fill
     - 6.9 min
     - 6.7 min
   * - final report and GDS
     - 9.7 min
     -
   * - GDS after the start
     - 1 h 59 min
     - 1 h 47 min
   * - sign-off command and our checks
     - 34.2 min
     -
   * - whole target
     - 2 h 34 min
     -

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS gesso_abi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK xprop PASS 0 unknown_samples
   CHECK vt_share PASS 6.58 pct
   CHECK utilization PASS 51.94 pct
   CHECK scan_flush PASS 0 failing_chains
   CHECK clock_measure PASS 0 misses
   CHECK hold_cells PASS 3.97 pct

Each of our checks failed on its damaged input in the same target (xprop 5,161 unknown samples, clock_measure 4
misses, scan_flush 1 failing chain twice, hold_cells 15.81%, vt_share 56.98%, utilization 43.08%). runs/signoff.csv
was written again with the same 16 figures as the committed file.

``signoff run signoff/gesso_abi.toml --release`` on the same build, from 05:58 to 06:37 (38.6 min), with the release
bars and nothing open:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1363 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gesso_abi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check, which ``make signoff`` leaves out because it writes runs/signoff.csv, compares the build's figures with
that file and passes. The survivors are the four of run r27 (8, 17, 94 and 96).

Databases
---------

Every database is byte for byte that of run r36 (and so of runs r31, r33, r35 and r37 where they built the same
stage): 1_synth, 2_floorplan, 3_place, 4_cts, 5_1_grt, 5_2_route, 5_2_corners, 5_route and 6_final.odb, and the final
netlist 6_final.v. The GDS differs from run r36's only in 186 BGNLIB and BGNSTR records, which hold time stamps, and
the SPEF only in its DATE line. So the figures of the README, which name run r36, are those of this build, and the
flow repeats exactly at 12 threads from an empty folder.

Hand-off views
--------------

``make handoff``, ``make handoff-check`` and ``make handoff-check-case`` on the same build, beside the ``--release``
run. Both checks pass (``CHECK handoff_lef PASS 0 problems``, ``CHECK handoff_liberty PASS 0 problems``), and each
fails on its damaged view with the named pin or arc. The insertion table, the abstract, the netlist and the func models
equal run r35's views. The shift models hold the same arcs as run r35's, but at rst_pkt_n the arcs of the two clocks
come in another order, which write_timing_model does not fix. The timing models agree with the layout to 0.01 ps
(setup and hold) and 0.53 ps (clock to output) at SS and FF.
