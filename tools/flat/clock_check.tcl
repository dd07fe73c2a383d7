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

# Internal insertion of a tile from its Liberty view: the rise values of its
# clock pin's max_ and min_clock_tree_path arcs
proc tree_path {liberty kind} {
  set stream [open "|gzip -dcf $liberty"]
  set text [read $stream]
  close $stream
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    puts "FAIL  input                     no ${kind}_clock_tree_path in $liberty"
    exit 1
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
  set internal_max [tree_path $tile_liberty max]
  set internal_min [tree_path $tile_liberty min]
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
