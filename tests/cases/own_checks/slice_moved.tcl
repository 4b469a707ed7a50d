# ------------------------------------------------------------------
# slice_moved.tcl  Top copy with the far west slice 20 um north
# ------------------------------------------------------------------

# expect: slice channels

set slice [[ord::get_db_block] findInst u_slice_0]
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
$slice setPlacementStatus PLACED
$slice setLocation [lindex [$slice getLocation] 0] [expr {[lindex [$slice getLocation] 1] + 20 * $dbu}]
$slice setPlacementStatus FIRM
write_db $::env(OUTPUT)
