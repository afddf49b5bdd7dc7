# Die and core

# The outline was fixed at RTL freeze, when the synthesized cells with scan
# flops (15,247 um2), about 9,020 taps (263 um2) and the macros (17,416 um2)
# filled 52% of this core, with the west edge 1.6 times the north edge. The
# core edges sit on the rows (0.27 um), M4 tracks (0.048 um) and sites
# (0.054 um) at its north-east corner, where the table array is flush.
# checks/utilization.tcl measures the utilization that each synthesis gives.
set ::env(DIE_AREA) "0 0 202.610 324.176"
set ::env(CORE_AREA) "2.160 2.160 200.448 321.840"
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
