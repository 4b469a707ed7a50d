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
source [file dirname [info script]]/clock_supply.tcl

set setup_margin $::env(GRT_REPAIR_SETUP_MARGIN)
set hold_margin  $::env(GRT_REPAIR_HOLD_MARGIN)
set slew_margin  $::env(GRT_REPAIR_SLEW_MARGIN)

set cells_before [placement_snapshot]

# The core clock is balanced again on global-route wires before the
# repair, in an incremental route of its own: the balance estimates the
# parasitics after each round, and repair_design in the same incremental
# route then stopped (EST-0104, inconsistent parasitics state, trial
# top_grt_19). The clock relays go in first, since they add buffers to
# the tree.
set relays_done 0
if {[info exists ::env(GRT_CLOCK_BALANCE)] && $::env(GRT_CLOCK_BALANCE)} {
    global_route -start_incremental
    check_placement
    if {[info exists ::env(REPAIR_CLOCK_RELAY_UM)]} {
        relay_clock_nets $::env(REPAIR_CLOCK_RELAY_UM)
        set relays_done 1
    }
    set ::balance_on_global_route 1
    source [file dirname [info script]]/clock_balance.tcl
    move_clock_cells_to_stacks
    legalize_changed $cells_before
    report_clock_cell_stacks
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report_stage_timing 5_1_grt_balanced
    set cells_before [placement_snapshot]
}

global_route -start_incremental
# insert_buffer stops in the detailed placer (SIGFPE in
# Opendp::pointOffMacro) unless the placer has read the design, which
# check_placement does while the placement is still legal.
check_placement
if {[info exists ::env(REPAIR_OUTPUT_BUFFERS)]} {
    buffer_output_ports $::env(REPAIR_OUTPUT_BUFFERS) $::env(REPAIR_OUTPUT_BUFFER_CELL)
}
if {[info exists ::env(REPAIR_CLOCK_RELAY_UM)] && !$relays_done} {
    relay_clock_nets $::env(REPAIR_CLOCK_RELAY_UM)
}
if {[info exists ::env(REPAIR_TIE_FANOUT)] && $::env(REPAIR_TIE_FANOUT)} {
    repair_tie_cells
}

# Delay cells are for hold only: as repeaters they were the slowest
# cells on the paths that they joined (top_final_9's ECO).
set delay_cells [get_lib_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}]
set_dont_use $delay_cells
# The flow's constraints hold the test ports at 0, and the timer gives
# a net under a constant no slew, so repair_design left the test nets
# alone: sign-off, which reads slews on them too, found u_slice_3's
# test_mode at 450.9 ps and the scan enables of two ingress gates at
# 344 to 358 ps against 320 ps in top_final_14. Design repair runs with
# the ports listed in REPAIR_FREE_PORTS free, and their constants come
# back for timing repair.
set free_ports {}
if {[info exists ::env(REPAIR_FREE_PORTS)]} {
    set free_ports [get_ports $::env(REPAIR_FREE_PORTS)]
}
set held {}
foreach port $free_ports {
    set value [sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]]
    if {$value in {0 1}} {
        lappend held $port $value
        unset_case_analysis $port
    }
}
puts "[expr {[llength $held] / 2}] ports free for design repair"
repair_design -slew_margin $slew_margin -cap_margin 20
foreach {port value} $held {
    set_case_analysis $value $port
}
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(CTS_REPAIR_TNS) -max_passes 8
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

legalize_changed $cells_before
global_route -end_incremental -congestion_report_file $out_dir/5_1_grt_repair_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_repaired
