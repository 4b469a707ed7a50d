# ------------------------------------------------------------------
# scan_enable_moved.tcl  One scan flip-flop shifting on test_mode
# ------------------------------------------------------------------

# expect: scan enable, clock gates, registers

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
set enable [$flop findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm test_mode] getNet]
write_db build/tests/check_floorplan/scan_enable_moved.odb
