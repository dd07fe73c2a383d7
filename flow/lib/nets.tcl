# =============================================================================
# nets.tcl : load spread of a net
# =============================================================================

# Input pins of a net with their cells' locations, sorted along the longer
# side of their bounding box, and the length of that side in DBU
proc spread_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set xs     [lmap load $loads {lindex $load 1}]
  set ys     [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$height > $width ? 2 : 1}]
  return [list [lsort -integer -index $axis $loads] [expr {max($width, $height)}]]
}
