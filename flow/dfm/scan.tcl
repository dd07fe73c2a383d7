# =============================================================================
# scan.tcl : dfm scan chains through the tile row, stitched by location
# =============================================================================

source $::env(FLOW_DIR)/dfm/setup.tcl
load_stage place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set column_width 2.160
set west_end   [expr {round([[odb::dbDoubleProperty_find $block west_region_end] getValue] * $dbu)}]
set east_start [expr {round([[odb::dbDoubleProperty_find $block east_region_start] getValue] * $dbu)}]
set first_tile [$block findInst u_tile0]
set last_tile  [$block findInst u_tile7]

proc pin_y {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port that a clock pin hangs from, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# -----------------------------------------------------------------------------
# Scan enable of the east end
# -----------------------------------------------------------------------------
# The flop swap tied every scan enable to the scan_en port. East of the tile
# row it comes from tile 7's feed-through instead, as the tail's clock gates
# already do, so that no top wire runs along the row for it.
set east_enable [[$last_tile findITerm scan_en_out] getNet]
if {$east_enable eq "NULL"} {
  error "u_tile7/scan_en_out drives no net"
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[lindex [$inst getLocation] 0] > $east_start} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $east_enable
    incr moved
  }
}
puts "scan enables moved to u_tile7/scan_en_out: $moved"

