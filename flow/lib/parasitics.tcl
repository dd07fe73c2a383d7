# =============================================================================
# parasitics.tcl : wire RC for estimated parasitics
# =============================================================================

# The kit's per-layer values stand; its clock wire default of 51 ohm/um is
# replaced by M5, the layer that the clock trunks and leaf trees use.
proc set_parasitic_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
