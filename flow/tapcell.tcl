# Rows and tap cells of mob

# Cut the rows around each macro's halo and drop row pieces too short to keep their taps
tapcell \
  -distance $::env(MOB_TAP_PITCH) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(MOB_MIN_ROW)

# Stop on a short row
set short 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < $::env(MOB_MIN_ROW) * [[ord::get_db_block] getDbUnitsPerMicron]} {
    incr short
  }
}
if {$short} {
  utl::error FLW 950 "$short rows are shorter than $::env(MOB_MIN_ROW) um."
}
