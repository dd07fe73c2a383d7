# =============================================================================
# clock.tcl : dfm clock trunk, balanced tree, leaf trees and repair
# =============================================================================

source $::env(FLOW_DIR)/dfm/setup.tcl
load_stage scan "" $repair_corners

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set setup_margin 10
set hold_margin  6

set tree_buffer  BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set link_buffer  BUFx4_ASAP7_75t_L
set tap_cell     TAPCELL_ASAP7_75t_L
set clock_gate   ICGx4_ASAP7_75t_L
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set trunk_stages 4
set sram_early_window {5 50}
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set sram_feed_buffer  BUFx12f_ASAP7_75t_L
set sram_buffer_delay 80.0
set sram_clock_tries  6
set leaf_span_max     30.0

free_scan_enable

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Tile insertion from its views
# -----------------------------------------------------------------------------
# write_timing_model gives the tile's clock pin a minimum and a maximum clock
# tree path. Views written before the tile's clock tree have an ideal clock,
# a minimum of 0 and no usable maximum, and then count as no insertion.
proc tile_insertion {corner} {
  global tile_dir
  set file [open $tile_dir/dfm_tile_$corner.lib]
  set text [read $file]
  close $file
  set paths {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "dfm_tile_$corner.lib: no ${side}_clock_tree_path on the clock pin"
    }
    dict set paths $side $value
  }
  if {[dict get $paths min] == 0.0} {
    return {min 0.0 max 0.0 mean 0.0}
  }
  dict set paths mean [expr {([dict get $paths min] + [dict get $paths max]) / 2}]
  return $paths
}

set insertion {}
foreach corner $corners {
  dict set insertion $corner [tile_insertion $corner]
  puts [format "tile insertion %s: min %.1f ps, max %.1f ps" $corner \
    [dict get $insertion $corner min] [dict get $insertion $corner max]]
}

# -----------------------------------------------------------------------------
# Tree geometry
# -----------------------------------------------------------------------------
# The trunk runs from the clock pin west along the south channel to the
# middle of the tile row in equal stages, the last of which is the root. The
# root drives one branch for each half of the row; each branch drives two
# pair buffers, one for each pair of neighbouring tiles, and a feed beside
# it drives the tap buffer of its end region.
set west_end   [expr {round([[odb::dbDoubleProperty_find $block west_region_end] getValue] * $dbu)}]
set east_start [expr {round([[odb::dbDoubleProperty_find $block east_region_start] getValue] * $dbu)}]

set clock_net  [[$block findBTerm clk] getNet]
set clock_pin  [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]]

set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set tile [$block findInst u_tile$index]
  lappend tiles $tile
  set tile_pin_x($index) [lindex [center [[$tile findITerm clk] getBBox]] 0]
}
set channel_top [[[lindex $tiles 0] getBBox] yMin]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set root_x [mean [list $tile_pin_x(3) $tile_pin_x(4)]]
set trunk_step [expr {([lindex $clock_pin 0] - $root_x) / $trunk_stages}]

# name, parent, x; the parent "" is the clock port
set buffers {}
set parent ""
for {set stage 1} {$stage < $trunk_stages} {incr stage} {
  lappend buffers [list clock_trunk_$stage $parent [expr {[lindex $clock_pin 0] - $stage * $trunk_step}]]
  set parent clock_trunk_$stage
}
lappend buffers [list clock_root $parent $root_x]

set half_x(west) [mean [lmap index {0 1 2 3} {set tile_pin_x($index)}]]
set half_x(east) [mean [lmap index {4 5 6 7} {set tile_pin_x($index)}]]
lappend buffers [list clock_branch_west clock_root $half_x(west)]
lappend buffers [list clock_branch_east clock_root $half_x(east)]

