# ------------------------------------------------------------------
# gre_top_scan_shift.sdc  Top constraints for scan shift
# ------------------------------------------------------------------

set core_period         10000
set apb_period          10000
set test_mode           1
set test_scan_en        1
set test_mbist_en       0
set clocks_asynchronous 0

source [file join [file dirname [info script]] gre_top_common.sdc]

# The handshakes' held transfer word and request flags cross from APB
# registers into core registers' functional D pins: config_ghost_bricks
# and config_gates_open, scan flip-flops that take their scan inputs in
# shift, and the first stages of the two request synchronizers, which
# are on no chain. None of them is captured for the shift, and in func
# the handshake holds the data still and the crossing is bounded by
# set_max_delay.
# With both clock ports on the tester clock their hold failed by up to
# 237.6 ps at SS in top_final_9 (APB tree about 240 ps ahead of the
# core's). The shift path between the domains runs through the lock-up
# latch on apb_pclk into a scan input and stays timed, as do the APB
# input ports.
set_false_path -hold \
    -from [get_cells {u_regs/config_transfer* u_regs/config_request* u_regs/snapshot_request*}] \
    -to [get_pins {u_regs/config_ghost_bricks*/D u_regs/config_gates_open*/D
                   u_regs/u_config_request_sync/stage_first*/D
                   u_regs/u_snapshot_request_sync/stage_first*/D}]
