# =============================================================================
# hops_blocked_track.tcl : two crooked hops, one with its track taken
# =============================================================================

# hop_check.tcl sources this after reading the placed top, which has no
# wires. The first two M6 hops get a wire that leaves their track by a via
# up and back, and a net of the first operand SRAM gets an M6 wire on the
# second hop's track in the middle of its channel. Redrawing must stop on
# that wire, naming the second hop.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set crooked {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {![$net isDoNotTouch] || [llength $iterms] != 2} {
    continue
  }
  set layer [[lindex [[lindex [[[lindex $iterms 0] getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  if {[$layer getName] ne "M6"} {
    continue
  }
  lassign [centre [lindex $iterms 0]] x0 y
  lassign [centre [lindex $iterms 1]] x1
  set middle [expr {($x0 + $x1) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y
  $encoder addPoint $middle $y
  $encoder addTechVia [$tech findVia VIA67]
  $encoder addPoint $middle $y
  $encoder addTechVia [$tech findVia VIA67]
  $encoder addPoint $x1 $y
  $encoder end
  lappend crooked [list $net $middle $y]
  if {[llength $crooked] == 2} {
    break
  }
}

lassign [lindex $crooked 1] hop middle y
foreach iterm [[$block findInst u_ob_sram0/u_macro] getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    break
  }
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint [expr {$middle - 500}] $y
$encoder addPoint [expr {$middle + 500}] $y
$encoder end
puts "blocked the track of [$hop getName] with [$net getName]"
