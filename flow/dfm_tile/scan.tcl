# =============================================================================
# scan.tcl : dfm_tile scan chains stitched by location
# =============================================================================

source $::env(FLOW_DIR)/dfm_tile/setup.tcl
load_stage place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set chain_count  4
set column_width 2.160
set port_buffer  BUFx2_ASAP7_75t_L

proc pin_y {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer placed at x y that drives the loads of net; legalized later
proc add_buffer {net name x y} {
  global block db port_buffer
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# -----------------------------------------------------------------------------
# Flops by band
# -----------------------------------------------------------------------------
# Synchronizer flops stay DFFHQN through the swap, so taking SDFH cells alone
# keeps every chain off them.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]
puts "scan flops: $flop_count"

# Chains take the bands from south to north in the order of their pins, so
# that no two chains cross on the way to their band.
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend chains [list [pin_y scan_in\[$k\]] $k]
}
set chains [lsort -integer -index 0 $chains]

# -----------------------------------------------------------------------------
# Order inside a band
# -----------------------------------------------------------------------------
# Each band is walked west to east in columns, up one column and down the
# next. The last column ends at the end nearer the scan output, because
# scan_out has the tight output budget and scan_in the loose input one.
set column_dbu [expr {int($column_width * $dbu)}]
set order {}
for {set band 0} {$band < $chain_count} {incr band} {
  set first [expr {$band * $flop_count / $chain_count}]
  set last  [expr {($band + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $flops $first $last]
  lassign [lindex $chains $band] input_y chain

  set low  [lindex $members 0 2]
  set high [lindex $members end 2]
  set output_y [pin_y scan_out\[$chain\]]
  set last_rising [expr {abs($output_y - $high) < abs($output_y - $low)}]
  set last_column 0
  foreach member $members {
    set last_column [expr {max($last_column, ([lindex $member 1] - [$core xMin]) / $column_dbu)}]
  }
  set upward [expr {($last_column % 2 == 0) == $last_rising}]

  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {($x - [$core xMin]) / $column_dbu}]
    set rising [expr {($column % 2 == 0) == $upward}]
    lappend keyed [list $column [expr {$rising ? $y : -$y}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set insts {}
  foreach entry $keyed {
    lappend insts [lindex $entry 2]
  }
  dict set order $chain $insts
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# SDFH has only QN, so each flop inverts the bit it passes on, and a chain of
# odd length delivers its input inverted.
set report [open $build_dir/scan.chains w]
for {set k 0} {$k < $chain_count} {incr k} {
  set insts [dict get $order $k]

  set input_net [[$block findBTerm scan_in\[$k\]] getNet]
  [[lindex $insts 0] findITerm SI] connect $input_net

  for {set i 1} {$i < [llength $insts]} {incr i} {
    set previous [lindex $insts [expr {$i - 1}]]
    set output [[$previous findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block scan_link_${k}_$i]
      [$previous findITerm QN] connect $output
    }
    [[lindex $insts $i] findITerm SI] connect $output
  }

  # The port buffer of scan_out is moved from its tie cell to the last flop
  set last_output [[[lindex $insts end] findITerm QN] getNet]
  if {$last_output eq "NULL"} {
    set last_output [odb::dbNet_create $block scan_link_${k}_end]
    [[lindex $insts end] findITerm QN] connect $last_output
  }
  set port_net [[$block findBTerm scan_out\[$k\]] getNet]
  set drivers [lsearch -all -inline -exact [lmap iterm [$port_net getITerms] {$iterm getIoType}] OUTPUT]
  if {[llength $drivers] != 1} {
    error "scan_out\[$k\] has [llength $drivers] drivers, expected its port buffer"
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set out_buffer [$iterm getInst]
    }
  }
  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $last_output

  set tie_loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr tie_loads
    }
  }
  if {$tie_loads == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }

  add_buffer $input_net scan_in_buffer_$k \
    [expr {[$core xMin] + 0.5 * $dbu}] [pin_y scan_in\[$k\]]

  puts [format "chain %d: %d flops, from scan_in\[%d\] to scan_out\[%d\]" $k [llength $insts] $k $k]
  puts $report "chain $k [llength $insts]"
  foreach inst $insts {
    puts $report "  [$inst getName]"
  }
}
close $report

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
# The functional constraints hold scan_en_in at 0, so placement repair saw no
# load on it. It is freed here to buffer its fanout of every flop. The
# feed-through to scan_en_out stays on the port net, off that tree, since the
# shift constraints give it 60 ps across the tile.
set enable_net [[$block findBTerm scan_en_in] getNet]
add_buffer $enable_net scan_en_buffer \
  [expr {[$core xMin] + 0.5 * $dbu}] [pin_y scan_en_in]
foreach iterm [[[$block findBTerm scan_en_out] getNet] getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set through [[$iterm getInst] findITerm A]
    $through disconnect
    $through connect $enable_net
  }
}
unset_case_analysis [get_ports scan_en_in]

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

estimate_parasitics -placement
report_stage $build_dir/scan.paths ss ff
write_db $build_dir/scan.odb
