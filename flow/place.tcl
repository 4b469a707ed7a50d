# ------------------------------------------------------------------
# place.tcl  Global placement, repair and detailed placement
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

read_kit SS
read_db $out_dir/2_pdn.odb
read_constraints $::env(SDC_FILE)
check_constraints $out_dir/3_place_setup.rpt
set_layer_parasitics

# The same cells are barred as in synthesis, except that the scan
# flip-flops placed by synthesis may be resized.
bar_cells place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Density
# ------------------------------------------------------------------

# The target density follows the share of the free rows that the cells
# need, with room for repair buffers.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set density [expr {min(0.9, $cell_area / $row_area + $::env(PLACE_DENSITY_MARGIN))}]
puts [format "rows %.1f um2, cells %.1f um2, target density %.2f" $row_area $cell_area $density]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# The lower layers of the slice overflowed at global route with timing
# alone, so there the placer also spreads cells out of congested cells.
# The top is sparse, and its wide multiplexers are timed by their wires.
set placement_modes -timing_driven
if {$::env(PLACE_ROUTABILITY)} {
    lappend placement_modes -routability_driven
}
global_placement {*}$placement_modes -density $density -pad_left 1 -pad_right 1
write_db $out_dir/3_1_global_place.odb

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# The test controls are constant under case analysis, and repair_design
# leaves a constant net unbuffered, although the scan enable loads every
# scan flip-flop. The case analysis is lifted while the nets are repaired.
set test_controls {test_mode test_scan_en test_mbist_en}
foreach port $test_controls {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 20 -cap_margin 20
foreach port $test_controls {
    if {[set ::$port] ne "free"} {
        set_case_analysis [set ::$port] [get_ports $port]
    }
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 8

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

# Repair can leave a buffer of a long wire inside the notch, further
# from a free row than the default search of about 27 um reaches.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {200 200}
optimize_mirroring
check_placement -verbose

# Cells added by repair join the supply nets here.
global_connect
check_supply

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing 3_place
report_design_area

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
