# =============================================================================
# place.tcl : dfm global placement, repair and legalization
# =============================================================================

source $::env(FLOW_DIR)/dfm/setup.tcl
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
  check_macros {R0 MY}
  check_supplies {VDD VSS} 0
  report_stage $build_dir/place_global.paths ss ff
  write_db $build_dir/place_global.odb
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Both corners are loaded: slew, capacitance and fanout are repaired at each,
# and setup is judged at SS. Hold waits for the clock tree.
if {$step eq "repair"} {
  load_stage place_global
  estimate_parasitics -placement
  buffer_ports
  # Synthesis gives each module one tie cell of each kind; the top's tie-low
  # in u_front holds 430 tile inputs. Each placed tie cell takes at most
  # tie_max_fanout loads near it.
  foreach {cell port} $tie_cells {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation $tie_separation -max_fanout $tie_max_fanout $library/$cell/$port
  }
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
