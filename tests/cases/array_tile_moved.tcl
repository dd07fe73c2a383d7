# =============================================================================
# array_tile_moved.tcl : tile 3 moved two M6 tracks north
# =============================================================================

# array_check.tcl sources this after reading the placed top and must then
# fail on the pin offsets of the hops on both sides of tile 3.
set tile [[ord::get_db_block] findInst u_tile3]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation $x [expr {$y + 128}]
