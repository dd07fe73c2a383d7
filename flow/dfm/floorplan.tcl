# =============================================================================
# floorplan.tcl : dfm die, tile row, SRAM columns, rows and pins
# =============================================================================

source $::env(FLOW_DIR)/dfm/setup.tcl

load_libraries
read_verilog $build_dir/synth.v
link_design $design

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
set swapped [swap_scan_flops scan_en $synchronizer_flops]
puts "scan flops: $swapped"
read_constraints $sdc_file

# -----------------------------------------------------------------------------
# Cells and macros by region
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc in_east {name} {
  global east_units
  foreach unit $east_units {
    if {[string match $unit/* $name]} {
      return 1
    }
  }
  return 0
}

set west_area  0.0
set east_area  0.0
set tiles      {}
set west_srams {}
set east_srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master getName] eq $tile_master} {
    lappend tiles $inst
  } elseif {[$master getName] eq $sram_master} {
    if {[in_east $name]} {
      lappend east_srams $inst
    } else {
      lappend west_srams $inst
    }
  } else {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[in_east $name]} {
      set east_area [expr {$east_area + $area}]
    } else {
      set west_area [expr {$west_area + $area}]
    }
  }
}
if {[llength $tiles] != 8 || [llength $west_srams] != 5 || [llength $east_srams] != 3} {
  error "expected 8 tiles, 5 west and 3 east SRAMs, found [llength $tiles], [llength $west_srams], [llength $east_srams]"
}
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $named]] {dict get $named $name}]
}
set tiles      [by_name $tiles]
set west_srams [by_name $west_srams]
set east_srams [by_name $east_srams]
puts [format "top cells: west %.1f um2, east %.1f um2" $west_area $east_area]

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------
# The die is as tall as the tile row with its channels, or as the stack of
# three SRAMs, whichever is taller. Each region takes its own cells at the
# target utilization beside its SRAMs and their halos.
proc ceil_to {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set tile_master_db [[lindex $tiles 0] getMaster]
set sram_master_db [[lindex $west_srams 0] getMaster]
set tile_width  [expr {double([$tile_master_db getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master_db getHeight]) / $dbu}]
set sram_width  [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set sram_pitch  [ceil_to [expr {$sram_height + $sram_gap}] 0.048]
set sram_block  [expr {($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]

set column_height [expr {2 * $sram_pitch + $sram_height}]
set die_height [ceil_to [expr {max($tile_height + $south_channel_min + $north_margin_min, \
                                   $column_height + 2 * $edge_margin)}] 0.54]
set core_height [expr {$die_height - 2 * $core_margin_y}]

set west_width [expr {($west_area / $utilization + 5 * $sram_block) / $core_height}]
set east_width [expr {($east_area / $utilization + 3 * $sram_block) / $core_height}]
set west_width [expr {max($west_width, $edge_margin + 2 * $sram_width + $column_gap + $sram_halo)}]
set east_width [expr {max($east_width, $edge_margin + $sram_width + $sram_halo)}]

# Tile origins stay on the M4, M5 and M6 tracks, so that the tile pins are on
# the top's tracks.
set tile_pitch [ceil_to [expr {$tile_width + $tile_channel}] 0.048]
set tile_x0    [ceil_to [expr {$west_width + $tile_channel}] 0.048]
set west_end   [expr {$tile_x0 - $tile_channel}]
set east_start [expr {$tile_x0 + 7 * $tile_pitch + $tile_width + $tile_channel}]
set die_width  [ceil_to [expr {$east_start + $east_width}] 0.054]

set spare [expr {$die_height - $tile_height}]
set tile_y [expr {floor(min($plain_channel_max, $spare - $north_margin_min) / 0.192) * 0.192}]
set south_channel [expr {$tile_y}]
set north_margin  [expr {$die_height - $tile_y - $tile_height}]
if {$south_channel < $south_channel_min || $north_margin > $plain_channel_max} {
  error [format "tile row leaves a south channel of %.2f um and a north margin of %.2f um" $south_channel $north_margin]
}
puts [format "die %.3f x %.3f um, west region %.2f um, east region %.2f um, south channel %.2f um, north margin %.2f um" \
  $die_width $die_height $west_end [expr {$die_width - $east_start}] $south_channel $north_margin]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_settings

foreach {name value} [list west_cell_area $west_area east_cell_area $east_area \
                           west_region_end $west_end east_region_start $east_start] {
  odb::dbDoubleProperty_create $block $name $value
}

# -----------------------------------------------------------------------------
# Rows in the regions
# -----------------------------------------------------------------------------
# Rows stop at the channel beside tile 0 and start again past tile 7, so the
# tile row and its channels stay free of cells. The row at the core's north
# edge is left out: the M5 straps stop short of the north pins, so its
# upper rail would reach the grid only along its own length.
set core       [$block getCoreArea]
set west_limit [expr {round($west_end * $dbu)}]
set east_limit [expr {round($east_start * $dbu)}]
foreach row [$block getRows] {
  set site   [$row getSite]
  set step   [$site getWidth]
  set name   [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  odb::dbRow_destroy $row
  if {$y + [$site getHeight] >= [$core yMax]} {
    continue
  }
  set west_sites [expr {($west_limit - $x) / $step}]
  set east_x     [expr {$x + int(ceil(double($east_limit - $x) / $step)) * $step}]
  set east_sites [expr {([$core xMax] - $east_x) / $step}]
  odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
  odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
}

# -----------------------------------------------------------------------------
# Tile row
# -----------------------------------------------------------------------------
set index 0
foreach tile $tiles {
  place_macro -macro_name [$tile getName] -orientation R0 -exact \
    -location [list [expr {$tile_x0 + $index * $tile_pitch}] $tile_y]
  incr index
}

# Nets between neighbouring tiles cross a channel with no rows, straight on
# their pin layer, so the repair steps leave them alone.
set hops 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set on_tiles 1
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne $tile_master} {
      set on_tiles 0
    }
  }
  if {$on_tiles} {
    $net setDoNotTouch 1
    incr hops
  }
}
puts "tile-to-tile nets: $hops"

# -----------------------------------------------------------------------------
# SRAM columns
# -----------------------------------------------------------------------------
# The pins of an unmirrored SRAM are on its west edge. In the west region
# both columns are mirrored to face the feeder east of them, with a channel
# between the columns for the outer column's pins. In the east region the
# column faces the tail to its west. SRAM rows stay on the M4 tracks.
set column_x [list $edge_margin [expr {$edge_margin + $sram_width + $column_gap}]]
set column_y [ceil_to $edge_margin 0.048]
set index 0
foreach sram $west_srams {
  set column [expr {$index < 3 ? 0 : 1}]
  set level  [expr {$index < 3 ? $index : $index - 3}]
  place_macro -macro_name [$sram getName] -orientation MY -exact \
    -location [list [lindex $column_x $column] [expr {$column_y + $level * $sram_pitch}]]
  incr index
}
set index 0
foreach sram $east_srams {
  place_macro -macro_name [$sram getName] -orientation R0 -exact \
    -location [list [expr {$die_width - $edge_margin - $sram_width}] [expr {$column_y + $index * $sram_pitch}]]
  incr index
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# The global placer sees blockages, not missing rows: the tile row with its
# channels and the SRAM halos are blocked for it as well.
create_blockage -region [list $west_end 0 $east_start $die_height]
foreach sram [concat $west_srams $east_srams] {
  set box [$sram getBBox]
  create_blockage -region [list [expr {double([$box xMin]) / $dbu - $sram_halo}] [expr {double([$box yMin]) / $dbu - $sram_halo}] \
                                [expr {double([$box xMax]) / $dbu + $sram_halo}] [expr {double([$box yMax]) / $dbu + $sram_halo}]]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Operands and results cross the SRAM columns on M6 to their registers, and
# keep clear of the M6 straps. The ring pins sit above the west region's
# inner column, where the ring node is placed.
set west_ports  {}
set east_ports  {}
set north_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  switch -glob -- $name {
    op_*     -
    rst_n    -
    scan_en  -
    scan_in* {lappend west_ports $name}
    res_*    -
    scan_out* {lappend east_ports $name}
    ring_*   {lappend north_ports $name}
    default  {error "port $name follows no pin side rule"}
  }
}

set keepouts [strap_pairs $m6_strap $core_margin_y $die_height]
foreach {side ports x} [list west $west_ports [expr {$pin_length / 2}] \
                             east $east_ports [expr {$die_width - $pin_length / 2}]] {
  set slots [track_slots $side_pin_layer [llength $ports] $edge_margin \
               [expr {$die_height - $edge_margin}] $keepouts $strap_clearance]
  foreach name [lsort -dictionary $ports] slot $slots {
    place_pin -pin_name $name -layer $side_pin_layer -location [list $x [lindex $slot 0]] \
      -pin_size [list $pin_length [dict get $pin_width $side_pin_layer]] -force_to_die_boundary
  }
}

set ring_low  [lindex $column_x 1]
set slots [track_slots $north_pin_layer [llength $north_ports] $ring_low $west_end {} 0]
foreach name [lsort -dictionary $north_ports] slot $slots {
  place_pin -pin_name $name -layer $north_pin_layer \
    -location [list [lindex $slot 0] [expr {$die_height - $pin_length / 2}]] \
    -pin_size [list [dict get $pin_width $north_pin_layer] $pin_length] -force_to_die_boundary
}

place_pin -pin_name clk -layer $clock_layer \
  -location [list [expr {$die_width - $clock_corner_gap}] [expr {$pin_length / 2}]] \
  -pin_size [list [dict get $pin_width $clock_layer] $pin_length] -force_to_die_boundary

foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is not placed"
  }
}

write_db $build_dir/floorplan.odb
