# =============================================================================
# abstract.tcl : dfm_tile LEF and Liberty views for the top
# =============================================================================

# The constraints leave out the clock port's driving cell for these views.
set ::tile_views 1
source $::env(FLOW_DIR)/dfm_tile/setup.tcl
load_stage place
set corner [lindex $corners 0]
estimate_parasitics -placement

write_timing_model -library_name dfm_tile_$corner -cell_name dfm_tile \
  $build_dir/abstract/dfm_tile_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/dfm_tile.lef
}
