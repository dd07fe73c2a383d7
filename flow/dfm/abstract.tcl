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

# -----------------------------------------------------------------------------
# Clock tree paths and area
# -----------------------------------------------------------------------------
# write_timing_model takes its clock tree paths from the clock pins of every
# register, the clock gates' and tiles' included, without the tiles' own
# trees, and its area is that of the standard cells. The view gets the
# earliest and latest flop arrivals instead, measured as the clock check
# measures them (no derates, clock pins driven as the constraints assume),
# and the die area.
set ::timing_views 0
read_constraints $sdc_file
unset_timing_derate

# A tile's flops count from its clock pin, by the tile session's arrivals at
# the transition that the pin has here. The tile's Liberty view would not
# do, because it keeps write_timing_model's values for the clock stage.
proc tile_arrivals {table transition} {
  foreach lower [lrange $table 0 end-1] upper [lrange $table 1 end] {
    set low  [lindex $lower 0]
    set high [lindex $upper 0]
    if {$transition >= $low && $transition <= $high} {
      set weight [expr {($transition - $low) / ($high - $low)}]
      set values {}
      foreach a [lrange $lower 1 end] b [lrange $upper 1 end] {
        lappend values [expr {$a + $weight * ($b - $a)}]
      }
      return $values
    }
  }
  error "tile clock pin transition of $transition ps is outside the tile's table"
}

set tile_table {}
set stream [open $tile_dir/dfm_tile_$corner.clock]
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] eq "transition"} {
    lappend tile_table [lrange $line 1 end]
  }
}
close $stream

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_file $build_dir/abstract/dfm_$corner.clock
set stream [open $clock_file w]
puts $stream "# Written by flow/dfm/abstract.tcl: earliest and latest flop arrival, rise then fall (ps)"
puts $stream [format "area       %.3f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]

foreach clock {clk ring_clk} {
  set fall_edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]
  set rise {}
  set fall {}
  foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $sram_master} {
      continue
    }
    set at_rise [get_property $pin arrival_max_rise]
    set at_fall [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
    if {$master eq $tile_master} {
      lassign [tile_arrivals $tile_table [get_property $pin slew_max_rise]] earliest latest
      lappend rise [expr {$at_rise + $earliest}] [expr {$at_rise + $latest}]
      lassign [tile_arrivals $tile_table [get_property $pin slew_max_fall]] - - earliest latest
      lappend fall [expr {$at_fall + $earliest}] [expr {$at_fall + $latest}]
    } else {
      lappend rise $at_rise
      lappend fall $at_fall
    }
  }
  set rise [lsort -real $rise]
  set fall [lsort -real $fall]
  puts $stream [format "%-15s %9.3f %9.3f %9.3f %9.3f" $clock [lindex $rise 0] [lindex $rise end] [lindex $fall 0] [lindex $fall end]]
  figure clock_tree_${clock}_${corner}_ps [format "%.1f to %.1f" [lindex $rise 0] [lindex $rise end]]
}
close $stream

puts [exec python3 [file join $flow_dir .. tools liberty_clock_tree.py] $clock_file $build_dir/abstract/dfm_$corner.lib]
