# =============================================================================
# route.tcl : dfm global and detailed routing, antennas, fill
# =============================================================================

source $::env(FLOW_DIR)/dfm/setup.tcl
set step $::env(STEP)
set ::clock_tree_built 1

set setup_margin 5
set hold_margin  4
# The ECO repairs hold at SS, TT and FF to a margin over the difference
# between its own figure and sign-off's on the same layout, which was 0.4 ps
# at FF after the ECO of 9ca9550 and 0.6 ps in the make signoff run at
# 6f99ce4 (runs/clean_rebuild.rst)
set eco_hold_margin 3

# Repair leaves cells of all three flavors, and each gap takes fill of the
# flavor beside it
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Signal shapes over a tile. A tile's pins reach 0.24 um in from its edge,
# so shapes within that margin of the outline are its pin access. After
# global routing each guide box is checked, with one routing cell more of
# margin since guides cover whole cells; after detailed routing each wire
# segment, read back from the DEF.
proc tile_boxes {margin} {
  global tile_master
  set block  [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                                          [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
  }
  return $boxes
}

proc over_tile {tiles x_low y_low x_high y_high} {
  foreach tile $tiles {
    lassign $tile name tile_x_low tile_y_low tile_x_high tile_y_high
    if {$x_low < $tile_x_high && $x_high > $tile_x_low && $y_low < $tile_y_high && $y_high > $tile_y_low} {
      return $name
    }
  }
  return ""
}

# Wire segments of each signal net, from the NETS section of a DEF, as
# boxes between consecutive points of each routed path
proc def_wires {def_file} {
  set wires {}
  set file [open $def_file]
  set in_nets 0
  set net ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^- (\S+)} $line -> name]} {
      set net $name
      continue
    }
    if {![regexp {(ROUTED|NEW) \S+ (.*)$} $line -> - path]} {
      continue
    }
    set last ""
    foreach {- x y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $path] {
      if {$last ne ""} {
        lassign $last last_x last_y
        if {$x eq "*"} {
          set x $last_x
        }
        if {$y eq "*"} {
          set y $last_y
        }
        dict lappend wires $net [list [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
                                      [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
      }
      set last [list $x $y]
    }
  }
  close $file
  return $wires
}

proc check_over_tiles {source {def_file ""}} {
  set block  [ord::get_db_block]
  set wires  {}
  if {$source eq "wires"} {
    set wires [def_wires $def_file]
  }
  set margin [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  if {$source eq "guides"} {
    set columns [[$block getGCellGrid] getGridX]
    incr margin [expr {[lindex $columns 1] - [lindex $columns 0]}]
  }
  set tiles [tile_boxes $margin]
  set faults 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    if {$source eq "guides"} {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    } elseif {[dict exists $wires [$net getName]]} {
      set shapes [dict get $wires [$net getName]]
    }
    foreach shape $shapes {
      set tile [over_tile $tiles {*}$shape]
      if {$tile ne ""} {
        if {$faults < 10} {
          puts "net [$net getName]: $source shape $shape over $tile"
        }
        incr faults
        break
      }
    }
  }
  figure nets_over_tiles_$source $faults
  if {$faults > 0} {
    error "$faults nets have $source over a tile"
  }
}

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
# Signal layers are M2 to M7 (setup.tcl); M1 holds only the cells' pins and
# rails. Tiles are macros whose obstructions cover M1 to M6, and M7 is
# blocked over them, so no top net can be routed across a tile.
if {$step eq "global"} {
  load_stage cts placement $repair_corners
  free_scan_enable

  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.20
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build_dir/groute.congestion.rpt

  estimate_parasitics -global_routing
  report_timing_figures ss ff

  # Repair on global-route parasitics, rerouting only what it changed
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -verbose -congestion_report_file $build_dir/groute.congestion.rpt

  # ASAP7's technology LEF has no antenna rules, so this finds nothing to
  # repair; it stays to repair and fail the stage if rules ever appear.
  set antenna_nets [check_antennas]
  if {$antenna_nets > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    set antenna_nets [check_antennas]
  }
  figure antenna_nets $antenna_nets
  if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules"
  }

  global_connect
  check_supplies {VDD VSS} 1
  check_over_tiles guides
  estimate_parasitics -global_routing
  report_stage $build_dir/groute.paths ss ff
  write_db $build_dir/groute.odb
}

