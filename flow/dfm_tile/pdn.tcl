# =============================================================================
# pdn.tcl : dfm_tile taps and power grid
# =============================================================================

source $::env(FLOW_DIR)/dfm_tile/setup.tcl
load_stage floorplan

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# The M6 straps are the tile's supply pins; the top lands its M7 mesh on them.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
  add_pdn_stripe -grid tile -layer $layer \
    -width   [dict get $strap width] \
    -spacing [dict get $strap spacing] \
    -pitch   [dict get $strap pitch] \
    -offset  [dict get $strap offset]
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_supplies {VDD VSS} 1
write_db $build_dir/pdn.odb
