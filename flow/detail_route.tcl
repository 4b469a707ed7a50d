# ------------------------------------------------------------------
# detail_route.tcl  Detailed route, antennas and filler
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

read_kit SS
read_db $out_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The guides of the global route are in the database.
set top_layer [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
set_routing_layers -signal M2-$top_layer
set route_args [list \
    -output_drc $out_dir/5_2_route_drc.rpt \
    -droute_end_iter $::env(DROUTE_ITERATIONS) \
    -verbose 1]

detailed_route {*}$route_args

# Wires routed long by the router can break the antenna rule again.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $out_dir/5_2_route_antenna.rpt

write_db $out_dir/5_2_route.odb
