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

# The technology LEF gives the vias no resistance, so each cut layer gets the
# kit's own value from setRC.tcl, in ohm. The timer sees the extracted
# parasitics only once they are read back from the SPEF.
proc extract_routed_parasitics {spef_file} {
  global platform_dir
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_parasitics $spef_file
}

# A SPEF node that the timer cannot match leaves its net without wires and
# its delays wrong, with only a warning. A net that shares its name with an
# instance did so: "net:node" reads as a pin of that instance. Every read
# of the flow's SPEF therefore stops on such a warning.
proc read_parasitics {spef_file} {
  utl::teeStringBegin
  set failed [catch {read_spef $spef_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "read_spef $spef_file: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found\.?$} $log]
  if {$unmatched > 0} {
    error "$spef_file: $unmatched nodes, pins or instances not found in the design"
  }
}
