# ------------------------------------------------------------------
# slice_slvt.tcl  Slice copy with a third of its cells swapped to SLVT
# ------------------------------------------------------------------

# expect: SLVT share

set db      [ord::get_db]
set swapped 0
set index   0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    if {[incr index] % 3 != 0} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(OUTPUT)
