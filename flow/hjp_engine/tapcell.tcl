source $::env(ENGINE_FLOORPLAN_TCL)

# ROWS
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The channels between the slices of a row carry only clock, reset and ring
# wires. Their short row pieces are removed, so that no cell, tap or endcap
# is placed there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach key { channel_north channel_south } {
  lassign $::fp($key) x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= round($x1 * $dbu) && [$box xMax] <= round($x2 * $dbu) &&
         [$box yMin] >= round($y1 * $dbu) && [$box yMax] <= round($y2 * $dbu) } {
      odb::dbRow_destroy $row
    }
  }
}

# TAPS AND ENDCAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