# The feeds of the end regions start beside the branches, so that a branch's
# own net reaches only its two pair buffers and stays symmetric.
set feed_offset [expr {[[$db findMaster $tree_buffer] getWidth] + [[$db findMaster $tap_cell] getWidth]}]
lappend buffers [list clock_feed_west clock_root [expr {$half_x(west) - $feed_offset}]]
lappend buffers [list clock_feed_east clock_root [expr {$half_x(east) + $feed_offset}]]
foreach {first second half} {0 1 west 2 3 west 4 5 east 6 7 east} {
  lappend buffers [list clock_pair_$first$second clock_branch_$half \
    [mean [list $tile_pin_x($first) $tile_pin_x($second)]]]
}

# -----------------------------------------------------------------------------
# Rows, rails and taps for the channel buffers
# -----------------------------------------------------------------------------
# The south channel has no rows, so each buffer of the trunk and the tree
# gets a row of its own, exactly as wide as a tap cell and the buffer, near
# the middle of the channel. M1 and M2 rails run from the row to the nearest
# M5 strap of their net in the channel's grid, and the via stack of each
# strap crossing is copied from one that pdngen built for the regions' rows.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_index  [expr {round(($channel_top / 2.0 - [$core yMin]) / $row_height)}]
set spot_y     [expr {[$core yMin] + $row_index * $row_height}]
set spot_orient ""
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $spot_y} {
    set spot_orient [$row getOrient]
  }
}
if {$spot_orient eq ""} {
  error "no region row at y [um $spot_y] to take the row orientation from"
}

set tree_master [$db findMaster $tree_buffer]
set tap_master  [$db findMaster $tap_cell]
set spot_sites  [expr {([$tap_master getWidth] + [$tree_master getWidth]) / $site_width}]

# Rail nets by height: the rail at a row boundary y alternates with y
proc rail_net {y} {
  global row_height
  return [expr {($y / $row_height) % 2 == 0 ? "VDD" : "VSS"}]
}

# M5 straps of each supply that cross the spot row
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$box yMin] <= $spot_y && [$box yMax] >= $spot_y + $row_height
          && [$box xMin] > $west_end && [$box xMax] < $east_start} {
        dict lappend straps $name [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Via stack between the M2 rail and an M5 strap of one net, as offsets from
# the crossing, taken from the first VIA45 that pdngen put on a rail
proc via_stack {name} {
  set net [[ord::get_db_block] findNet $name]
  set cuts {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        dict lappend cuts [$box getViaXY] [string range [[$box getBlockVia] getName] 0 4]
      }
    }
  }
  set origin ""
  dict for {xy names} $cuts {
    if {"VIA23" in $names && "VIA34" in $names && "VIA45" in $names} {
      set origin $xy
      break
    }
  }
  set shapes {}
  if {$origin eq ""} {
    error "no rail via stack of $name to copy"
  }
  lassign $origin x0 y0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        lassign [$box getViaXY] x y
        if {$x == $x0 && $y == $y0} {
          lappend shapes [list via [$box getBlockVia] 0 0]
        }
      } elseif {![$box isVia] && [[$box getTechLayer] getName] in {M3 M4}} {
        lassign [center $box] x y
        if {$x == $x0 && $y == $y0} {
          lappend shapes [list box [$box getTechLayer] \
            [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
            [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}] [$box getWireShapeType]]
        }
      }
    }
  }
  return $shapes
}
set stacks [dict create VDD [via_stack VDD] VSS [via_stack VSS]]

# A V1 array along a rail, as pdngen builds for the rows. M1 reaches at
# least 5 nm past the end cuts (the kit's V1.M1.EN.1 asks for 5 nm on one
# side of a cut and 2 nm on the opposite one, and the rail is as wide as the
# cut).
set rail_width 18
set cut_pitch  36
set cut_end    5
proc rail_via {length} {
  global block tech rail_width cut_pitch cut_end
  set name channel_via12_$length
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via  [odb::dbVia_create $block $name]
  set half [expr {$length / 2}]
  set edge [expr {$rail_width / 2}]
  odb::dbBox_create $via [$tech findLayer M1] [expr {-$half}] [expr {-$edge}] $half $edge
  odb::dbBox_create $via [$tech findLayer M2] [expr {-$half}] [expr {-$edge}] $half $edge
  set cuts [expr {($length - $rail_width - 2 * $cut_end) / $cut_pitch + 1}]
  set start [expr {-(($cuts - 1) * $cut_pitch) / 2}]
  if {$start - $edge < $cut_end - $half} {
    error "rail via $name leaves less than $cut_end of M1 past its end cuts"
  }
  for {set i 0} {$i < $cuts} {incr i} {
    set x [expr {$start + $i * $cut_pitch}]
    odb::dbBox_create $via [$tech findLayer V1] [expr {$x - $edge}] [expr {-$edge}] [expr {$x + $edge}] $edge
  }
  return $via
}

