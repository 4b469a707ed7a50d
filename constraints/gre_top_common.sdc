# ------------------------------------------------------------------
# gre_top_common.sdc  Top clocks, ports, crossings and derates
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan controls are static within a mode. The BIST enable is sampled
# by one register at each level before it reaches a controller, memory
# or port gate, so the mbist mode and implementation leave it free and
# time it against the test ports' budget.
set_case_analysis $test_mode    [get_ports test_mode]
set_case_analysis $test_scan_en [get_ports test_scan_en]
if {$test_mbist_en ne "free"} {
    set_case_analysis $test_mbist_en [get_ports test_mbist_en]
}

# ------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# A slice's timing view gives each input a setup and hold time that does
# not depend on the edge it is given, and no slew limit, so the top saw
# neither the time nor the limit of a slow edge into a slice. In
# top_final_12, 163 slice inputs had more than 320 ps at SS (worst
# 809.5 ps), and flat timing missed by 94.3 ps on one of them
# (u_slice_1/test_scan_in[5], 530 ps), which the top read as met. The
# design's limit, which holds at every pin, is the kit's limit of the
# cells behind the slice pins.
set_max_transition 320 [current_design]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging memories have a typical view only. The slice views are
# written for each corner and take the plain derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# ------------------------------------------------------------------
# Port references
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# Test ports and the core reset carry half of the clock period outside.
set half_period [expr {round(0.5 * $core_period)}]

# ------------------------------------------------------------------
# Network
# ------------------------------------------------------------------

set net_inputs [get_ports {
    net_ghost_valid
    net_ghost_last
    net_ghost_data*
    net_ghost_step*
    net_halo_ready
}]
set net_outputs [get_ports {
    net_ghost_ready
    net_ghost_credit
    net_halo_valid
    net_halo_last
    net_halo_data*
    net_halo_dest*
    net_halo_index*
}]
set_input_delay  {*}$core_outside -max 460 $net_inputs
set_input_delay  {*}$core_outside -min 0   $net_inputs
set_output_delay {*}$core_outside -max 460 $net_outputs
set_output_delay {*}$core_outside -min 0   $net_outputs

# ------------------------------------------------------------------
# Spreader and interpolator
# ------------------------------------------------------------------

set brick_inputs [get_ports {
    spr_brick_valid
    spr_brick_last
    spr_brick_data*
    itp_brick_ready
}]
set brick_outputs [get_ports {
    spr_brick_ready
    itp_brick_valid
    itp_brick_last
    itp_brick_data*
}]
set_input_delay  {*}$core_outside -max 370 $brick_inputs
set_input_delay  {*}$core_outside -min 0   $brick_inputs
set_output_delay {*}$core_outside -max 370 $brick_outputs
set_output_delay {*}$core_outside -min 0   $brick_outputs

# ------------------------------------------------------------------
# FFT engine
# ------------------------------------------------------------------

set fft_inputs [get_ports {
    fft_req_valid
    fft_req_axis*
    fft_req_pair*
    fft_pencil_ready
    fft_pot_valid
    fft_pot_last
    fft_pot_data*
    fft_pot_axis*
    fft_pot_pair*
}]
set fft_outputs [get_ports {
    fft_req_ready
    fft_pencil_valid
    fft_pencil_last
    fft_pencil_data*
    fft_pot_ready
}]
set_input_delay  {*}$core_outside -max 320 $fft_inputs
set_input_delay  {*}$core_outside -min 0   $fft_inputs
set_output_delay {*}$core_outside -max 320 $fft_outputs
set_output_delay {*}$core_outside -min 0   $fft_outputs

# ------------------------------------------------------------------
# APB
# ------------------------------------------------------------------

set apb_inputs [get_ports {
    apb_presetn
    apb_psel
    apb_penable
    apb_pwrite
    apb_paddr*
    apb_pwdata*
}]
set apb_outputs [get_ports {
    apb_prdata*
    apb_pready
    apb_pslverr
}]
set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ------------------------------------------------------------------
# Core reset and test
# ------------------------------------------------------------------

set core_inputs [get_ports {
    test_mode
    test_scan_en
    test_scan_in[1]
    test_scan_in[2]
    test_scan_in[3]
    test_scan_in[4]
    test_scan_in[5]
    test_scan_in[6]
    test_scan_in[7]
    test_mbist_en
}]
set test_outputs [get_ports {
    test_scan_out*
    test_mbist_done
    test_mbist_fail
}]
set_input_delay  {*}$core_outside -max $half_period $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $half_period $test_outputs
set_output_delay {*}$core_outside -min 0            $test_outputs

# Chain 0 begins in gre_regs at a register clocked by apb_pclk (the RTL
# passes test_scan_in[0] to u_regs as its scan_in), so the tester's
# timing of that port counts from the APB registers' clock. Referenced
# to the core clock's register, the input delay carried that register's
# tree latency (585 to 603 ps), which the crossing's
# -ignore_clock_latency bound does not take off an input delay, and the
# path failed by about that latency in func (top_final_7, -287.8 ps at
# global route). In scan shift both clock ports carry the tester clock.
set_input_delay  {*}$apb_outside -max $half_period [get_ports {test_scan_in[0]}]
set_input_delay  {*}$apb_outside -min 0            [get_ports {test_scan_in[0]}]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# core_rst_n asserts the core reset synchronizer and the three pin-edge
# synchronizers directly. It is asynchronous, so its half period outside
# counts from the clock edge itself and not from the registers' mean
# arrival, whose 0.5 ns of tree latency a bound that ignores latency
# would otherwise charge to the path. The bound leaves every
# synchronizer half a period inside the L, so that every handshake
# output falls in the cycle in which core_rst_n falls. The synchronizers
# may release a cycle apart. That is harmless because no input stream is
# ready until the 128-cycle clear after a core reset ends, and no output
# stream has a beat before an input has been accepted.
set_input_delay -clock core_clk -max $half_period [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0            [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]

# Removal against core_clk has no meaning for an asynchronous input,
# because release is retimed by the synchronizer.
set_false_path -hold -from [get_ports core_rst_n]

# apb_presetn asserts the APB reset synchronizer directly and is bound
# to one APB period for the same reason.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]

# Removal against apb_clk is retimed by the synchronizer as well.
set_false_path -hold -from [get_ports apb_presetn]

# ------------------------------------------------------------------
# APB and core crossings
# ------------------------------------------------------------------

# In scan shift both clock ports carry the same tester clock, so the
# crossings are timed as synchronous paths there.
if {$clocks_asynchronous} {
    # Configuration and status cross by a toggle handshake through
    # gre_sync, with the data held still until the far side has
    # sampled it. One core period keeps the data skew below one cycle
    # of the faster clock.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]

    # The same bound applies to the status and MBIST results returning
    # to the APB registers.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]

    # Hold between asynchronous clocks has no fixed edge pair, so the
    # handshake is relied on instead.
    set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

    # Likewise for the paths back to the APB registers.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

    # Status and MBIST results are held still before a read selects them
    # onto apb_prdata, so their path to the port gets one core period on
    # top of the 4.5 ns that the APB master takes outside.
    set_max_delay -ignore_clock_latency [expr {$core_period + 4500}] -from [get_clocks core_clk] -to [get_ports apb_prdata*]
}
