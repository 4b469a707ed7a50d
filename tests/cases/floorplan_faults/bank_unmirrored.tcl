# ------------------------------------------------------------------
# bank_unmirrored.tcl  One set A bank turned to face west
# ------------------------------------------------------------------

# expect: banks in mirrored pairs

set bank [[ord::get_db_block] findInst u_transpose/u_bank_s0_l1/u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM
write_db build/tests/check_floorplan/bank_unmirrored.odb
