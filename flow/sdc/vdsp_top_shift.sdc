# vdsp_top, scan shift mode (ps, fF)

# clocks, both from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The window macros come with a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Shift holds every chain on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# The tester drives both resets directly during test, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# host port, west
set_input_delay {*}$core -max 565 [get_ports -filter "direction == input" host_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" host_*]
set_output_delay {*}$core -max 565 [get_ports -filter "direction == output" host_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" host_*]

# window fill, south
set_input_delay {*}$core -max 390 [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" fill_*]
set_output_delay {*}$core -max 390 [get_ports -filter "direction == output" fill_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" fill_*]

# AXI4 master, north
set_input_delay {*}$core -max 350 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core -max 350 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" axi_*]

# result stream, east
set_input_delay {*}$core -max 435 [get_ports -filter "direction == input" res_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" res_*]
set_output_delay {*}$core -max 435 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" res_*]

# configuration ring, west
set_input_delay {*}$ring -max 4000 [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set_input_delay {*}$ring -min 0 [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set_output_delay {*}$ring -max 4000 [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_output_delay {*}$ring -min 0 [get_ports -filter "direction == output" {ring_in_* ring_out_*}]

# scan, resets and test, west
# The tester takes 2 ns of the shift cycle each way. The last chain holds the ring
# node's flip-flops alone, so it and the ring reset are driven on ring_clk.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chain_in "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2000 [get_ports [concat scan_en test_mode rst_n $core_chain_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode rst_n $core_chain_in]]
set_output_delay {*}$core -max 2000 [get_ports $core_chain_out]
set_output_delay {*}$core -min 0 [get_ports $core_chain_out]
set_input_delay {*}$ring -max 2000 [get_ports {ring_rst_n scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n scan_in[19]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]

# The ring node keeps a two-flop copy of the core reset on ring_clk. In shift,
# test_mode passes rst_n straight to that copy's first stage, a crossing from
# the tester's clk channel, which holds each value for a whole shift cycle. We
# bound that path by one shift cycle, counted from the tester's clk edge, in
# place of the bound of one core cycle between the clocks below.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]

# The two clocks come from separate tester channels and are not aligned. Paths between
# them are the ring node's handshake, whose synchronizers are not scanned, so we keep
# the functional mode's bound of one core cycle and drop hold on them.
set_max_delay 869.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 869.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