# Each spot row asks for a rail along each of its edges, reaching the
# nearest strap of the rail's net. Rails of one net and height that overlap
# or touch become one, so that no two cut arrays lie over each other out of
# step (the kit's V1.S.1), and each strap gets one via stack.
set rails {}
proc add_rail {name low high y} {
  global rails rail_width straps
  set nearest ""
  foreach strap [dict get $straps $name] {
    lassign $strap strap_low strap_high
    set distance [expr {max(0, $strap_low - $high, $low - $strap_high)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $strap_low $strap_high]
    }
  }
  lassign $nearest - strap_low strap_high
  set low  [expr {min($low, $strap_low - 2 * $rail_width)}]
  set high [expr {max($high, $strap_high + 2 * $rail_width)}]
  dict lappend rails [list $name $y] [list $low $high [expr {($strap_low + $strap_high) / 2}]]
}

proc draw_rails {} {
  global block tech rails rail_width stacks
  set edge [expr {$rail_width / 2}]
  dict for {key spans} $rails {
    lassign $key name y
    set wire [lindex [[$block findNet $name] getSWires] 0]
    set merged {}
    set strap_xs {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high strap_x
      dict set strap_xs $strap_x 1
      if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
      } else {
        lappend merged [list $low $high]
      }
    }
    foreach span $merged {
      lassign $span low high
      set length [expr {(($high - $low) / 2) * 2}]
      set high [expr {$low + $length}]
      foreach layer {M1 M2} {
        odb::dbSBox_create $wire [$tech findLayer $layer] $low [expr {$y - $edge}] $high [expr {$y + $edge}] FOLLOWPIN
      }
      odb::dbSBox_create $wire [rail_via $length] [expr {($low + $high) / 2}] $y FOLLOWPIN
    }
    foreach x [dict keys $strap_xs] {
      foreach shape [dict get $stacks $name] {
        if {[lindex $shape 0] eq "via"} {
          odb::dbSBox_create $wire [lindex $shape 1] $x $y STRIPE
        } else {
          lassign $shape - layer x1 y1 x2 y2 type
          odb::dbSBox_create $wire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $type
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Trunk and tree buffers
# -----------------------------------------------------------------------------
proc clock_net_of {name} {
  global clock_net block
  if {$name eq ""} {
    return $clock_net
  }
  return [[[$block findInst $name] findITerm Y] getNet]
}

# Scan links of chains 4 to 7 run from the west region to the east one
# along the channel. Their repeaters share the rows of the root and the pair
# buffers, which stand about 46 um apart.
set link_master [$db findMaster $link_buffer]
set link_sites  [expr {[$link_master getWidth] / $site_width}]
set links {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || $net eq $clock_net} {
    continue
  }
  set west {}
  set east {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set x [lindex [[$iterm getInst] getLocation] 0]
    if {$x < $west_end} {
      lappend west $iterm
    } elseif {$x > $east_start} {
      lappend east $iterm
    }
  }
  if {[llength $west] > 0 && [llength $east] > 0} {
    if {[lsearch -exact [lmap iterm $west {$iterm isOutputSignal}] 1] < 0} {
      error "net [$net getName] runs past the tile row with no driver in the west region"
    }
    lappend links [list $net $east]
  }
}
puts "scan links past the tile row: [lmap link $links {[lindex $link 0] getName}]"

set link_rows {}
foreach buffer $buffers {
  lassign $buffer name parent x
  set sites $spot_sites
  if {[regexp {^clock_(pair_|root)} $name]} {
    incr sites [expr {[llength $links] * $link_sites}]
  }
  set x0 [expr {[$core xMin] + round(($x * 1.0 - [$core xMin]) / $site_width - $sites / 2.0) * $site_width}]
  set x1 [expr {$x0 + $sites * $site_width}]
  if {$sites > $spot_sites} {
    lappend link_rows [expr {$x0 + $spot_sites * $site_width}]
  }
  odb::dbRow_create $block row_$name $site $x0 $spot_y $spot_orient HORIZONTAL $sites $site_width
  add_rail [rail_net $spot_y] $x0 $x1 $spot_y
  add_rail [rail_net [expr {$spot_y + $row_height}]] $x0 $x1 [expr {$spot_y + $row_height}]

  set tap [odb::dbInst_create $block $tap_master tap_$name]
  $tap setOrient $spot_orient
  $tap setLocation $x0 $spot_y
  $tap setPlacementStatus FIRM

  set inst [odb::dbInst_create $block $tree_master $name]
  set net  [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  [$inst findITerm A] connect [clock_net_of $parent]
  [$inst findITerm Y] connect $net
  $inst setOrient $spot_orient
  $inst setLocation [expr {$x0 + [$tap_master getWidth]}] $spot_y
  $inst setPlacementStatus FIRM
}
draw_rails

# Each link gets a repeater in the west region beside the tile row, so that
# the functional loads of its flop stay off the channel, then one in each
# link row from west to east, and its east loads hang on the last.
set link_rows [lsort -integer $link_rows]
set index 0
foreach link $links {
  lassign $link net east
  set first [odb::dbInst_create $block $link_master scan_link_${index}_0]
  [$first findITerm A] connect $net
  $first setLocation [expr {$west_end - 2 * $dbu}] [expr {$spot_y + 2 * $row_height}]
  $first setPlacementStatus PLACED
  set driver $first
  set slot 0
  foreach row_x $link_rows {
    set repeater [odb::dbInst_create $block $link_master scan_link_${index}_[incr slot]]
    set segment  [odb::dbNet_create $block scan_link_${index}_[expr {$slot - 1}]]
    foreach supply {VDD VSS} {
      [$repeater findITerm $supply] connect [$block findNet $supply]
    }
    [$driver findITerm Y] connect $segment
    [$repeater findITerm A] connect $segment
    $repeater setOrient $spot_orient
    $repeater setLocation [expr {$row_x + $index * $link_sites * $site_width}] $spot_y
    $repeater setPlacementStatus FIRM
    set driver $repeater
  }
  set segment [odb::dbNet_create $block scan_link_${index}_$slot]
  [$driver findITerm Y] connect $segment
  foreach iterm $east {
    $iterm disconnect
    $iterm connect $segment
  }
  for {set i 1} {$i <= $slot} {incr i} {
    [$block findInst scan_link_${index}_$i] setDoNotTouch 1
    [$block findNet scan_link_${index}_[expr {$i - 1}]] setDoNotTouch 1
  }
  incr index
}

# The channel's placement blockage keeps other cells out of the channel; it
# is cut open over the buffer rows, which their own cells fill.
set spot_rows [lsort -integer -index 0 [lmap row [$block getRows] {
  if {![string match row_clock_* [$row getName]]} continue
  list [[$row getBBox] xMin] [[$row getBBox] xMax]
}]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] > $west_end + $dbu || [$box xMax] < $east_start - $dbu} {
    continue
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
  odb::dbBlockage_destroy $blockage
  odb::dbBlockage_create $block $x_low $y_low $x_high $spot_y
  odb::dbBlockage_create $block $x_low [expr {$spot_y + $row_height}] $x_high $y_high
  set from $x_low
  foreach spot $spot_rows {
    if {$from < [lindex $spot 0]} {
      odb::dbBlockage_create $block $from $spot_y [lindex $spot 0] [expr {$spot_y + $row_height}]
    }
    set from [lindex $spot 1]
  }
  odb::dbBlockage_create $block $from $spot_y $x_high [expr {$spot_y + $row_height}]
}

# The tap buffers of the end regions sit in the regions' own rows at the
# channel's height, next to the tile row
proc region_buffer {name parent x y master} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net  [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect [clock_net_of $parent]
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
set margin [expr {3 * $dbu}]
region_buffer clock_tap_west clock_feed_west [expr {$west_end - $margin}] $spot_y $tree_buffer
region_buffer clock_tap_east clock_feed_east [expr {$east_start + $margin}] $spot_y $tree_buffer

# -----------------------------------------------------------------------------
# Sinks to their taps
# -----------------------------------------------------------------------------
# Tile clock pins hang on their pair buffer. Registers and clock gates go to
# the tap of their region. SRAM clock pins stay open until the leaf trees
# are built, so that the tree builder does not balance them with the
# registers; they are hung on an early branch afterwards.
set srams {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match clock_trunk_* [$inst getName]]} {
    continue
  }
  $iterm disconnect
  if {[$master getName] eq $tile_master} {
    regexp {u_tile(\d)} [$inst getName] -> index
    set pair [expr {$index - $index % 2}]
    $iterm connect [clock_net_of clock_pair_$pair[expr {$pair + 1}]]
  } elseif {[$master getName] eq $sram_master} {
    lappend srams $iterm
  } elseif {[lindex [$inst getLocation] 0] < $west_end} {
    $iterm connect [clock_net_of clock_tap_west]
  } else {
    $iterm connect [clock_net_of clock_tap_east]
  }
}
puts "clock sinks: [llength [$clock_net getITerms]] on the port net, [llength $srams] SRAM clock pins open"

# Trunk and tree stay as built through the leaf trees and repair
$clock_net setDoNotTouch 1
foreach buffer $buffers {
  set inst [$block findInst [lindex $buffer 0]]
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Leaf trees
# -----------------------------------------------------------------------------
# Each clock gate drives the root of its own leaf tree. The wrapper's ICGx1
# in RVT is the slowest stage of a gated branch, so the gates are sized up
# to ICGx4 in the flavor of the flops and clock buffers.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $clock_gate]
  }
}

# The tree builder works only below the taps. Each clock gate's output is
# listed as well, since a gated net gets a tree only when it is named.
set leaf_nets [list clock_tap_west clock_tap_east ring_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "leaf tree nets: [llength $leaf_nets]"

estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets $leaf_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $leaf_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 40 \
  -sink_clustering_max_diameter 60

detailed_placement

# The tree builder can leave a leaf net over a long, narrow strip, such as
# the registers between the two west SRAM columns: one BUFx8 drove 28 flops
# over 90 um and gave 74.8 ps of clock slew at TT, against 60 ps. A leaf net
# whose sinks spread over more than leaf_span_max in x or y is split along
# that axis into equal parts, each driven by a copy of its buffer that hangs
# on the same parent net, beside the part's sinks.
proc split_leaf_nets {span_max} {
  global block
  set split 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    lassign [spread_loads $net] sinks span
    set span [um $span]
    if {$span <= $span_max} {
      continue
    }
    set parts  [expr {int(ceil($span / $span_max))}]
    set size   [expr {int(ceil(double([llength $sinks]) / $parts))}]
    set parent [[$buffer findITerm A] getNet]
    for {set part 1} {$part < $parts} {incr part} {
      set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {[llength $group] == 0} {
        continue
      }
      set name  [$net getName]_part$part
      set copy  [odb::dbInst_create $block [$buffer getMaster] $name]
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $output
      set cx 0
      set cy 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $output
        incr cx $x
        incr cy $y
      }
      $copy setLocation [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr split
    }
    # The first part stays on the net's own buffer, which moves beside it
    set group [lrange $sinks 0 [expr {$size - 1}]]
    set cx 0
    set cy 0
    foreach sink $group {
      incr cx [lindex $sink 1]
      incr cy [lindex $sink 2]
    }
    $buffer setLocation [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]
    puts [format "split %s: %d sinks over %.1f um into %d parts" [$net getName] [llength $sinks] $span $parts]
  }
  figure clock_leaf_splits $split
}
split_leaf_nets $leaf_span_max

# A BUFx8 leaf with 40 flops in 17 by 20 um still gave 64 ps at SS, so every
# leaf buffer is taken up to the largest of the tree's buffers
proc upsize_leaf_buffers {master_name} {
  global block db
  set master [$db findMaster $master_name]
  set sized 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] eq $master} {
      continue
    }
    [$driver getInst] swapMaster $master
    incr sized
  }
  figure clock_leaf_upsized $sized
}
upsize_leaf_buffers [lindex $leaf_buffers end]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Clock arrivals in ps at the rising edge, the midpoint of early and late, as
# sign-off measures them
proc arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# Top registers of clk by region, each a list of arrivals in ps
proc register_arrivals {corner} {
  global west_end
  set found {west {} east {}}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set region [expr {[lindex [$inst getLocation] 0] < $west_end ? "west" : "east"}]
    dict lappend found $region [expr {[dict get $corners $corner] * 1e12}]
  }
  return $found
}

