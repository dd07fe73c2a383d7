# =============================================================================
# abstract.tcl : dfm_tile LEF and Liberty views for the top
# =============================================================================

# The views come from the routed tile with its own clock tree and extracted
# parasitics. Each corner is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output delays.
# The constraints leave out the clock port's driving cell for these views,
# since write_timing_model would add it to every arc.
set ::timing_views 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/dfm_tile/setup.tcl
load_stage final $build_dir/final.spef

# The functional constraints hold the scan enable at 0, which would leave
# the scan_en feed-through and the scan-enable pins out of the views
free_scan_enable
if {[llength $corners] != 1} {
  error "one corner a session, not $corners"
}
set corner [lindex $corners 0]
extract_routed_parasitics $build_dir/abstract/dfm_tile_$corner.spef

write_timing_model -library_name dfm_tile_$corner -cell_name dfm_tile \
  $build_dir/abstract/dfm_tile_$corner.lib
figure clock_latency_${corner}_ps [format %.1f [mean_clock_arrival clk $corner]]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/dfm_tile.lef
}
