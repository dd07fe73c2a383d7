# =============================================================================
# reports.tcl : stage figures and worst paths
# =============================================================================

proc figure {name value} {
  puts [format "figure  %-26s %s" $name $value]
}

# Standard cells other than taps and fill, by flavor, with their area
proc report_cells {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set area  0.0
  set macro_area 0.0
  set flavors {L 0 R 0 SL 0}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
      dict incr flavors $flavor
    }
  }

  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  figure cells          $cells
  figure flops          $flops
  figure cell_area_um2  [format %.1f $area]
  figure core_area_um2  [format %.1f $core_area]
  figure utilization_pct [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]]
  foreach {flavor label} {L lvt R rvt SL slvt} {
    figure ${label}_pct [format %.1f [expr {100.0 * [dict get $flavors $flavor] / max($cells, 1)}]]
  }
}

proc report_timing_figures {setup_corner hold_corner} {
  figure setup_wns_ps [format %.1f [sta::worst_slack -max -corner $setup_corner]]
  figure setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner $setup_corner]]
  figure hold_wns_ps  [format %.1f [sta::worst_slack -min -corner $hold_corner]]
  figure hold_tns_ps  [format %.1f [sta::total_negative_slack -min -corner $hold_corner]]
  if {"tt" in $::corners} {
    figure hold_tt_wns_ps [format %.1f [sta::worst_slack -min -corner tt]]
  }
}

# Figures to the log, worst paths to a report file beside the database
proc report_stage {report_file setup_corner hold_corner} {
  report_cells
  report_timing_figures $setup_corner $hold_corner
  report_checks -path_delay max -scenes $setup_corner -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 1 > $report_file
  report_checks -path_delay min -scenes $hold_corner -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 >> $report_file
}
