# =============================================================================
# checks.tcl : constraint, macro and supply checks for CI
# =============================================================================

# Every object that a constraint names must exist, so the messages of the
# read are kept and searched.
proc read_constraints {sdc_file} {
  tee -variable messages [list read_sdc $sdc_file]
  set unmatched [regexp -all -line {not found\.|no valid objects} $messages]
  if {$unmatched > 0} {
    error "$sdc_file: $unmatched constraint messages name objects that match nothing"
  }
}

# Scan inputs that are still open before stitching are the only endpoints
# allowed to stay unconstrained.
proc check_constraints {} {
  tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set faults 0
  set open_scan 0
  foreach line [split $messages "\n"] {
    if {[string match "Warning: *" $line]} {
      puts $line
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> object]} {
      continue
    }
    if {[regexp {^(.*)/SI$} $object -> inst_name]} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan
        continue
      }
    }
    puts "  $object"
    incr faults
  }
  if {$faults > 0} {
    error "check_setup: $faults unconstrained endpoints, unclocked registers or loops"
  }
  puts "check_setup: clean, $open_scan scan inputs open before stitching"
}

# Macros must sit inside the core on the manufacturing grid, in one of the
# allowed orientations, with no overlap between them.
proc check_macros {orientations} {
  set block  [ord::get_db_block]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set core   [$block getCoreArea]
  set faults 0
  set macros {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
      puts "macro $name: not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name: outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "macro $name: origin off the manufacturing grid"
      incr faults
    }
    if {[$inst getOrient] ni $orientations} {
      puts "macro $name: orientation [$inst getOrient] not in $orientations"
      incr faults
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }

  if {$faults > 0} {
    error "$faults macro faults"
  }
  puts "macros: [llength $macros] legal"
}

# Every supply pin is on a supply net, and each supply net is one connected
# grid. Cells are checked against the rails only once they are legal.
proc check_supplies {nets legal} {
  set block  [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins unconnected"
  }
  foreach net $nets {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supplies: every pin connected, grid of $nets checked"
}
