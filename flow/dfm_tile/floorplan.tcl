# =============================================================================
# floorplan.tcl : dfm_tile outline, scan flops and side pins
# =============================================================================

source $::env(FLOW_DIR)/dfm_tile/setup.tcl

load_libraries
read_verilog $build_dir/synth.v
link_design $design

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
set swapped [swap_scan_flops scan_en_in {}]
puts "scan flops: $swapped"
read_constraints $sdc_file

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The core is sized from the cell area with scan flops in, at the target
# utilization and aspect ratio, then rounded up to whole rows and sites.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set row_height 0.270
set site_width 0.054
set core_area   [expr {$cell_area / $utilization}]
set core_width  [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect_ratio / (2 * $row_height)) * 2 * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_settings

# -----------------------------------------------------------------------------
# Side pin order
# -----------------------------------------------------------------------------
# Digit columns of the running sum and the multiples run along the edge with
# the four buses of one digit side by side. The multiplier slots and control,
# which fan out to every column, sit in the middle of the edge, and the
# retired digits, which come from the lowest columns, at the south end.
set digit_buses   {sum_s sum_w mcand mcand3}
set middle_buses  {mplier side pass_east pass_west reset gate_force scan_en arst_n scan}
set retired_buses {retire_carry retired}
set sum_bits 0
foreach bterm [$block getBTerms] {
  if {[string match {sum_s_in\[*} [$bterm getName]]} {
    incr sum_bits
  }
}
set middle_digit [expr {$sum_bits / 8}]

set west_keys {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk"} {
    continue
  }
  if {![regexp {^(\w+?)_(in|out)(\[(\d+)\])?$} $name -> bus direction - bit]} {
    error "port $name follows no side pin rule"
  }
  if {$bit eq ""} {
    set bit 0
  }
  set on_west [expr {($direction eq "in") != ($bus eq "pass_west")}]
  if {!$on_west} {
    continue
  }
  if {[lsearch $retired_buses $bus] >= 0} {
    set key [format "0 %02d %04d" [lsearch $retired_buses $bus] $bit]
  } elseif {[lsearch $digit_buses $bus] >= 0} {
    set digit [expr {$bit / 4}]
    set band  [expr {$digit < $middle_digit ? 1 : 3}]
    set key [format "%d %02d %02d %04d" $band $digit [lsearch $digit_buses $bus] $bit]
  } elseif {[lsearch $middle_buses $bus] >= 0} {
    set key [format "2 %02d %04d" [lsearch $middle_buses $bus] $bit]
  } else {
    error "port $name belongs to no side pin band"
  }
  lappend west_keys [list $key $name]
}
set west_pins {}
foreach entry [lsort -index 0 $west_keys] {
  lappend west_pins [lindex $entry 1]
}

# -----------------------------------------------------------------------------
# Side pin placement
# -----------------------------------------------------------------------------
# M6 pins keep clear of the horizontal M6 supply straps; M4 pins pass under
# them. The two layers alternate along the edge.
set pin_count [llength $west_pins]
set low       $pin_end_margin
set high      [expr {$die_height - $pin_end_margin}]
set keepouts  [strap_pairs $m6_strap $core_margin_y $die_height]
set slots [concat \
  [track_slots [lindex $pin_layers 0] [expr {$pin_count / 2}] $low $high {} 0] \
  [track_slots [lindex $pin_layers 1] [expr {($pin_count + 1) / 2}] $low $high $keepouts $strap_clearance]]
set slots [lsort -real -index 0 $slots]

foreach west $west_pins slot $slots {
  lassign $slot y layer
  if {![regsub {_in(\[|$)} $west {_out\1} east]} {
    regsub {_out(\[|$)} $west {_in\1} east
  }
  set size [list $pin_length [dict get $pin_width $layer]]
  place_pin -pin_name $west -layer $layer -location [list [expr {$pin_length / 2}] $y] -pin_size $size -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $y] -pin_size $size -force_to_die_boundary
}

# -----------------------------------------------------------------------------
# Clock pin
# -----------------------------------------------------------------------------
place_pin -pin_name clk -layer $clock_layer -location [list [expr {$die_width / 2}] [expr {$pin_length / 2}]] \
  -pin_size [list [dict get $pin_width $clock_layer] $pin_length] -force_to_die_boundary

foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is not placed"
  }
}

write_db $build_dir/floorplan.odb
