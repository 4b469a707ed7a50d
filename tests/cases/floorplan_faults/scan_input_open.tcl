# ------------------------------------------------------------------
# scan_input_open.tcl  Scan input 3 cut from its chain
# ------------------------------------------------------------------

# expect: eight scan chains

set net [[[ord::get_db_block] findBTerm {test_scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
    $iterm disconnect
}
write_db build/tests/check_floorplan/scan_input_open.odb
