# =============================================================================
# setup.tcl : dfm_tile settings, libraries and parasitics
# =============================================================================

set flow_dir  $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)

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
set design         dfm_tile
set utilization    0.56
set aspect_ratio   2.3
set core_margin_x  0.540
set core_margin_y  0.270
set pin_length     0.240
set pin_end_margin 1.000
set pin_layers     {M4 M6}
set clock_layer    M5

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set m5_strap {width 0.120 spacing 0.072 pitch 5.400 offset 2.700}
set m6_strap {width 0.288 spacing 0.096 pitch 5.400 offset 2.700}
set strap_clearance 0.100

# -----------------------------------------------------------------------------
# Routing and placement
# -----------------------------------------------------------------------------
set signal_layers     M2-M6
set clock_layers      M4-M6
set placement_density 0.65
set repair_max_fanout 16

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set macro_lefs {}

proc macro_views {corner} {
  return {}
}

# -----------------------------------------------------------------------------
# Scan enable in repair
# -----------------------------------------------------------------------------
# Shift paths (QN to SI) are timed only with the scan enable free. The
# functional constraints hold it at 0, so from the clock tree on it is freed
# for repair, and hold is repaired on both the functional and the shift
# paths. Its ports get the bounds of the shift constraints: the minimum input
# delay hop_min, an output that leaves no earlier than the input arrives, and
# the 60 ps through the feed-through that the shift mode leaves, here within
# one functional period. The scan-enable tree is then held to one functional
# period too, which is stricter than the shift mode's 7 ns.
proc free_scan_enable {} {
  set period [get_property [get_clocks clk] period]
  unset_case_analysis [get_ports scan_en_in]
  set_input_delay  {*}$::tile_clock -min $::hop_min [get_ports scan_en_in]
  set_input_delay  {*}$::tile_clock -max 0 [get_ports scan_en_in]
  set_output_delay {*}$::tile_clock -min [expr {8 - $::hop_min}] [get_ports scan_en_out]
  set_output_delay {*}$::tile_clock -max [expr {$period - 28 - 60}] [get_ports scan_en_out]
}
