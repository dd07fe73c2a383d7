# =============================================================================
# pdn.tcl : dfm taps and power grid
# =============================================================================

source $::env(FLOW_DIR)/dfm/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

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
# M5 and M6 straps stay out of the tile row, where they would meet the
# tile-to-tile wires in the channels. Obstructions hold them out while the
# grid is built, and go again afterwards. The M6 straps along the south
# channel and the north margin join the M7 mesh from end to end.
set west_end   [[odb::dbDoubleProperty_find $block west_region_end] getValue]
set east_start [[odb::dbDoubleProperty_find $block east_region_start] getValue]
set dbu        [$block getDbUnitsPerMicron]
set row_low    {}
set row_high   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend row_low  [[$inst getBBox] yMin]
    lappend row_high [[$inst getBBox] yMax]
  }
}
set holds {}
foreach layer {M5 M6} {
  lappend holds [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($west_end * $dbu)}] [tcl::mathfunc::min {*}$row_low] \
    [expr {round($east_start * $dbu)}] [tcl::mathfunc::max {*}$row_high]]
}

# The M7 mesh covers the die and is the top's supply pins. Vias from M6 to
# M7 get a cut pitch, or pdngen puts their cuts closer than the kit allows.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid top -layer $layer \
    -width   [dict get $strap width] \
    -spacing [dict get $strap spacing] \
    -pitch   [dict get $strap pitch] \
    -offset  [dict get $strap offset]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps over each macro land on its M4 supply pins and reach the
# M6 straps over the columns.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -orient {R0 MY} -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 \
  -width   [dict get $sram_m5_strap width] \
  -spacing [dict get $sram_m5_strap spacing] \
  -pitch   [dict get $sram_m5_strap pitch] \
  -offset  [dict get $sram_m5_strap offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Tiles: the M7 mesh lands on the tile's M6 straps
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE -orient {R0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

foreach hold $holds {
  odb::dbObstruction_destroy $hold
}

# Signal routing of the top stays off M7 above the tiles. The blockage comes
# after the grid, which would otherwise leave out the M7 straps that land on
# the tiles.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block [$tech findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

check_supplies {VDD VSS} 1
write_db $build_dir/pdn.odb
