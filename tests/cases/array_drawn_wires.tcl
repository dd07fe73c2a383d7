# =============================================================================
# array_drawn_wires.tcl : straight hop wires, one jog, one wire over a tile
# =============================================================================

# array_check.tcl sources this after reading the placed top, which has no
# wires. Every net between two tiles gets a straight wire on its pin layer
# from pin to pin, except one that takes a via up and back, and a net of the
# first operand SRAM gets an M5 wire over tile 4. The check must then pass the
# other hops and fail on exactly that jog and that wire.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set jogged 0
foreach net [$block getNets] {
  set pins [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] getName] eq "dfm_tile" ? $iterm : [continue]}
  }]
  if {[llength $pins] != 2 || [llength [$net getITerms]] != 2 || [$net getName] eq "clk"} {
    continue
  }
  lassign [centre [lindex $pins 0]] x0 y
  lassign [centre [lindex $pins 1]] x1
  set layer [[lindex [[lindex [[[lindex $pins 0] getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y
  if {!$jogged && [$layer getName] eq "M4"} {
    set middle [expr {($x0 + $x1) / 2}]
    $encoder addPoint $middle $y
    $encoder addTechVia [$tech findVia VIA45]
    $encoder addPoint $middle $y
    $encoder addTechVia [$tech findVia VIA45]
    set jogged 1
  }
  $encoder addPoint $x1 $y
  $encoder end
}

set tile [[$block findInst u_tile4] getBBox]
foreach iterm [[$block findInst u_ob_sram0/u_macro] getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    break
  }
}
set middle [expr {([$tile xMin] + [$tile xMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $middle [expr {[$tile yMin] - 2000}]
$encoder addPoint $middle [expr {[$tile yMax] + 1000}]
$encoder end
