# =============================================================================
# hops.tcl : tile-to-tile hops drawn straight
# =============================================================================

# The floorplan marks each net between two neighbouring tiles do-not-touch,
# and the pins of such a hop face each other on one track of one layer. The
# router takes a few hops off that track (14 of 6,524 in runs/rebuild.rst),
# although the track is free once routing ends. Each such hop is drawn again
# as one straight wire between its pin centres on the pins' layer. The
# stage stops if another net has a shape on that layer within one spacing
# of the track between the pins.
proc hop_layer_band {iterm} {
  set box   [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set bbox  [$iterm getBBox]
  return [list [$box getTechLayer] [$bbox yMin] [$bbox yMax] [$bbox xMin] [$bbox xMax]]
}

proc wire_boxes {net} {
  set wire [$net getWire]
  set boxes {}
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator   [odb::dbWirePathItr]
  set path       [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        # A via counts on both of its metal layers, with its whole outline
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc straighten_hops {} {
  global tile_master
  set block [ord::get_db_block]
  set redraw {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
      continue
    }
    set on_tiles 1
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] getName] ne $tile_master} {
        set on_tiles 0
      }
    }
    if {!$on_tiles} {
      continue
    }
    lassign [hop_layer_band [lindex $iterms 0]] layer y0 y1 ax0 ax1
    lassign [hop_layer_band [lindex $iterms 1]] layer_b by0 by1 bx0 bx1
    if {$layer ne $layer_b || $y0 != $by0 || $y1 != $by1} {
      error "hop [$net getName]: its pins are not on one track of one layer"
    }
    set straight 1
    foreach box [wire_boxes $net] {
      lassign $box name x_low y_low x_high y_high
      if {$name ne [$layer getName] || $y_low < $y0 || $y_high > $y1} {
        set straight 0
      }
    }
    if {!$straight} {
      set west [expr {min(($ax0 + $ax1) / 2, ($bx0 + $bx1) / 2)}]
      set east [expr {max(($ax0 + $ax1) / 2, ($bx0 + $bx1) / 2)}]
      lappend redraw [list $net $layer $west $east [expr {($y0 + $y1) / 2}] $y0 $y1]
    }
  }

  # The track between the pins must hold no shape of another net
  foreach net [$block getNets] {
    set boxes [wire_boxes $net]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach hop $redraw {
      lassign $hop hop_net layer west east y y0 y1
      if {$net eq $hop_net} {
        continue
      }
      set spacing [$layer getSpacing]
      foreach box $boxes {
        lassign $box name x_low y_low x_high y_high
        if {$name eq [$layer getName] && $x_low < $east && $x_high > $west
            && $y_low < $y1 + $spacing && $y_high > $y0 - $spacing} {
          error "hop [$hop_net getName]: [$net getName] lies on its track at $x_low $y_low $x_high $y_high"
        }
      }
    }
  }

  foreach hop $redraw {
    lassign $hop net layer west east y
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $west $y
    $encoder addPoint $east $y
    $encoder end
    puts "hop [$net getName] drawn straight on [$layer getName] from $west to $east at $y"
  }
  figure hops_redrawn [llength $redraw]
}
