# ------------------------------------------------------------------
# slices_overlap.tcl  Top copy with the far south slice over its neighbour
# ------------------------------------------------------------------

# expect: slice channels

set slice [[ord::get_db_block] findInst u_slice_3]
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
$slice setPlacementStatus PLACED
$slice setLocation [expr {[lindex [$slice getLocation] 0] - 20 * $dbu}] [lindex [$slice getLocation] 1]
$slice setPlacementStatus FIRM
write_db $::env(OUTPUT)
