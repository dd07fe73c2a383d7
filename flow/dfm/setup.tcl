# =============================================================================
# setup.tcl : dfm top settings, libraries and parasitics
# =============================================================================

set flow_dir  $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set tile_dir  $::env(TILE_VIEWS)
set sram_dir  $::env(SRAM_VIEWS)

source $flow_dir/lib/libraries.tcl
source $flow_dir/lib/parasitics.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/session.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/nets.tcl

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Floorplan targets
# -----------------------------------------------------------------------------
set design            dfm
set utilization       0.54
set tile_channel      5.0
set south_channel_min 6.0
set north_margin_min  2.0
set plain_channel_max 10.0
set edge_margin       1.08
set core_margin_x     0.54
set core_margin_y     0.27
set sram_halo         1.0
set sram_gap          0.54
set column_gap        6.0
set pin_length        0.24
set side_pin_layer    M6
set north_pin_layer   M5
set clock_layer       M5
set clock_corner_gap  2.0

# Instances of the east end; every other unit of the top belongs to the west
set east_units {u_tail u_result_buffer u_east_reset u_rb_sram*}

# Synthesis keeps each dfm_sync as an instance, and its two flops stay off
# the scan chains
set synchronizer_flops {*_sync/*}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# M5 straps every 2.7 um: rows that end at an SRAM halo or at the tile row
# reach the grid within that distance along their rails (a static drop
# estimate of the clocked trial fell from 26.7 mV to 7.0 mV on VSS against
# a 5.4 um pitch, for 2.7% of M5's routing resource)
set m5_strap      {width 0.120 spacing 0.072 pitch 2.700 offset 1.350}
set m6_strap      {width 0.288 spacing 0.096 pitch 5.400 offset 2.700}
set m7_strap      {width 0.544 spacing 0.512 pitch 10.800 offset 5.400}
set sram_m5_strap {width 0.120 spacing 0.072 pitch 2.160 offset 1.080}
set strap_clearance 0.100

# -----------------------------------------------------------------------------
# Routing and placement
# -----------------------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7
set placement_density 0.60
# Tie cells as synthesis maps them, and the fanout each placed copy takes
set tie_cells      {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H}
set tie_separation 0.5
set tie_max_fanout 16

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set sram_master fakeregfile_128x64
set tile_master dfm_tile
set macro_lefs  [list [sram_lef_file] $tile_dir/dfm_tile.lef]

# Tile views come from the routed tile, one corner a session. Each corner
# has its own copy of the SRAM's typical view.
proc macro_views {corner} {
  global tile_dir sram_dir
  return [list $sram_dir/fakeregfile_128x64_$corner.lib $tile_dir/dfm_tile_$corner.lib]
}

# -----------------------------------------------------------------------------
# Scan enable in repair
# -----------------------------------------------------------------------------
# Shift paths (QN to SI) are timed only with the scan enable free. The
# functional constraints hold it at 0, so from the clock tree on it is freed
# for repair, and hold is repaired on both the functional and the shift
# paths. The port gets the shift mode's minimum input delay, so that the
# scan-enable tree is held to hold as well.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins u_tile*/scan_en_out]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
}
