# =============================================================================
# array_check.tcl : tile-to-tile nets and wires over the tiles
# =============================================================================

set database $::env(DATABASE)
if {![file readable $database]} {
  puts "FAIL  input                    missing $database"
  exit 1
}
read_db $database
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc verdict {name pass detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
             && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# Shapes of a net's routed wire, each as {layer via x0 y0 x1 y1}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator   [odb::dbWirePathItr]
  set path       [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [$shape getTechLayer]
      lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$shape isVia] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfm_tile"} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
if {[llength $tiles] != 8} {
  puts "FAIL  input                    [llength $tiles] tiles in $database, not 8"
  exit 1
}
set column {}
foreach tile $tiles {
  dict set column $tile [llength [dict keys $column]]
}

# A tile's signal pins reach into its outline from the edge. Its interior,
# where no top-level signal wire may go, is the outline less the deepest pin.
set master [[lindex $tiles 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]
set depth  0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set inner [expr {min([$box xMax], $width - [$box xMin], [$box yMax], $height - [$box yMin])}]
      set depth [expr {max($depth, $inner)}]
    }
  }
}
set interiors {}
foreach tile $tiles {
  set box [$tile getBBox]
  dict set interiors $tile [list [expr {[$box xMin] + $depth}] [expr {[$box yMin] + $depth}] \
                                 [expr {[$box xMax] - $depth}] [expr {[$box yMax] - $depth}]]
}

# -----------------------------------------------------------------------------
# Tile-to-tile nets
# -----------------------------------------------------------------------------
# Clock nets aside, a net that reaches two tiles must join two neighbours and
# nothing else. The two pins must lie within one track of each other on one
# layer, and the wire must run on that layer alone, inside the channel and
# within the band of the two pins.
set hops        0
set offset_bad  {}
set offset_max  0
set shared      {}
set unrouted    0
set crooked     {}
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_nets $net
  set pins    {}
  set columns {}
  set clock   0
  foreach iterm [$net getITerms] {
    if {[dict exists $column [$iterm getInst]]} {
      lappend pins $iterm
      dict set columns [dict get $column [$iterm getInst]] 1
      if {[[$iterm getMTerm] getName] eq "clk"} {
        set clock 1
      }
    }
  }
  if {[dict size $columns] < 2 || $clock} {
    continue
  }
  set others  [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [llength $pins]}]
  set columns [lsort -integer [dict keys $columns]]
  if {[llength $pins] != 2 || $others > 0 || [lindex $columns 1] - [lindex $columns 0] != 1} {
    lappend shared [$net getName]
    continue
  }
  incr hops

  set places {}
  foreach iterm $pins {
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    lappend places [list $layer [expr {[[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]}]]
  }
  lassign $places west_place east_place
  set layer  [lindex $west_place 0]
  set offset [expr {abs([lindex $west_place 1] - [lindex $east_place 1]) / 2}]
  set offset_max [expr {max($offset_max, $offset)}]
  set track [expr {[$layer getDirection] eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]}]
  if {$layer ne [lindex $east_place 0] || $offset > $track} {
    lappend offset_bad [$net getName]
  }

  set shapes [wire_shapes $net]
  if {[llength $shapes] == 0} {
    incr unrouted
    continue
  }
  set boxes [lmap iterm $pins {$iterm getBBox}]
  set channel_x0 [expr {min([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin])}]
  set channel_x1 [expr {max([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax])}]
  set band_y0 [expr {min([[lindex $boxes 0] yMin], [[lindex $boxes 1] yMin]) - $track}]
  set band_y1 [expr {max([[lindex $boxes 0] yMax], [[lindex $boxes 1] yMax]) + $track}]
  foreach shape $shapes {
    lassign $shape shape_layer via x0 y0 x1 y1
    if {$via || $shape_layer ne [$layer getName] || $x0 < $channel_x0 || $x1 > $channel_x1
        || $y0 < $band_y0 || $y1 > $band_y1} {
      lappend crooked [$net getName]
      break
    }
  }
}

if {$hops == 0} {
  puts "FAIL  input                    no net joins two neighbouring tiles in $database"
  exit 1
}
verdict pin_offsets [expr {[llength $offset_bad] == 0}] \
  "[llength $offset_bad] of $hops hops with pins apart by more than one track or on two layers, largest offset [um $offset_max] um [lrange $offset_bad 0 4]"
verdict channel_nets [expr {[llength $shared] == 0}] \
  "[llength $shared] nets between tiles that are not one pin to one pin of a neighbour [lrange $shared 0 4]"
verdict straight_hops [expr {$unrouted == 0 && [llength $crooked] == 0}] \
  "$unrouted of $hops hops unrouted, [llength $crooked] leave their layer, channel or track [lrange $crooked 0 4]"

# -----------------------------------------------------------------------------
# Top-level wires over the tiles
# -----------------------------------------------------------------------------
set routed   0
set crossing {}
foreach net $signal_nets {
  set shapes [wire_shapes $net]
  if {[llength $shapes] > 0} {
    incr routed
  }
  foreach shape $shapes {
    set box [lrange $shape 2 5]
    dict for {tile interior} $interiors {
      if {[overlaps $box $interior]} {
        lappend crossing "[$net getName]:[$tile getName]:[lindex $shape 0]"
        break
      }
    }
  }
}
set crossing [lsort -unique $crossing]
if {$routed == 0} {
  verdict tile_crossings 0 "no routed signal wire in $database"
} else {
  verdict tile_crossings [expr {[llength $crossing] == 0}] \
    "[llength $crossing] wires of $routed routed signal nets reach inside a tile [lrange $crossing 0 4]"
}

if {$failures > 0} {
  puts "array_check: FAILED ($failures)"
  exit 1
}
puts "array_check: passed"
