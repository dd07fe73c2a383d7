# =============================================================================
# eco.tcl : timing ECO on a routed database
# =============================================================================

# Location and master of every standard cell, to find what a repair moved
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# A threshold swap keeps a cell's footprint and pins, so the cells of the
# three flavors count as one here and their nets keep their wires
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}

# Pins of every signal net with their cells' footprints and places, to find
# the nets that a repair joined, split, moved or resized
proc net_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] {*}[$inst getLocation]]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

proc changed_nets {before} {
  set nets {}
  dict for {name pins} [net_snapshot] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend nets [[ord::get_db_block] findNet $name]
    }
  }
  return $nets
}

# Cells that the repair left alone keep their places while the new and
# resized ones are legalized around them.
proc legalize_changed {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Repair buffers between an output port's buffer and the inverter behind
# its QN-only flop, on the outputs within a margin of their budget.
# Removing them leaves the inverter to drive the port buffer.
proc slow_output_buffers {margin} {
  set names {}
  foreach port [get_ports * -filter "direction == output"] {
    set slack [get_property $port slack_max]
    if {$slack eq "INF" || $slack >= $margin} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
    set driver [[[$port_buffer findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set inst [$driver getInst]
      lappend names [$inst getName]
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
  }
  return [lsort -unique $names]
}

# Setup and hold repair on the parasitics extracted after routing, then the
# touched nets are routed again. Extraction in this session would drop the
# router's patches from the wires that stay, so the SPEF comes from the
# routing stage. The incremental global route is opened before any cell
# changes, so that it follows them. The nets that a repair changes are
# estimated from placement, since rebuffering them from global routes stops
# with RSZ-0074 on a routed database. For the same reason setup is repaired
# by sizing and threshold swaps alone.
proc timing_eco {spef_file setup_margin hold_margin {edits {}}} {
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  read_parasitics $spef_file
  report_timing_figures ss ff
  set before [cell_snapshot]
  set nets_before [net_snapshot]

  # Connection edits of the level go in ahead of the repair
  if {$edits ne ""} {
    uplevel #0 $edits
    estimate_parasitics -placement
    read_parasitics $spef_file
    report_timing_figures ss ff
  }

  set setup_moves {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_moves
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_moves
  report_timing_figures ss ff

  legalize_changed $before
  set nets [changed_nets $nets_before]
  figure eco_nets [llength $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # The repair's new cells can leave a global-route cell or two over
  # capacity (one on M3 in a trial of the top's ECO with 1,618 changed
  # nets), which the detailed router resolves locally; the overflow is
  # reported.
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $log -> overflow]} {
    error "incremental global route: no congestion total in its report"
  }
  figure eco_groute_overflow $overflow
}

# Detailed routing of the ECO, in a session of its own for each round. The
# router can stop with DRT-1231 on a pin whose access a moved neighbour took,
# on a net that the ECO did not touch. That net's wires are destroyed, the
# database is written to eco_retry.odb and eco_route.retry asks make for a
# new session. A second detailed_route in the session that failed left 70
# to 259 markers that it never cleared (runs/clean_rebuild.rst). Any other
# failure, the same pin again, or a router marker at the end stops the stage.
proc route_eco {round fill_cells} {
  set block  [ord::get_db_block]
  set retry  [file join $::build_dir eco_route.retry]
  set report [file join $::build_dir eco.drc]
  set seen {}
  if {$round > 1} {
    set file [open $retry]
    set seen [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
  }

  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins {}
    # The router names the pin as the database does, escapes included
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      lappend pins $pin
    }
    if {[llength $pins] == 0} {
      error "detailed routing failed: $message"
    }
    foreach pin $pins {
      if {$pin in $seen} {
        error "pin $pin has no access point again"
      }
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pin $pin without access point is not found on a net"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "unrouted [[$iterm getNet] getName]: $pin had no access point"
    }
    write_db [file join $::build_dir eco_retry.odb]
    set file [open $retry w]
    puts $file [join [concat [list "round $round"] $seen $pins] \n]
    close $file
    error "round $round: [llength $pins] pins without access point, routing again in a new session"
  }

  figure eco_route_round $round
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  figure eco_route_drc_markers $markers
  if {$markers > 0} {
    error "the ECO's detailed routing left $markers markers ($report)"
  }

  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}
