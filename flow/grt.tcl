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
    set_global_routing_layer_adjustment M6 0.1
    set_global_routing_layer_adjustment M7 0.0
}
set_routing_layers -clock M4-$top_layer

# The top still ends with overflow. The detailed router is left to
# settle it, and its own count of violations decides the stage. On the
# slice, overflow over a bank is a wire across the bank's M4 rails, which
# the detailed router cannot move and leaves as a short.
global_route -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $out_dir/5_1_grt_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
report_stage_timing 5_1_grt

# The top repairs here, on global-route wires (flow/grt_repair.tcl).
if {[info exists ::env(GRT_REPAIR)] && $::env(GRT_REPAIR)} {
    source [file dirname [info script]]/grt_repair.tcl
}

# No repair follows the global route. On global-route parasitics every
# repeater rerouted its net through the congested cells, and repair_design
# left not its first iteration in 45 minutes on the slice. On placement
# parasitics it found nothing after the clock tree's repair, and the
# incremental route of the touched nets then ran for over 20 minutes.
# Paths that the routed wires break are left to the ECO on the routed
# database.

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The kit's LEF has no antenna rules, so no diode is expected here. A
# detailed_placement would reset the mirrored cells and drop the routes.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_supply

report_design_area
write_db $out_dir/5_1_grt.odb
