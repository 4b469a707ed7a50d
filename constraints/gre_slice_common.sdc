# ------------------------------------------------------------------
# gre_slice_common.sdc  Slice clocks, ports and derates for all modes
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# The scan enable is static within a mode. The top drives test_mode
# from its CONFIG.GATES_OPEN register as well as from its port, so
# outside scan shift it is a timed input to the clock gates' test
# enables. The BIST enable is sampled by one register at each level
# before it reaches a controller or memory, so the mbist mode and
# implementation leave it free and time it against the test ports'
# budget.
set_case_analysis $test_scan_en [get_ports test_scan_en]
foreach control {test_mode test_mbist_en} {
    if {[set $control] ne "free"} {
        set_case_analysis [set $control] [get_ports $control]
    }
}

# ------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------

# A timing model written with a driving cell counts that cell into
# every arc, so the views are written without one.
if {![info exists timing_model_view] || !$timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The banks have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------
# Boundary budgets
# ------------------------------------------------------------------

# Every slice port is registered on both sides, so a hop between the
# top and a slice is one register-to-register cycle. The top takes 60%
# of it (545 ps at 909 ps) for its clock-to-output, the wire across the
# arm and its setup, and leaves the slice 364 ps between its port and
# its register.
set boundary_delay [expr {round(0.6 * $core_period)}]

# Test ports carry half of the clock period outside the slice.
set test_delay [expr {round(0.5 * $core_period)}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set test_inputs  [get_ports {test_mode test_scan_en test_scan_in* test_mbist_en}]
set test_outputs [get_ports {test_scan_out* test_mbist_done test_mbist_fail*}]

set data_inputs [get_ports {
    core_reset_n
    config_slice*
    write_*
    read_*
    halo_credit
}]
set data_outputs [get_ports {
    result_*
    halo_valid
    halo_face*
    halo_index*
    halo_data*
}]

# ------------------------------------------------------------------
# Write, read and configuration inputs
# ------------------------------------------------------------------

set_input_delay {*}$outside -max $boundary_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# ------------------------------------------------------------------
# Result and halo outputs
# ------------------------------------------------------------------

set_output_delay {*}$outside -max $boundary_delay $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# ------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------

set_input_delay {*}$outside -max $test_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_delay $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
