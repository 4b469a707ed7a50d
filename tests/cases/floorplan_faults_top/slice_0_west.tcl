# ------------------------------------------------------------------
# slice_0_west.tcl  Slice 0 back at the west edge above slice 1
# ------------------------------------------------------------------

# expect: slices placed and oriented by arm

set block [ord::get_db_block]
set slice [$block findInst u_slice_0]
set below [[$block findInst u_slice_1] getBBox]
$slice setPlacementStatus PLACED
$slice setLocation [$below xMin] [expr {[$below yMax] + 11880}]
$slice setPlacementStatus FIRM
write_db build/tests/check_floorplan/slice_0_west.odb