# -----------------------------------------------------------------------------
# Detailed routing and fill
# -----------------------------------------------------------------------------
# The router cuts its workers along the gcell grid, and a worker whose edge
# lies on a hop's track reroutes the hop off that track. For the router the
# rows start an odd half gcell below the die, so that no row edge meets an
# M4 or M6 track, all of which are on even coordinates. Each guide then
# reaches about half a gcell further on either side.
proc shift_router_grid {} {
  set block   [ord::get_db_block]
  set grid    [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows    [$grid getGridY]
  set step_x  [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set step_y  [expr {[lindex $rows 1] - [lindex $rows 0]}]
  set die     [$block getDieArea]
  set origin  [expr {[$die yMin] - ($step_y / 2 | 1)}]
  $grid resetGrid
  $grid addGridPatternX [lindex $columns 0] [llength $columns] $step_x
  $grid addGridPatternY $origin [expr {([$die yMax] - $origin) / $step_y}] $step_y
}

# Fill goes in ahead of the router, which it does not hinder, so that a
# failure to fill stops the stage before the long routing run.
if {$step eq "detail"} {
  load_stage groute placement
  filler_placement $fill_cells
  check_placement -verbose

  shift_router_grid
  detailed_route \
    -output_drc      $build_dir/route.drc \
    -droute_end_iter 64 \
    -verbose 1

  set report  [open $build_dir/route.drc]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  figure route_drc_markers $markers
  if {$markers > 0} {
    error "detailed routing left $markers markers ($build_dir/route.drc)"
  }

  # The clock and scan stages name some nets after the buffer that drives
  # them; the ECO's SPEF must tell the two apart
  separate_net_names

  write_def $build_dir/route.def
  check_over_tiles wires $build_dir/route.def

  global_connect
  check_supplies {VDD VSS} 1

  write_db $build_dir/route.odb

  # Extraction drops the router's patches from the database in memory, so
  # it follows the write, and the ECO reads its parasitics from the SPEF.
  extract_routed_parasitics $build_dir/route.spef
  report_timing_figures ss ff
}

# -----------------------------------------------------------------------------
# Timing ECO
# -----------------------------------------------------------------------------
# The clock stage drives the SRAM clock pins from buffers ahead of every
# clock gate. This edit stays as a guard: an SRAM clock pin found behind a
# clock gate moves to the net that feeds that gate, which arrives a little
# earlier and runs whenever the clock does. The figure counts the pins moved.
proc ungate_sram_clocks {} {
  global sram_master
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach pin {rclk wclk} {
      set iterm  [$inst findITerm $pin]
      set driver [[$iterm getNet] getFirstOutput]
      while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      $iterm disconnect
      $iterm connect [[[$driver getInst] findITerm CLK] getNet]
      incr moved
    }
  }
  figure sram_clock_pins_ungated $moved
}

# An input port under case analysis in the functional constraints gets no
# port buffer from buffer_ports. The scan enable's port then reaches the
# tree that repair builds below it, and reached flop enables directly in one
# build. Such a port gets a buffer beside its pin that takes all its loads,
# unless each load is a buffer already. The figure counts the ports buffered.
set eco_port_buffer BUFx4f_ASAP7_75t_R
proc buffer_input_ports {names} {
  global eco_port_buffer
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $eco_port_buffer]
  set buffered 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "input port $name not found or unconnected"
    }
    set net   [$bterm getNet]
    set loads [$net getITerms]
    set logic 0
    foreach iterm $loads {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr logic
      }
    }
    if {$logic == 0} {
      continue
    }
    set inst [odb::dbInst_create $block $master port_buffer_$name]
    set out  [odb::dbNet_create $block port_buffer_${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    puts "buffered port $name: [llength $loads] loads, $logic of them logic, behind [$inst getName]"
    incr buffered
  }
  figure ports_buffered $buffered
}

# The last setup and hold misses are repaired on the extracted database, and
# the rerouted nets are checked again for wires over a tile.
if {$step eq "eco"} {
  source $flow_dir/lib/eco.tcl
  load_stage route $build_dir/route.spef $repair_corners
  free_scan_enable
  timing_eco $build_dir/route.spef $setup_margin $eco_hold_margin {ungate_sram_clocks; buffer_input_ports scan_en}
  write_db $build_dir/eco_groute.odb
}

if {$step eq "eco_route"} {
  source $flow_dir/lib/eco.tcl
  set round $::env(ROUND)
  load_stage [expr {$round == 1 ? "eco_groute" : "eco_retry"}] placement
  shift_router_grid
  route_eco $round $fill_cells

  write_def $build_dir/eco.def
  check_over_tiles wires $build_dir/eco.def
  check_supplies {VDD VSS} 1
  write_db $build_dir/eco.odb
}
