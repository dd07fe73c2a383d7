# =============================================================================
# pins.tcl : pin slots on routing tracks
# =============================================================================

# Low edges of the supply strap pairs of one layer. The offset of a stripe
# gives the centre of its first strap above the low edge of the core.
proc strap_pairs {strap core_low high} {
  set pair  [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
  set first [expr {$core_low + [dict get $strap offset] - [dict get $strap width] / 2}]
  set keepouts {}
  for {set low $first} {$low < $high} {set low [expr {$low + [dict get $strap pitch]}]} {
    lappend keepouts $low [expr {$low + $pair}]
  }
  return $keepouts
}

# count slots spread evenly over the free tracks of a layer between low and
# high, along y for a horizontal layer and along x for a vertical one. A
# keep-out is a list of low and high bounds, widened by clearance.
proc track_slots {layer count low high keepouts clearance} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer_db [[ord::get_db_tech] findLayer $layer]
  set grid  [$block findTrackGrid $layer_db]
  if {[$layer_db getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }

  set tracks {}
  foreach position $positions {
    set position [expr {double($position) / $dbu}]
    if {$position < $low || $position > $high} {
      continue
    }
    set free 1
    foreach {keep_low keep_high} $keepouts {
      if {$position > $keep_low - $clearance && $position < $keep_high + $clearance} {
        set free 0
      }
    }
    if {$free} {
      lappend tracks $position
    }
  }

  set step [expr {double([llength $tracks]) / $count}]
  if {$step < 2.0} {
    error "$layer: [llength $tracks] free tracks for $count pins, fewer than two tracks a pin"
  }
  set slots {}
  for {set i 0} {$i < $count} {incr i} {
    lappend slots [list [lindex $tracks [expr {int(($i + 0.5) * $step)}]] $layer]
  }
  return $slots
}

set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
