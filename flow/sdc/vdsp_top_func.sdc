# vdsp_top, functional mode (ps, fF)

# clocks
create_clock -name clk -period 869.5 [get_ports clk]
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

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# scan and test, west
# The last chain holds the ring node's flip-flops alone, so its ends are
# timed against ring_clk, as in the shift mode.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 435 [get_ports [concat {scan_en test_mode} $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat {scan_en test_mode} $core_scan_in]]
set_output_delay {*}$core -max 435 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 435 [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 435 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]

# scan_in feeds only the chains and, through each lane, the register that drives
# scan_out, and it is held still outside shift, so we leave its late paths to the
# shift mode. Its early paths stay, so that the layout mends their hold for shift too.
set_false_path -setup -from [get_ports {scan_in[*]}]

# The chains' last flip-flops drive scan_out, which only the shift mode reads, so we
# leave these paths to that mode.
set_false_path -to [get_ports {scan_out[*]}]

# Both resets are asserted at any time and enter two-flop synchronizers, one for each
# clock. We bound the wire to the first stage by one core cycle, and drop hold there
# because the synchronizer, not timing, settles the sample. rst_n also gates the three
# AXI valids at the pins, and the same bound, less their output delay, holds that path.
set_max_delay 869.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Every path between clk and ring_clk belongs to the ring node's handshake. The request,
# the acknowledge and the copy of the core reset each enter a two-flop synchronizer, and
# the frame and the read value hold still while their qualifier is synchronized. We
# bound these paths by one core cycle, so that held data settles before its qualifier
# can be seen, and drop hold on them.
set_max_delay 869.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 869.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
