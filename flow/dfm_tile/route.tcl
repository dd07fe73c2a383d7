# =============================================================================
# route.tcl : dfm_tile global and detailed routing, fill
# =============================================================================

source $::env(FLOW_DIR)/dfm_tile/setup.tcl
set step $::env(STEP)
set ::clock_tree_built 1

set setup_margin 10
set hold_margin  4
# The ECO repairs only failing setup paths: with a margin it also resized
# loads of long nets whose placement estimate is optimistic (runs/closure.rst
# 2.8). It repairs hold at SS, TT and FF to a margin over the difference
# between its own figure and sign-off's on the same layout, 0.9 ps at FF in
# the make signoff run at 6f99ce4 (runs/clean_rebuild.rst).
set eco_setup_margin 0
set eco_hold_margin  3

# Each row takes fill of the threshold flavor of its cells' implant
set fill_cells {}
foreach flavor $threshold_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
# Signal layers stop at M6 (setup.tcl); M1 holds only the cells' pins and
# rails. The layer adjustment leaves room on M2 and M3 for pin access in the
# dense carry-save columns.
if {$step eq "global"} {
  load_stage cts placement $repair_corners
  free_scan_enable

  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M6 0.20
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build_dir/groute.congestion.rpt

  estimate_parasitics -global_routing
  report_timing_figures ss ff

  # Repair on global-route parasitics, rerouting only what it changed
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  detailed_placement
  improve_placement
  check_placement -verbose
  global_route -end_incremental -verbose -congestion_report_file $build_dir/groute.congestion.rpt

  global_connect
  check_supplies {VDD VSS} 1
  estimate_parasitics -global_routing
  report_stage $build_dir/groute.paths ss ff

  # ASAP7's technology LEF has no antenna rules, so this finds nothing to
  # repair; it stays to fail the stage if rules ever appear.
  set antenna_nets [check_antennas]
  figure antenna_nets $antenna_nets
  if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules"
  }

  write_db $build_dir/groute.odb
}

# -----------------------------------------------------------------------------
# Detailed routing and fill
# -----------------------------------------------------------------------------
if {$step eq "detail"} {
  load_stage groute placement

  detailed_route \
    -output_drc      $build_dir/route.drc \
    -droute_end_iter 64 \
    -verbose 1

  set report  [open $build_dir/route.drc]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  figure route_drc_markers $markers
  if {$markers > 0} {
    error "detailed routing left $markers markers ($build_dir/route.drc)"
  }

  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  check_supplies {VDD VSS} 1

  # A net named after an instance would reach the ECO's SPEF as its pin
  separate_net_names
  write_db $build_dir/route.odb

  # Extraction drops the router's patches from the database in memory, so
  # it follows the write, and the ECO reads its parasitics from the SPEF.
  extract_routed_parasitics $build_dir/route.spef
  report_timing_figures ss ff
}

# -----------------------------------------------------------------------------
# Timing ECO
# -----------------------------------------------------------------------------
# Estimates at global route read the input paths into the first carry-save
# bank about 10 ps fast, because the digit selects run long on M2 and M3.
# The last setup and hold misses are repaired on the extracted database.
if {$step eq "eco"} {
  source $flow_dir/lib/eco.tcl
  load_stage route $build_dir/route.spef $repair_corners
  free_scan_enable
  timing_eco $build_dir/route.spef $eco_setup_margin $eco_hold_margin
  write_db $build_dir/eco_groute.odb
}

if {$step eq "eco_route"} {
  source $flow_dir/lib/eco.tcl
  set round $::env(ROUND)
  load_stage [expr {$round == 1 ? "eco_groute" : "eco_retry"}] placement
  route_eco $round $fill_cells
  write_db $build_dir/eco.odb
}
