# Die and core of the four-way derivative

# The outline was fixed from the derivative's first synthesis, when its cells
# with scan flops (16,276 um2), about 10,530 taps (307 um2) and the macros
# (23,034 um2) filled 52.1% of this core, with the west edge 1.6 times the north
# edge. As for the released block, the core's north-east corner sits on the
# rows (0.27 um), the M4 tracks (0.048 um) and the sites (0.054 um), where the
# table array is flush. The macros snap to the M4 tracks, so a core top off
# that grid leaves the array 18 nm above it (run r40's first placement).
set ::env(DIE_AREA) "0 0 221.616 354.5856"
set ::env(CORE_AREA) "2.160 2.160 219.456 352.080"
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
