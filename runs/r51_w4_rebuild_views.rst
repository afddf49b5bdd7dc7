r51: run r50's layout of gesso_abi_w4 built again from an empty build folder, and its hand-off views
=====================================================================================================

Run r50's build folder did not survive a change of machine, so its hand-off views could not be read. Run r51 is
``make place``, ``make grt`` and ``make final LEVEL=gesso_abi_w4`` from an empty build folder on a clean checkout of
commit e2408c9 (run records only after run r50's commits), with an empty HOME, at the thread counts of the runs
that built run r50's stages: 7 up to placement (run r49), 6 for the clock tree and global route and 14 from the
detailed route on (run r50). Every printed figure that run r50's record gives came out the same:

- clock stage: 21 trunk ends of more than 16 leaves split, 296 trunk buffers on strap pairs, the same six left to the
  legalizer, 5 delay buffers at the clk_pkt root, clk_core 293.7 to 377.3 ps at SS in the stage's estimate;
- global route: 3,771 hold buffers (RSZ-0060), +13.4 ps of setup and +10.5 ps of hold in the flow's view;
- detailed route: no violation (22.3 GB);
- repair after routing: 46 threshold-voltage swaps, setup +2.0 ps at SS and hold +2.6 ps at FF in its own view;
- ``signoff run signoff/gesso_abi_w4.toml --only power``: 159.7 mW.

The layout is therefore taken as run r50's, although no database of run r50 is left to compare byte for byte. On this
machine the stages took longer than on run r50's: placement 49 min, clock tree and global route 4 h (the global route
2 h 56 min), detailed route 57 min on 14 threads, repair, fill and final report 40 min.

``make handoff handoff-check LEVEL=gesso_abi_w4 NUM_CORES=8`` on the build then gave::

  CHECK handoff_lef PASS 0 problems
  SS shift model: 32 of 32 scan ports have arcs
  FF shift model: 32 of 32 scan ports have arcs
  CHECK handoff_liberty PASS 0 problems

The func models agree with the layout's own timing to 0.38 ps (verdict_data[3] at FF). The insertion step reads the
clock at each pin as an ideal edge, without the constraints' driving cell, and finds the falling-edge pair skew at
74.3 ps (SS), 69.4 ps (TT) and 81.4 ps (FF), against 85.2 ps at FF in run r50's clock check, which reads the
constraints with their driving cell and the repair stage's extraction; it reports the FF figure as a miss, which the target ignores. The scan chain view and the chains read
from the clock-tree database agree: 14 clk_core chains of 1,772 or 1,773 flops, 1,117 at clk_pkt, 251 at clk_apb.
The views took 28 min on 3 sessions at a time.

Power by instance (power/instances.tsv of the power run, plus the specification's 3 mW for each fakeram_256x128 and
1 mW for each fakeregfile_128x64): the sixteen table macros draw 100.6 mW (6.28 to 6.29 mW each), the two register
files 9.1 mW (4.55 mW each), 109.6 mW of macros in all, and the rest of the block 50.1 mW.

Not run on this build: ``make signoff`` and our other checks, and ``signoff run --release``.
