# =============================================================================
# cell_check_swapped_cells.tcl : SLVT swaps, delay cells, wrong floorplan area
# =============================================================================

# cell_check.tcl sources this after reading a good tile database and must
# then fail on all three items: every buffer and inverter becomes a hold delay
# cell, every second other cell becomes SLVT, and the recorded floorplan area
# grows by a tenth.
set block [ord::get_db_block]
set db    [ord::get_db]
set delay_cell [$db findMaster HB4xp67_ASAP7_75t_R]
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [string match TAPCELL* $name]} {
    continue
  }
  incr index
  if {[regexp {^(BUF|INV)} $name]} {
    $inst swapMaster $delay_cell
  } elseif {$index % 2 == 0} {
    set slvt [$db findMaster ${base}_ASAP7_75t_SL]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
}
set area [odb::dbDoubleProperty_find $block floorplan_cell_area]
$area setValue [expr {[$area getValue] * 1.1}]