# -----------------------------------------------------------------------------
# Flops by group
# -----------------------------------------------------------------------------
# Synchronizer flops stay DFFHQN through the swap, and reset synchronizers
# are DFFASRHQN, so taking SDFH cells alone keeps every chain off them.
set groups {feeder {} tail {} west {} east {} ring {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [$inst getName]
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq "ring_clk" && $x < $west_end} {
    set group ring
  } elseif {$clock ne "clk"} {
    error "scan flop $name is clocked from '$clock' in no scan group"
  } elseif {$x < $west_end} {
    set group [expr {[string match u_front/* $name] ? "feeder" : "west"}]
  } elseif {$x > $east_start} {
    set group [expr {[string match u_tail/* $name] ? "tail" : "east"}]
  } else {
    error "scan flop $name lies in the tile row"
  }
  dict lappend groups $group [list $inst $x $y]
}
dict for {group members} $groups {
  puts [format "scan group %-7s %5d flops" $group [llength $members]]
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# A group is cut into bands from south to north, and each band is walked
# west to east in columns, up one column and down the next, starting at the
# end of the first column nearer the chain's entry.
proc bands {members count} {
  set members [lsort -integer -index 2 $members]
  set total [llength $members]
  set cut {}
  for {set band 0} {$band < $count} {incr band} {
    lappend cut [lrange $members [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
  }
  return $cut
}

proc walk {members entry_y} {
  global column_width dbu core
  set column_dbu [expr {int($column_width * $dbu)}]
  set ys [lmap member $members {lindex $member 2}]
  set low  [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set upward [expr {abs($entry_y - $low) < abs($entry_y - $high)}]

  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {($x - [$core xMin]) / $column_dbu}]
    set rising [expr {($column % 2 == 0) == $upward}]
    lappend keyed [list $column [expr {$rising ? $y : -$y}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Bands go to chains in the order of the chains' pins, so that no two chains
# cross on the way to their band. pins is a list of {chain y}.
proc assign_bands {group pins} {
  global groups
  set pins  [lsort -integer -index 1 $pins]
  set order {}
  foreach band [bands [dict get $groups $group] [llength $pins]] pin $pins {
    lassign $pin chain y
    dict set order $chain [walk $band $y]
  }
  return $order
}

set feeder_pins {}
set tail_pins   {}
foreach chain {0 1 2 3} {
  lappend feeder_pins [list $chain [iterm_y [$first_tile findITerm scan_in\[$chain\]]]]
  lappend tail_pins   [list $chain [iterm_y [$last_tile findITerm scan_out\[$chain\]]]]
}
set west_pins {}
set east_pins {}
foreach chain {4 5 6} {
  lappend west_pins [list $chain [pin_y scan_in\[$chain\]]]
  lappend east_pins [list $chain [pin_y scan_out\[$chain\]]]
}
set feeder_order [assign_bands feeder $feeder_pins]
set tail_order   [assign_bands tail $tail_pins]
set west_order   [assign_bands west $west_pins]
set east_order   [assign_bands east $east_pins]
set ring_order   [assign_bands ring [list [list 7 [pin_y scan_in\[7\]]]]]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# SDFH has only QN, so each flop inverts the bit it passes on. stitch hangs
# the flops on input_net in order and returns the net of the last QN.
proc stitch {input_net insts name} {
  global block
  [[lindex $insts 0] findITerm SI] connect $input_net
  for {set i 0} {$i < [llength $insts]} {incr i} {
    set output [[[lindex $insts $i] findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_$i]
      [[lindex $insts $i] findITerm QN] connect $output
    }
    if {$i + 1 < [llength $insts]} {
      [[lindex $insts [expr {$i + 1}]] findITerm SI] connect $output
    }
  }
  return $output
}

# A scan input feeds the chain from its port buffer where one exists
proc scan_input {chain} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The port buffer of scan_out is moved from its tie cell to the chain's end
proc drive_scan_output {chain net} {
  set port_net [[[ord::get_db_block] findBTerm scan_out\[$chain\]] getNet]
  set out_buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "NULL"} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $net

  set tie_loads [llength [lsearch -all [lmap iterm [$tie_net getITerms] {$iterm isInputSignal}] 1]]
  if {$tie_loads == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}

# Chain lengths of the tile, from its own stitching report
set tile_lengths {}
set report [open $::env(TILE_CHAINS)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^chain (\d+) (\d+)$} $line -> chain length]} {
    dict set tile_lengths $chain $length
  }
}
close $report
if {[dict size $tile_lengths] != 4} {
  error "$::env(TILE_CHAINS) lists [dict size $tile_lengths] chains, expected 4"
}

set chains {}
foreach chain {0 1 2 3} {
  set tile_input [$first_tile findITerm scan_in\[$chain\]]
  set input_net  [$tile_input getNet]
  $tile_input disconnect
  set feeder [dict get $feeder_order $chain]
  $tile_input connect [stitch $input_net $feeder scan_feeder_$chain]

  set tile_output [$last_tile findITerm scan_out\[$chain\]]
  set row_net [$tile_output getNet]
  if {$row_net eq "NULL"} {
    set row_net [odb::dbNet_create $block scan_row_$chain]
    $tile_output connect $row_net
  }
  set tail [dict get $tail_order $chain]
  drive_scan_output $chain [stitch $row_net $tail scan_tail_$chain]

  set tiles [lmap index {0 1 2 3 4 5 6 7} {list u_tile$index [dict get $tile_lengths $chain]}]
  dict set chains $chain [list $feeder $tiles $tail]
}

# Chains 4 to 7 leave their west band on the one wire that each takes past
# the tile row, along the south channel or the north margin.
foreach chain {4 5 6} {
  set insts [concat [dict get $west_order $chain] [dict get $east_order $chain]]
  drive_scan_output $chain [stitch [scan_input $chain] $insts scan_core_$chain]
  dict set chains $chain [list $insts {} {}]
}
set ring [dict get $ring_order 7]
drive_scan_output 7 [stitch [scan_input 7] $ring scan_ring]
dict set chains 7 [list $ring {} {}]

# Synchronizer and reset synchronizer flops are on no chain
foreach chain {0 1 2 3 4 5 6 7} {
  lassign [dict get $chains $chain] head - tail
  foreach inst [concat $head $tail] {
    foreach pattern $synchronizer_flops {
      if {[string match $pattern [$inst getName]]} {
        error "chain $chain holds synchronizer flop [$inst getName]"
      }
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "chain $chain holds [$inst getName], which is no scan flop"
    }
  }
}

# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------
# Each chain gives its length in flops, then its members from scan_in to
# scan_out: top flops by name, and each tile as 'tile INSTANCE CHAIN LENGTH'.
set report [open $build_dir/scan.chains w]
puts $report "# scan.chains : dfm scan chains, generated by flow/dfm/scan.tcl"
foreach chain {0 1 2 3 4 5 6 7} {
  lassign [dict get $chains $chain] head tiles tail
  set length [expr {[llength $head] + [llength $tail]}]
  foreach tile $tiles {
    incr length [lindex $tile 1]
  }
  puts $report "chain $chain $length"
  foreach inst $head {
    puts $report "  [$inst getName]"
  }
  foreach tile $tiles {
    puts $report "  tile [lindex $tile 0] $chain [lindex $tile 1]"
  }
  foreach inst $tail {
    puts $report "  [$inst getName]"
  }
  puts [format "chain %d: %5d flops (%d top, %d in tiles)" $chain $length \
    [expr {[llength $head] + [llength $tail]}] [expr {$length - [llength $head] - [llength $tail]}]]
}
close $report

# -----------------------------------------------------------------------------
# Scan enable repair
# -----------------------------------------------------------------------------
# The functional constraints hold scan_en and the tiles' feed-through at 0,
# so placement repair saw no load on them. They are freed here to buffer
# their fanout and the shift paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_tile*/scan_en_out]

estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# Legalization and checks
# -----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS} 1

set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  error "$unstitched scan flops left off the chains"
}

# Nets with pins on both sides of the tile row, other than the clock. Only
# the links of chains 4 to 7 may run past the row.
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "clk"} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set x [lindex [[$iterm getInst] getLocation] 0]
    set west [expr {$west || $x < $west_end}]
    set east [expr {$east || $x > $east_start}]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set west [expr {$west || [$box xMax] < $west_end}]
    set east [expr {$east || [$box xMin] > $east_start}]
  }
  if {$west && $east} {
    lappend crossings [$net getName]
  }
}
figure row_crossing_nets [llength $crossings]
puts "nets past the tile row: $crossings"
if {[llength $crossings] > 4} {
  error "[llength $crossings] nets run past the tile row, expected the links of chains 4 to 7"
}

estimate_parasitics -placement
report_stage $build_dir/scan.paths ss ff
write_db $build_dir/scan.odb
