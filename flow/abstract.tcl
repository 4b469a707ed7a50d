# ------------------------------------------------------------------
# abstract.tcl  Slice LEF and one Liberty view per corner
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

set corner $::env(CORNER)
read_kit $corner
read_db $out_dir/6_final.odb

set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

if {$corner ne "SS"} {
    exit
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# The signal layers M1 to M5 are closed over the whole core by
# obstructions in this scratch copy. Above them only the real shapes
# are written, so M6 is closed at the supply straps alone and the top
# can route across the slice between them.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach name {M1 M2 M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}
write_abstract_lef $out_dir/$design.lef
