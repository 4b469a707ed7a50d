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

# In shift every scan flip-flop takes its scan input, so the paths from
# the APB registers into the core registers' functional D pins are not
# captured: they are the handshakes' held transfer words and request
# flags, whose core-side registers (config_ghost_bricks and the
# synchronizers' first stages) are timed in func, where the handshake
# holds the data still. With both clock ports on the tester clock their
# hold failed by up to 237.6 ps at SS in top_final_9 (APB tree about
# 240 ps ahead of the core's). The shift path between the domains runs
# through the lock-up latch on apb_pclk into a scan input, and stays
# timed.
set_false_path -hold -from [get_clocks apb_clk] -to [get_pins -hierarchical */D]
