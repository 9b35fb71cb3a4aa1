# vdsp_lane, scan shift mode (ps, fF)

# clock, from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The vector file macros come with a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Shift holds every chain on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# functional ports, as in the functional mode
set_input_delay {*}$core -max 435 [get_ports {rst_n lane_id[*] ctl_* load_data[*] west_in[*] east_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n lane_id[*] ctl_* load_data[*] west_in[*] east_in[*]}]
set_output_delay {*}$core -max 435 [get_ports {store_data[*] sad_partial[*] west_out[*] east_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {store_data[*] sad_partial[*] west_out[*] east_out[*]}]

# The chains reach the lane straight from the top's west pins, where the tester takes
# 2 ns of the shift cycle, so we leave the outside 3 ns each way.
set_input_delay {*}$core -max 3000 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
