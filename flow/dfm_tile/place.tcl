# =============================================================================
# place.tcl : dfm_tile global placement, repair and legalization
# =============================================================================

source $::env(FLOW_DIR)/dfm_tile/setup.tcl
set step $::env(STEP)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
if {$step eq "global"} {
  load_stage pdn
  global_placement -timing_driven -density $placement_density
  global_connect
  estimate_parasitics -placement

  check_constraints
  check_macros {}
  check_supplies {VDD VSS} 0
  report_stage $build_dir/place_global.paths ss ff
  write_db $build_dir/place_global.odb
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Both corners are loaded: slew, capacitance and fanout are repaired at each,
# and setup is judged at SS. Hold waits for the clock tree. A fanout limit
# of 16 splits the decoded digit selects, each of which drives 48 AO222
# loads over the tile's height, before timing repair sizes their drivers.
if {$step eq "repair"} {
  load_stage place_global
  estimate_parasitics -placement
  buffer_ports
  set_max_fanout $repair_max_fanout [current_design]
  repair_design
  repair_timing -setup -repair_tns 100
  global_connect
  report_stage $build_dir/place_repair.paths ss ff
  write_db $build_dir/place_repair.odb
}

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
if {$step eq "detail"} {
  load_stage place_repair
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
  check_supplies {VDD VSS} 1
  estimate_parasitics -placement
  report_stage $build_dir/place.paths ss ff
  write_db $build_dir/place.odb
  write_def $build_dir/place.def
}
