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

# -----------------------------------------------------------------------------
# Flop arrivals and area for the hand-off
# -----------------------------------------------------------------------------
# write_timing_model takes its clock tree paths from the clock pins of every
# register, the clock gates' included, and its area is that of the standard
# cells. The views above keep these, because the top's clock stage sets its
# tile target from them, and the hand-off corrects its own copies from the
# file written here: the earliest and latest flop arrivals with the pin
# driven as the constraints assume, and the die area. Its transition rows,
# with the pin undriven, let the top's view session time the tile's flops
# behind the transition that the top's tree gives the pin.
proc flop_arrivals {} {
  set fall_edge [sta::time_sta_ui [lindex [[get_clocks clk] waveform] 1]]
  set rise {}
  set fall {}
  foreach pin [get_pins [all_registers -clock clk -edge_triggered -clock_pins]] {
    lappend rise [get_property $pin arrival_max_rise]
    lappend fall [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
  }
  set rise [lsort -real $rise]
  set fall [lsort -real $fall]
  return [format "%9.3f %9.3f %9.3f %9.3f" [lindex $rise 0] [lindex $rise end] [lindex $fall 0] [lindex $fall end]]
}

# Undriven pin at a range of transitions
unset_timing_derate
set transitions {}
foreach transition {0 10 20 30 40 50 60 70 80} {
  set_input_transition $transition [get_ports clk]
  lappend transitions [format "transition %4.1f %s" $transition [flop_arrivals]]
}
set_input_transition 0 [get_ports clk]

# Pin driven as the constraints assume
set ::timing_views 0
read_constraints $sdc_file
unset_timing_derate
set driven [flop_arrivals]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set stream [open $build_dir/abstract/dfm_tile_$corner.clock w]
puts $stream "# Written by flow/dfm_tile/abstract.tcl: earliest and latest flop arrival, rise then fall (ps)"
puts $stream [format "area       %.3f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
puts $stream "clk             $driven"
puts $stream [join $transitions "\n"]
close $stream
figure clock_tree_${corner}_ps [format "%.1f to %.1f" {*}[lrange $driven 0 1]]
