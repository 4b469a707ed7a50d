# ------------------------------------------------------------------
# global_route.tcl  Global route, congestion map and timing
# ------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $platform_dir/liberty_suppressions.tcl

read_kit SS
read_db $out_dir/3_place.odb
read_constraints $::env(SDC_FILE)
set_layer_parasitics

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# M2 carries the rails' pin access and M1 is not routed, so the lower
# layers keep more spare tracks than the upper ones.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set top_layer [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
set_global_routing_layer_adjustment M4-M5 0.2
if {$top_layer eq "M7"} {
    set_global_routing_layer_adjustment M6 0.1
    set_global_routing_layer_adjustment M7 0.0
}

# The clock tree is not built yet, so nets of more than 1,000 pins are
# left out: the top's clock net (2,655 pins), routed as one tree, overran
# the router's edge counter at the inner corner (GRT-0229). The slice's
# largest net has 392 pins.
set congestion_report $out_dir/4_global_route_congestion.rpt
file delete $congestion_report
tee -variable route_log [list global_route -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $congestion_report \
    -skip_large_fanout_nets 1000 \
    -allow_congestion -verbose]

# The router writes no congestion report when nothing overflows. An
# empty report stands for that, and the overflow map reads it as such.
if {![file exists $congestion_report]} {
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log]
    if {![llength $totals] || [lindex $totals end] != 0} {
        error "global route wrote no congestion report, and its log shows no total overflow of 0"
    }
    close [open $congestion_report w]
}

write_db $out_dir/4_global_route.odb

# ------------------------------------------------------------------
# Timing with global-route parasitics
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing 4_global_route
