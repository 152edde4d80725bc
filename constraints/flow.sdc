create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the test pins switch only between 100 MHz test cycles, and sign-off holds them by mode, so placement and repair give them ten cycles
set_multicycle_path -setup 10 -from [get_ports {tst_mode tst_scan_en}]
set_multicycle_path -hold 9 -from [get_ports {tst_mode tst_scan_en}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean register clock arrival
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_TCL)
}
set outside [at_mean_arrival clk]

# read channel and reset, west edge
set west_inputs [get_ports {rst_n rc_in_valid rc_in_last rc_in_data[*] rc_out_ready}]
set west_outputs [get_ports {rc_in_ready rc_out_valid rc_out_last rc_out_data[*]}]
set_input_delay {*}$outside -max 380 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 380 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# buffer manager, north edge
set north_inputs [get_ports {bm_tvalid bm_tlast bm_tuser bm_tdata[*]}]
set north_outputs [get_ports bm_tready]
set_input_delay {*}$outside -max 470 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 470 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# test and bist pins, south edge
set south_inputs [get_ports {tst_mode tst_scan_en tst_scan_in[*] tst_bist_start}]
set south_outputs [get_ports {tst_scan_out[*] tst_bist_done tst_bist_fail}]
set_input_delay {*}$outside -max 470 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 470 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
