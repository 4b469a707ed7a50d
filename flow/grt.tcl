# ------------------------------------------------------------------
# grt.tcl  Global route of the clocked design, with repair
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

read_kit {SS FF}
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics
bar_cells route

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set top_layer [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
set_global_routing_layer_adjustment M4-M5 0.2
if {$top_layer eq "M7"} {
    set_global_routing_layer_adjustment M6-M7 0.1
}
set_routing_layers -clock M4-$top_layer

# The slice keeps a few hundred overflows in the routing cells that hold
# the bank pins, which lie half over the banks' obstructions. The
# detailed router is left to settle them, and its own count of
# violations decides the stage.
global_route -congestion_iterations 30 \
    -congestion_report_file $out_dir/5_1_grt_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before_repair

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# With global-route parasitics every repeater reroutes its net through
# the congested routing cells, and repair_design made no progress in 45
# minutes on the slice. Repair therefore runs on placement parasitics,
# and the changed nets are routed again in one incremental pass.
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 6
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_1_grt_incremental_congestion.rpt

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose
global_connect
check_supply

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
report_design_area
write_db $out_dir/5_1_grt.odb
