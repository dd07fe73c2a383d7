# =============================================================================
# load.tcl : flat design of the top and its tiles, one corner
# =============================================================================

# Sourced by the flat checks. The top's netlist is linked with each tile's
# netlist, and every level gets its own parasitics, so the tiles are timed
# through their cells and wires. Where no tile netlist is given, the tile's
# Liberty view stands in, and only the clock check can use it.
set corner [string toupper $::env(CORNER)]
set mode   $::env(MODE)

source $::env(FLOW_DIR)/lib/libraries.tcl

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL  input                     missing $path"
    exit 1
  }
}

# Warnings of the readers are counted, and a run with any that name an
# object not found fails, since the views would then not match.
proc read_checked {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    puts "FAIL  input                     $command: $result"
    exit 1
  }
  set lost [regexp -all -line {not found|no valid objects|unknown} $messages]
  if {$lost > 0} {
    puts $messages
    puts "FAIL  input                     $lost objects not found by: $command"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
set top_netlist $::env(FLAT_TOP)/layout/final.v
set top_spef    $::env(FLAT_TOP)/parasitics/$corner.spef
need_file $top_netlist
need_file $top_spef

if {[info exists ::env(FLAT_TILE)] && $::env(FLAT_TILE) ne ""} {
  set tile_source netlist
  set tile_netlist $::env(FLAT_TILE)/layout/final.v
  set tile_spef    $::env(FLAT_TILE)/parasitics/$corner.spef
  need_file $tile_netlist
  need_file $tile_spef
} else {
  set tile_source liberty
  set tile_liberty [string map [list CORNER [string tolower $corner]] $::env(FLAT_TILE_LIBERTY)]
  need_file $tile_liberty
}

# -----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# -----------------------------------------------------------------------------
suppress_msg 1111 1212
foreach file [liberty_files [string tolower $corner]] {
  read_liberty $file
}
read_liberty [sram_liberty_file]
if {$tile_source eq "liberty"} {
  read_liberty $tile_liberty
} else {
  read_verilog $tile_netlist
}
read_verilog $top_netlist
link_design dfm

set tiles {}
foreach cell [get_cells -quiet -filter "ref_name == dfm_tile" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
  puts "FAIL  input                     [llength $tiles] tile instances in $top_netlist, not 8"
  exit 1
}

read_checked [list read_spef $top_spef]
if {$tile_source eq "netlist"} {
  foreach tile $tiles {
    read_checked [list read_spef -path $tile $tile_spef]
  }
}

# Every driver of a loaded net must carry parasitics. Drivers of unloaded
# nets (unread SRAM outputs, say) need none, and a driver that cannot be
# found again by its name counts as missing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAIL  input                     parasitic annotation report not read"
  exit 1
}
# An output that is connected to nothing has no net, and the lookup of its
# net warns without need
suppress_msg 101
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
unsuppress_msg 101
puts [format "INFO  parasitics                %d drivers unannotated, %d of them loaded" $unannotated [llength $missing]]
if {[llength $missing] > 0} {
  puts "FAIL  input                     parasitics do not match the netlists: [lrange $missing 0 4]"
  exit 1
}

read_sdc $::env(FLOW_DIR)/sdc/dfm_$mode.sdc
set_propagated_clock [all_clocks]
puts "INFO  views                     corner $corner, mode $mode, tiles from their $tile_source"
