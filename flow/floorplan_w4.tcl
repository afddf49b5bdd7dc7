# Die and core of the four-way derivative

# The outline was fixed from the derivative's first synthesis, when its cells
# with scan flops (16,276 um2), about 10,530 taps (307 um2) and the macros
# (23,034 um2) filled 52.1% of this core, with the west edge 1.6 times the north
# edge. As for the released block, the core edges sit on the rows, M4 tracks
# and sites at the north-east corner, where the table array is flush.
set ::env(DIE_AREA) "0 0 221.616 354.5856"
set ::env(CORE_AREA) "2.160 2.160 219.456 352.350"
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