proc tile_arrivals {corner} {
  return [lmap index {0 1 2 3 4 5 6 7} {arrival u_tile$index/clk $corner}]
}

# A delay buffer ahead of a clock input pin, placed beside its cell
proc insert_delay {iterm name} {
  global block db delay_buffer row_height
  set input [$iterm getNet]
  set kept  [$input isDoNotTouch]
  $input setDoNotTouch 0
  set delay [odb::dbInst_create $block [$db findMaster $delay_buffer] $name]
  set net   [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $net
  $input setDoNotTouch $kept
  lassign [[$iterm getInst] getLocation] x y
  $delay setLocation $x [expr {$y + $row_height}]
  $delay setPlacementStatus PLACED
  return $delay
}

# -----------------------------------------------------------------------------
# Gated and free branches
# -----------------------------------------------------------------------------
# The tree builder balances each leaf net on its own, so registers behind a
# clock gate come later than the free registers of their region by the gate
# and its tree. Registers are grouped by the gate above them, or by region
# where there is none, and each group whose mean arrival is early against
# the latest group of its region gets delay buffers ahead of its root.
proc clock_group {iterm cache_name} {
  upvar 1 $cache_name cache
  set net [$iterm getNet]
  set path {}
  set group ""
  while {$net ne "NULL"} {
    if {[info exists cache($net)]} {
      set group $cache($net)
      break
    }
    lappend path $net
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set group [$inst getName]
      break
    }
    if {[string match clock_tap_* [$inst getName]]} {
      set group [$inst getName]
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach visited $path {
    set cache($visited) $group
  }
  return $group
}

proc group_arrivals {corner} {
  array set cache {}
  set found {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set group [clock_group [$inst findITerm CLK] cache]
    dict lappend found $group [expr {[dict get $corners $corner] * 1e12}]
  }
  return $found
}

# Group roots: a gate's clock input, or for a tap, the inputs of the largest
# subtrees below it that hold no gate
proc holds_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [holds_gate [$output getNet]]} {
      return 1
    }
  }
  return 0
}

