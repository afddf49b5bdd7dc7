# Rows, taps and end caps

set block [ord::get_db_block]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

# Row segments that reach into the gaps that the macro step blocked are removed,
# so that no end cap or tap lands where no cell may be placed.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$box xMin] >= [$blocked xMin] && [$box xMax] <= [$blocked xMax]
        && [$box yMin] < [$blocked yMax] && [$box yMax] > [$blocked yMin]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "Rows: $removed row segments removed from blocked gaps"

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y
