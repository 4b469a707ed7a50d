# ------------------------------------------------------------------
# bank_unmirrored.tcl  One bank turned away from its channel
# ------------------------------------------------------------------

# expect: banks face their lane channels

set bank [[ord::get_db_block] findInst u_transpose/u_bank_s0_l1/u_macro]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM
write_db build/tests/check_floorplan/bank_unmirrored.odb
