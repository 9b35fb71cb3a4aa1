# vdsp_lane, functional mode (ps, fF)

# clock
create_clock -name clk -period 869.5 [get_ports clk]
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

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The session that writes the lane's timing views leaves the clock undriven, since a
# driver on the clock port would be counted into every arc of the views.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

set_load 10 [all_outputs]

# budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every lane port is one flip-flop on each side of the boundary: the top's broadcast,
# rotator and capture flip-flops in the band for the south ports, the neighbour's
# exchange flip-flops across the 12 um channel for the east and west ones. We give each
# side half the cycle. Both sides deduct the 25 ps of uncertainty, which leaves 25 ps
# for the wire between the pins and for the levels' clock arrivals to differ.

# operations, loads and reset from the band, south
set_input_delay {*}$core -max 435 [get_ports {rst_n lane_id[*] ctl_* load_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n lane_id[*] ctl_* load_data[*]}]

# store data and partial sums to the band, south
set_output_delay {*}$core -max 435 [get_ports {store_data[*] sad_partial[*]}]
set_output_delay {*}$core -min 0 [get_ports {store_data[*] sad_partial[*]}]

# neighbour exchange, west and east
set_input_delay {*}$core -max 435 [get_ports {west_in[*] east_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {west_in[*] east_in[*]}]
set_output_delay {*}$core -max 435 [get_ports {west_out[*] east_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {west_out[*] east_out[*]}]

# scan and test, south
set_input_delay {*}$core -max 435 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 435 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The lane's timing views keep the scan inputs' arcs, since the top times its chains
# through the lanes in its own shift mode.
if {![info exists ::timing_views]} {
  # scan_in feeds only the chains and the register that drives scan_out, and it is
  # held still outside shift, so we leave its late paths to the shift mode. Its
  # early paths stay, so that the layout mends their hold for shift too.
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# The chains' last flip-flops drive scan_out, which only the shift mode reads, so we
# leave these paths to that mode.
set_false_path -to [get_ports {scan_out[*]}]
