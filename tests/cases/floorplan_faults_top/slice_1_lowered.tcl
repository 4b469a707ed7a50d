# ------------------------------------------------------------------
# slice_1_lowered.tcl  Slice 1 moved 2.7 um away from slice 0
# ------------------------------------------------------------------

# expect: slices placed and oriented by arm

set slice [[ord::get_db_block] findInst u_slice_1]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation $x [expr {$y - 2700}]
$slice setPlacementStatus FIRM
write_db build/tests/check_floorplan/slice_1_lowered.odb
