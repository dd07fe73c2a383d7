# =============================================================================
# clock_check.tcl : core clock insertion and skew across the hierarchy
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set insertion_limit 595.0
set skew_limit      100.0
set neighbour_limit 20.0

# Arrivals are nominal: the OCV derates of the constraints belong to the
# timing checks, not to the tree's insertion and skew.
unset_timing_derate
set_case_analysis 0 [get_ports scan_en]

set failures 0
proc verdict {name pass detail} {
  global failures
  puts [format "%-5s %-25s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr failures
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    puts "FAIL  arrival                   no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}

# Rise value of a clock pin's max_ or min_clock_tree_path arc in a Liberty
# view, or nothing when the view or the arc is missing
proc tree_path {liberty pin kind} {
  if {![file readable $liberty] || [catch {open "|gzip -dcf $liberty"} stream]} {
    return ""
  }
  set text [read $stream]
  if {[catch {close $stream}]} {
    return ""
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}
  if {![regexp [string map [list KIND $kind] $pattern] $group -> value]} {
    return ""
  }
  return $value
}

# -----------------------------------------------------------------------------
# Sinks of the core clock
# -----------------------------------------------------------------------------
# Every register clocked by clk, in the top and in each tile. The SRAMs hang
# on an early branch by design and the tiles' own pins are not flops, so both
# are left out.
set sinks {}
foreach tile $tiles {
  dict set sinks $tile {}
}
dict set sinks top {}
foreach pin [get_pins -quiet [all_registers -clock clk -edge_triggered -clock_pins]] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "fakeregfile_128x64" || $cell eq "dfm_tile"} {
    continue
  }
  set owner top
  regexp {^(u_tile\d+)/} $name -> owner
  dict lappend sinks $owner [arrival $pin]
}

# From a Liberty view a tile gives two arrivals, its earliest and latest flop
if {$tile_source eq "liberty"} {
  set internal_max [tree_path $tile_liberty clk max]
  set internal_min [tree_path $tile_liberty clk min]
  if {$internal_max eq "" || $internal_min eq ""} {
    puts "FAIL  input                     no min_ or max_clock_tree_path on clk in $tile_liberty"
    exit 1
  }
  foreach tile $tiles {
    set at_pin [arrival [get_pins $tile/clk]]
    dict set sinks $tile [list [expr {$at_pin + $internal_min}] [expr {$at_pin + $internal_max}]]
  }
}

# -----------------------------------------------------------------------------
# Transition at each clock pin's first cells
# -----------------------------------------------------------------------------
# With the pins driven as the constraints assume, these are the transitions
# that the macro's trees start from, given for the integrator.
foreach port {clk ring_clk} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]
  if {[llength $loads] == 0} {
    puts "FAIL  input                     no load on the net of port $port"
    exit 1
  }
  foreach pin $loads {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      puts "FAIL  input                     no transition at [get_full_name $pin]"
      exit 1
    }
    puts [format "INFO  transition_%-14s %.1f ps rise, %.1f ps fall at %s (%s)" $port $rise $fall \
      [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
  }
}

set all {}
dict for {owner arrivals} $sinks {
  if {[llength $arrivals] == 0} {
    puts "FAIL  sinks                     no clk register found in $owner"
    exit 1
  }
  set all [concat $all $arrivals]
  set sorted [lsort -real $arrivals]
  puts [format "INFO  %-25s %5d arrivals, %6.1f to %6.1f ps" $owner [llength $arrivals] [lindex $sorted 0] [lindex $sorted end]]
}
set all [lsort -real $all]
set earliest [lindex $all 0]
set latest   [lindex $all end]

verdict insertion_$corner [expr {$latest <= $insertion_limit}] \
  [format "%.1f ps, limit %.0f ps, over %d flops" $latest $insertion_limit [llength $all]]
verdict skew_$corner [expr {$latest - $earliest <= $skew_limit}] \
  [format "%.1f ps (%.1f to %.1f ps), limit %.0f ps" [expr {$latest - $earliest}] $earliest $latest $skew_limit]

