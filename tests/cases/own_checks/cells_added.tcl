# ------------------------------------------------------------------
# cells_added.tcl  Slice copy with 5,000 extra large buffers
# ------------------------------------------------------------------

# expect: slice utilization

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
for {set index 0} {$index < 5000} {incr index} {
    odb::dbInst_create $block $master extra_buffer_$index
}
write_db $::env(OUTPUT)