proc free_roots {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match ICG* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[holds_gate [$output getNet]]} {
      set roots [concat $roots [free_roots [$output getNet]]]
    } else {
      lappend roots $iterm
    }
  }
  return $roots
}

proc group_roots {group} {
  set inst [[ord::get_db_block] findInst $group]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list [$inst findITerm CLK]]
  }
  return [free_roots [[$inst findITerm Y] getNet]]
}

# Every group is brought up to the tile registers' mean arrival, the tile
# pins' arrival plus the tile's own insertion. A group that is later than
# that already stays as it is.
set setup_corner [lindex $corners 0]
set delay_step 20.0
set tile_target [expr {[mean [tile_arrivals $setup_corner]] + [dict get $insertion $setup_corner mean]}]
figure tile_register_mean_${setup_corner}_ps [format %.1f $tile_target]
set added 0
for {set round 0} {$round <= 8} {incr round} {
  set means {}
  dict for {group values} [group_arrivals $setup_corner] {
    if {$group eq ""} {
      error "registers of clk under no gate or tap"
    }
    dict set means $group [mean $values]
    puts [format "round %d: group %-40s %4d registers, %.1f to %.1f ps, mean %.1f ps" $round $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }
  set inserted 0
  dict for {group value} $means {
    if {$tile_target - $value > $delay_step / 2 && $round < 8} {
      foreach root [group_roots $group] {
        insert_delay $root clock_balance_[incr added]
        incr inserted
      }
    }
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
figure clock_balance_buffers $added

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# Each SRAM clock pin takes 25 fF, so each SRAM gets a clock buffer of its
# own beside its pins, and the pins load no net of the register tree. The
# SRAM buffers of a column share a feed buffer, which hangs on a net of its
# region's tree that lies ahead of every clock gate and stands beside that
# net's driver, so that the net takes one more pin and no more wire. The
# net is chosen so that the SRAM pins arrive between 5 and 50 ps before the
# region's registers and the SRAM inputs meet their 50 ps hold without
# delay cells. Each try measures the delay from the net to the pins, and
# the next one ranks the nets by it.
lassign $sram_early_window early_low early_high
set register_means {}
dict for {region values} [register_arrivals $setup_corner] {
  dict set register_means $region [mean $values]
}

# A clock net is ungated when the walk up its buffers ends at a tap buffer
proc ungated {inst} {
  if {[string match clock_tap_* [$inst getName]]} {
    return 1
  }
  array set cache {}
  return [string match clock_tap_* [clock_group [$inst findITerm A] cache]]
}

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clkbuf* [$net getName]] && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_root [$inst getName]]
      || [string match clock_branch_* [$inst getName]] || [string match clock_pair_* [$inst getName]]
      || ![ungated $inst]} {
    continue
  }
  set time [arrival [$inst getName]/Y $setup_corner]
  if {$time eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set region [expr {$x < $west_end ? "west" : "east"}]
  lappend candidates [list $net $region $x $y $time]
}
puts "SRAM clock candidates: [llength $candidates] ungated nets"

