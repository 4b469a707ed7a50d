# ------------------------------------------------------------------
# final.tcl  Final database, netlist, parasitics and timing
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

read_kit {SS FF}
read_db $out_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Threshold-voltage swaps on the routed wires
# ------------------------------------------------------------------

# Each reroute of the ECO moved its repaired slack by up to 18 ps
# (slice_final_10: +20.3 ps repaired, +1.8 ps routed). The kit's three
# threshold flavours of a cell have the same pins, so a last pass of
# swaps alone, on the ECO's extraction, moves no pin. The resizer still
# takes the wires off the nets of every swapped cell, which are routed
# again from the same pins.
set_layer_parasitics
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/5_3_eco.spef
}

# A cell within 25 ps of a hold miss keeps its flavour. The slice's
# input paths are short of both: a swap on write_index[5] took 38 ps
# off the path and left hold at -30.2 ps.
set kept {}
foreach inst [get_cells -hierarchical *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < 25.0} {
            lappend kept $inst
            break
        }
    }
}
puts "threshold swaps: [llength $kept] cells within 25 ps of a hold miss kept"
set_dont_touch $kept
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 15 -repair_tns 100 -max_passes 8
unset_dont_touch $kept
puts [format "after threshold swaps: setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
global_route -end_incremental -allow_congestion
set top_layer [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $out_dir/6_final_swap_drc.rpt -droute_end_iter $::env(DROUTE_ITERATIONS) -verbose 1

# ------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------

# A gap keeps the implant of its neighbours, so filler of every
# threshold flavour is offered. Decap cells placed after routing can
# break spacing to the wires, so only plain filler is used.
set fillers {
    FILLERxp5_ASAP7_75t_L  FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_R  FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply

# ------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------

# insert_buffer appends its own counter to the cell and the net name it
# is given, so a buffer and its output net can come out with one name
# (test_scan_en_tree_0_10030342 in top_final_14). Verilog has one name
# space for both, and the netlist is then refused (Yosys: cannot add
# cell, a signal with the same name was already created). Such a net
# gets a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL"} {
        incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
}
puts "$renamed nets renamed apart from a cell of the same name"

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $out_dir/6_final.v

# ------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef

foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_final.spef
}
report_stage_timing 6_final
report_clock_skew > $out_dir/6_final_skew.rpt
report_power -corner SS > $out_dir/6_final_power.rpt
report_design_area
