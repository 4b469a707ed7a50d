# ------------------------------------------------------------------
# grt_repair.tcl  Repair on global-route wires, before detailed routing
# ------------------------------------------------------------------

# Sourced by flow/grt.tcl when GRT_REPAIR is 1, after the global route
# and its parasitics estimate. The top's ECO on extracted wires gave its
# new nets no wires: in top_final_11's hold-only trial, repair_design put
# BUFx2 repeaters on long nets that it saw without wires, one drove
# 49 fF with 244 ps of slew once routed, and setup went from -50.8 ps
# (the repair's figure) to -184.4 ps. On the routed database the global
# route cannot stand in (flow/eco.tcl). Here every net has its global
# route, each new or changed net gets one from the incremental router,
# and the estimate was close to the extraction on top_final_11: setup
# -81.6 ps against -87.5 ps, hold -19.1 ps against -25.2 ps. The margins
# allow for that difference.

source [file dirname [info script]]/repair_cells.tcl

set setup_margin $::env(GRT_REPAIR_SETUP_MARGIN)
set hold_margin  $::env(GRT_REPAIR_HOLD_MARGIN)
set slew_margin  $::env(GRT_REPAIR_SLEW_MARGIN)

set cells_before [placement_snapshot]
global_route -start_incremental
# insert_buffer stops in the detailed placer (SIGFPE in
# Opendp::pointOffMacro) unless the placer has read the design, which
# check_placement does while the placement is still legal.
check_placement
if {[info exists ::env(REPAIR_OUTPUT_BUFFERS)]} {
    buffer_output_ports $::env(REPAIR_OUTPUT_BUFFERS) $::env(REPAIR_OUTPUT_BUFFER_CELL)
}
if {[info exists ::env(REPAIR_CLOCK_RELAY_UM)]} {
    relay_clock_nets $::env(REPAIR_CLOCK_RELAY_UM)
}

# Delay cells are for hold only: as repeaters they were the slowest
# cells on the paths that they joined (top_final_9's ECO).
set delay_cells [get_lib_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}]
set_dont_use $delay_cells
repair_design -slew_margin $slew_margin -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(CTS_REPAIR_TNS) -max_passes 8
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

legalize_changed $cells_before
global_route -end_incremental -congestion_report_file $out_dir/5_1_grt_repair_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_repaired