# Columns: the SRAMs of a region with the same x, west to east
set columns {}
foreach iterm $srams {
  dict lappend columns [[[$iterm getInst] getBBox] xMin] $iterm
}

# Latest arrival at a column's pins
proc sram_arrival {pins} {
  global setup_corner
  set times {}
  foreach iterm $pins {
    set time [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $setup_corner]
    if {$time eq ""} {
      error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend times $time
  }
  return [tcl::mathfunc::max {*}$times]
}

# A clock buffer and its output net
proc clock_buffer {name master x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net  [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set sram_leads {}
set sram_buffers 0
set column_index 0
foreach x_min [lsort -integer [dict keys $columns]] {
  set pins   [dict get $columns $x_min]
  set region [expr {$x_min < $west_end ? "west" : "east"}]
  set mean   [dict get $register_means $region]
  set feed   [clock_buffer clock_sram_feed_[incr column_index] $sram_feed_buffer 0 0]
  set feed_net [[$feed findITerm Y] getNet]

  set by_sram {}
  foreach iterm $pins {
    dict lappend by_sram [[$iterm getInst] getName] $iterm
  }
  set feed_x 0
  set feed_y 0
  dict for {sram sram_pins} $by_sram {
    set x 0
    set y 0
    foreach iterm $sram_pins {
      lassign [center [$iterm getBBox]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $sram_pins]}]
    set y [expr {$y / [llength $sram_pins]}]
    set buffer [clock_buffer clock_sram_[incr sram_buffers] $sram_clock_buffer $x $y]
    foreach iterm $sram_pins {
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $feed_net
    incr feed_x $x
    incr feed_y $y
  }
  set feed_x [expr {$feed_x / [dict size $by_sram]}]
  set feed_y [expr {$feed_y / [dict size $by_sram]}]

  set delay $sram_buffer_delay
  set tried {}
  set chosen ""
  for {set try 0} {$try < $sram_clock_tries} {incr try} {
    # The nearest untried net whose lead at the present delay is in the window
    set best ""
    foreach candidate $candidates {
      lassign $candidate net candidate_region cx cy time
      set estimate [expr {$mean - $time - $delay}]
      if {$candidate_region ne $region || $estimate < $early_low || $estimate > $early_high || $net in $tried} {
        continue
      }
      set distance [expr {abs($cx - $feed_x) + abs($cy - $feed_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $cx $cy $time]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best distance net cx cy time
    lappend tried $net
    [$feed findITerm A] connect $net
    $feed setLocation $cx [expr {$cy + $row_height}]
    estimate_parasitics -placement
    set latest [sram_arrival $pins]
    set lead   [expr {$mean - $latest}]
    set delay  [expr {$latest - $time}]
    puts [format "clock_sram_feed_%d on %s, %.1f um away: arrival %.1f ps, delay %.1f ps, lead %.1f ps" \
      $column_index [$net getName] [um $distance] $latest $delay $lead]
    if {$lead >= $early_low && $lead <= $early_high} {
      set chosen $net
      break
    }
    [$feed findITerm A] disconnect
  }
  if {$chosen eq ""} {
    error "SRAM column $column_index: no ungated net of the $region tree brings its clock pins $early_low to $early_high ps before the registers"
  }
  lappend sram_leads $lead
}
figure sram_clock_buffers $sram_buffers
figure sram_clock_lead_min_ps [format %.1f [tcl::mathfunc::min {*}$sram_leads]]
figure sram_clock_lead_max_ps [format %.1f [tcl::mathfunc::max {*}$sram_leads]]

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree is final, on its estimated parasitics.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
free_scan_enable

# Insertion from the clock pin to every register, the tiles' registers at
# their pin's arrival plus the tile's own minimum and maximum insertion, and
# skew over all of them
proc report_clock_figures {} {
  global corners insertion
  foreach corner $corners {
    set top [concat {*}[dict values [register_arrivals $corner]]]
    set tile_pins [tile_arrivals $corner]
    set tile_low  [expr {[tcl::mathfunc::min {*}$tile_pins] + [dict get $insertion $corner min]}]
    set tile_high [expr {[tcl::mathfunc::max {*}$tile_pins] + [dict get $insertion $corner max]}]
    set low  [expr {min([tcl::mathfunc::min {*}$top], $tile_low)}]
    set high [expr {max([tcl::mathfunc::max {*}$top], $tile_high)}]
    set neighbours 0.0
    for {set index 0} {$index < 7} {incr index} {
      set neighbours [expr {max($neighbours, abs([lindex $tile_pins $index] - [lindex $tile_pins [expr {$index + 1}]]))}]
    }
    figure clock_insertion_${corner}_ps  [format %.1f $high]
    figure clock_skew_${corner}_ps       [format %.1f [expr {$high - $low}]]
    figure top_register_mean_${corner}_ps [format %.1f [mean $top]]
    figure tile_pin_mean_${corner}_ps    [format %.1f [mean $tile_pins]]
    figure neighbour_skew_${corner}_ps   [format %.1f $neighbours]
    puts "$corner tile pins: [lmap time $tile_pins {format %.1f $time}]"
    dict for {region values} [register_arrivals $corner] {
      puts [format "%s %s registers: %d, arrival %.1f to %.1f ps, mean %.1f ps" $corner $region \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
    }
  }
  foreach name {clock_trunk_1 clock_trunk_2 clock_trunk_3 clock_root clock_branch_west clock_pair_01 clock_tap_west clock_tap_east} {
    puts [format "arrival %-18s %.1f ps" $name [arrival $name/Y [lindex $corners 0]]]
  }
}
report_clock_figures

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------
# SS, TT and FF are loaded: setup is repaired at SS and hold at all three. The
# kit's delay cells are freed for hold repair alone, and setup is repaired
# again around the hold buffers.
detailed_placement
estimate_parasitics -placement
report_timing_figures ss ff

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS} 1

estimate_parasitics -placement
report_clock_figures
report_stage $build_dir/cts.paths ss ff
write_db $build_dir/cts.odb
