# =============================================================================
# abstract.tcl : dfm LEF and Liberty views for hand-off
# =============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output delays. The
# constraints leave out the clock ports' driving cell for these views.
set ::timing_views 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/dfm/setup.tcl
load_stage final $build_dir/final.spef
if {[llength $corners] != 1} {
  error "one corner a session, not $corners"
}
set corner [lindex $corners 0]
extract_routed_parasitics $build_dir/abstract/dfm_$corner.spef

write_timing_model -library_name dfm_$corner -cell_name dfm \
  $build_dir/abstract/dfm_$corner.lib
figure clock_latency_${corner}_ps [format %.1f [mean_clock_arrival clk $corner]]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/dfm.lef
}