# -----------------------------------------------------------------------------
# Clock tree paths of the top's view
# -----------------------------------------------------------------------------
# The hand-off's Liberty view of this corner must give each clock pin the
# earliest and latest flop arrival measured here. Its writer times each tile
# as a Liberty pin load, which puts the tile flops 0.3 to 0.9 ps later than
# this check does (FF to SS, release 1.0 build), hence the 2 ps tolerance.
set view_liberty build/handoff/dfm/dfm_CORNER.lib
if {[info exists ::env(VIEW_LIBERTY)]} {
  set view_liberty $::env(VIEW_LIBERTY)
}
set view_liberty [string map [list CORNER [string tolower $corner]] $view_liberty]
set view_tolerance 2.0

set ring_arrivals {}
foreach pin [get_pins -quiet [all_registers -clock ring_clk -edge_triggered -clock_pins]] {
  lappend ring_arrivals [arrival $pin]
}
set ring_arrivals [lsort -real $ring_arrivals]

foreach {port low high} [list clk $earliest $latest ring_clk [lindex $ring_arrivals 0] [lindex $ring_arrivals end]] {
  set view_min [tree_path $view_liberty $port min]
  set view_max [tree_path $view_liberty $port max]
  if {$low eq ""} {
    verdict tree_path_${port}_$corner 0 "no $port register found"
  } elseif {![file readable $view_liberty]} {
    verdict tree_path_${port}_$corner 0 "missing $view_liberty"
  } elseif {![string is double -strict $view_min] || ![string is double -strict $view_max]} {
    verdict tree_path_${port}_$corner 0 "no min_ or max_clock_tree_path on $port in $view_liberty"
  } else {
    set pass [expr {abs($view_min - $low) <= $view_tolerance && abs($view_max - $high) <= $view_tolerance}]
    verdict tree_path_${port}_$corner $pass [format "view %.2f to %.2f ps, flops %.2f to %.2f ps, tolerance %.0f ps, %s" \
      $view_min $view_max $low $high $view_tolerance $view_liberty]
  }
}

# -----------------------------------------------------------------------------
# Neighbouring tiles
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival at a tile's port registers, so the
# skew of a hop is the difference of the two tiles' means. Port registers
# launch onto an output pin or capture from an input pin of the tile.
proc port_register_mean {tile} {
  global tile_source
  if {$tile_source eq "liberty"} {
    return [arrival [get_pins $tile/clk]]
  }
  set boundary {}
  set outputs [get_pins -quiet $tile/* -filter "direction == output"]
  foreach pin [get_pins -quiet [get_fanin -to $outputs -startpoints_only -flat]] {
    lappend boundary $pin
  }
  set inputs [get_pins -quiet $tile/* -filter "direction == input && name != clk"]
  foreach pin [get_pins -quiet [get_fanout -from $inputs -endpoints_only -flat]] {
    lappend boundary $pin
  }
  set clock_pins {}
  foreach pin $boundary {
    if {![string match $tile/* [get_full_name $pin]]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
      dict set clock_pins [get_full_name $clock_pin] 1
    }
  }
  set total 0.0
  set count 0
  foreach name [dict keys $clock_pins] {
    set total [expr {$total + [arrival [get_pins $name]]}]
    incr count
  }
  if {$count == 0} {
    puts "FAIL  port_registers            none found in $tile"
    exit 1
  }
  puts [format "INFO  %-25s mean %.1f ps over %d port registers" $tile [expr {$total / $count}] $count]
  return [expr {$total / $count}]
}

set worst 0.0
set worst_hop ""
set previous ""
foreach tile $tiles {
  set mean [port_register_mean $tile]
  if {$previous ne ""} {
    set hop_skew [expr {abs($mean - $previous_mean)}]
    if {$hop_skew >= $worst} {
      set worst $hop_skew
      set worst_hop "$previous to $tile"
    }
  }
  set previous $tile
  set previous_mean $mean
}
if {$corner eq "FF"} {
  verdict neighbour_skew_FF [expr {$worst <= $neighbour_limit}] \
    [format "%.1f ps (%s), limit %.0f ps" $worst $worst_hop $neighbour_limit]
} else {
  puts [format "INFO  neighbour_skew_%-10s %.1f ps (%s), judged at FF" $corner $worst $worst_hop]
}

if {$failures > 0} {
  puts "clock_check: $corner FAILED ($failures)"
  exit 1
}
puts "clock_check: $corner passed"
