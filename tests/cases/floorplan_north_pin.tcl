# =============================================================================
# floorplan_north_pin.tcl : tile scan input moved to the north edge
# =============================================================================

# check_floorplan.tcl sources this after reading a good tile database and
# must then fail on pin sides and north pins.
set die [[ord::get_db_block] getDieArea]
set top [expr {double([$die yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_pin -pin_name {scan_in[0]} -layer M5 -location [list 10.0 [expr {$top - 0.12}]] \
  -pin_size {0.024 0.240} -force_to_die_boundary
