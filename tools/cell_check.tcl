# =============================================================================
# cell_check.tcl : SLVT share, hold buffers and utilization of a level
# =============================================================================

set level    $::env(LEVEL)
set database $::env(DATABASE)
if {![file readable $database]} {
  puts "FAIL  input                    missing $database"
  exit 1
}
source $::env(FLOW_DIR)/$level/setup.tcl
read_db $database
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set slvt_limit        0.25
set hold_limit        0.08
set target_tolerances {dfm_tile {0.56 0.01} dfm {0.54 0.02}}

set failures 0
proc verdict {name pass detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc property {name} {
  global block
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    puts "FAIL  input                    no $name recorded in the database"
    exit 1
  }
  return [$property getValue]
}

# -----------------------------------------------------------------------------
# Standard cells
# -----------------------------------------------------------------------------
# Taps, fill and decap are left out of every count, as in the flow's reports.
# A hold buffer is a cell that repair_timing -hold inserted, which it names
# hold<N>, or any of the kit's HB delay cells, which the flow frees for hold
# repair alone.
set cells      0
set cell_area  0.0
set slvt       0
set hold       0
set hold_area  0.0
set placed_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} $name]} {
    continue
  }
  set area [area_of $master]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* $name]} {
    incr hold
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  puts "FAIL  input                    no standard cells in $database"
  exit 1
}

set share [expr {double($slvt) / $cells}]
verdict slvt_share [expr {$share <= $slvt_limit}] \
  [format "%.1f%% (%d of %d cells), limit %.0f%%" [expr {100 * $share}] $slvt $cells [expr {100 * $slvt_limit}]]

set share [expr {$hold_area / $cell_area}]
verdict hold_buffer_area [expr {$share < $hold_limit}] \
  [format "%.2f%% (%d cells, %.1f of %.1f um2), limit under %.0f%%" [expr {100 * $share}] $hold \
     $hold_area $cell_area [expr {100 * $hold_limit}]]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# The targets hold at floorplan, where the floorplan step records the cell
# area that sized the outline or the regions. The share that the cells fill
# in this database, with taps, tree and repair buffers, is printed beside.
lassign [dict get $target_tolerances $level] target tolerance
proc judge_utilization {name cells free placed} {
  global target tolerance
  set ratio [expr {$cells / $free}]
  verdict $name [expr {abs($ratio - $target) <= $tolerance}] \
    [format "%.1f%% at floorplan, target %.0f%% within %.0f points; %.1f%% filled in this database" \
       [expr {100 * $ratio}] [expr {100 * $target}] [expr {100 * $tolerance}] [expr {100 * $placed / $free}]]
}

# Area of the placed cells other than macros and fill, by region of the top
proc filled_areas {west_end} {
  global block
  set areas {west 0.0 east 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILL* [$master getName]] || ![$inst isPlaced]} {
      continue
    }
    set region [expr {[um [[$inst getBBox] xMin]] < $west_end ? "west" : "east"}]
    dict set areas $region [expr {[dict get $areas $region] + [area_of $master]}]
  }
  return $areas
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "dfm_tile"} {
  # The whole tile counts as one region
  set filled [filled_areas [um [$core xMax]]]
  judge_utilization utilization [property floorplan_cell_area] $core_area [dict get $filled west]
} else {
  set west_end   [property west_region_end]
  set east_start [property east_region_start]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams $inst
    }
  }
  if {[llength $srams] != 8} {
    puts "FAIL  input                    [llength $srams] SRAMs in $database, not 8"
    exit 1
  }

  # Each SRAM keeps out its outline and its halo
  set sram    [[lindex $srams 0] getMaster]
  set keepout [expr {([um [$sram getWidth]] + 2 * $sram_halo) * ([um [$sram getHeight]] + 2 * $sram_halo)}]
  set filled  [filled_areas $west_end]
  set core_height [um [$core dy]]
  foreach {region width count} [list west [expr {$west_end - [um [$core xMin]]}] 5 \
                                     east [expr {[um [$core xMax]] - $east_start}] 3] {
    set free [expr {$width * $core_height - $count * $keepout}]
    judge_utilization ${region}_utilization [property ${region}_cell_area] $free [dict get $filled $region]
  }
}

if {$failures > 0} {
  puts "cell_check: $level FAILED ($failures)"
  exit 1
}
puts "cell_check: $level passed"
