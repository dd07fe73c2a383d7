# =============================================================================
# estimated_views.tcl : netlist and estimated parasitics of an unrouted level
# =============================================================================

# Until a level is routed and signed off, the flat checks read these views in
# place of sign-off's. They are written in sign-off's folder layout
# (layout/final.v, parasitics/CORNER.spef) so that either can be named.
set database $::env(DATABASE)
set views    $::env(VIEWS)
set macros   [expr {[info exists ::env(MACRO_LIBERTY)] ? $::env(MACRO_LIBERTY) : ""}]

source $::env(FLOW_DIR)/lib/libraries.tcl
source $::env(FLOW_DIR)/lib/parasitics.tcl

# -----------------------------------------------------------------------------
# Libraries and database
# -----------------------------------------------------------------------------
# MACRO_LIBERTY lists each macro's view once with CORNER in its name
set macro_liberty {}
foreach corner {ss ff} {
  dict set macro_liberty $corner [string map [list CORNER $corner] $macros]
}
read_corner_libraries {ss ff} $macro_liberty
read_db $database
set_parasitic_model

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
file mkdir $views/layout $views/parasitics
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} \
  $views/layout/final.v

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getGuides] ne ""} {
    set routed 1
    break
  }
}
set source [expr {$routed ? "-global_routing" : "-placement"}]
estimate_parasitics $source -spef_file $views/parasitics/estimated.spef
foreach corner {ss ff} {
  file rename -force $views/parasitics/estimated_$corner.spef $views/parasitics/[string toupper $corner].spef
}
puts "estimated parasitics from $source"
