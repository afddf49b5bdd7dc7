r42: the released level rebuilt through the clock tree with the derivative's changes
=====================================================================================

The derivative changed three files that the released level's stages read: rtl/gesso_abi.sv (the GESSO_ABI_W4 define
around the module header, read by synthesis), flow/macros.tcl (the four-way site plans and the register files on the
strap grid, read by the floorplan) and flow/clock_tree.tcl (the derivative's trunk rules behind two settings, read by
the clock-tree stage). Run r42 rebuilt gesso_abi with ``make cts FLOW_DIR=build/w3_check NUM_CORES=6`` on commit
1dcd7b9 and compared every database with release 1.1's build (run r38, 12 threads):

.. list-table::
   :header-rows: 1

   * - Database
     - Against run r38
   * - 1_synth.odb
     - equal
   * - 2_1_floorplan.odb to 2_4_floorplan_pdn.odb, 2_floorplan.odb
     - equal
   * - 3_place.odb
     - equal
   * - 4_1_cts.odb, 4_cts.odb, 4_cts.sdc
     - equal

The synthesized netlist 1_2_yosys.v differs as text, because its source attributes name the checkout and the line
numbers of rtl/gesso_abi.sv, which the define moved by five lines; the database read from it is equal. The macro
script logs ``Event queue at x 61.6464 um, 0.0000 um east of 0.30 of the core width``. The stages after the clock tree
read no changed file, so ``make signoff`` builds the released level to release 1.1's databases. The global route and
later stages were not rebuilt in this run.
