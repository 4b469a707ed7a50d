# ------------------------------------------------------------------
# scan_enable_inverted.tcl  One scan flip-flop shifting on an inverted enable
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
set source [$enable getNet]
$enable disconnect

set master   [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set inverter [odb::dbInst_create $block $master scan_enable_inverter]
set inverted [odb::dbNet_create $block scan_enable_inverted]
[$inverter findITerm A] connect $source
[$inverter findITerm Y] connect $inverted
$enable connect $inverted
write_db build/tests/check_floorplan/scan_enable_inverted.odb
