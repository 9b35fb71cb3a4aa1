# Lane partition settings, by stage

# views
set macro_cells {fakeregfile_64x64}
set block_views {}

# floorplan
# 2339 sites by 842 rows give a core of 126.3 x 227.3 um (1:1.80).
set core_sites 2339
set core_rows 842
set core_margin 1.08
set pin_file $flow_dir/pins/vdsp_lane.pins

# vector file macros
# Bank b of column g stands in row b of column g, counted from the north
# edge down. The indices are the first and second bracketed numbers of the
# instance name, in the order given here.
set regfile_cell fakeregfile_64x64
set regfile_index_order {bank column}
set regfile_channel 20.0
set regfile_stack_gap 0.1

# Rows are cut 3 um from the sides of a macro, which leaves room for the
# pins' access on the side that carries them, and 1.08 um above and below.
set macro_halo_x 3.0
set macro_halo_y 1.08

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_enable_port scan_en
set scan_skip_patterns {*_sync.stage1_q* *_sync.stage2_q*}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# power grid
# The lane's share of the supply drop is 1%. Sign-off draws each vector file
# macro's current at the macro's centre, so the straps over the macros are
# wide pairs, 2 um apart, with one pair astride each centre; with straps
# every 10.8 um and thin macro straps the drop was 2.3%, and with this grid
# 0.61% (runs/signoff/vdsp_lane_grid_trials.txt).
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 2.7
set m5_strap_offset 2.0
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m6_strap_offset 2.0
set regfile_strap_width 0.312
set regfile_strap_spacing 0.1
set regfile_strap_pitch 2.0
set regfile_strap_offset 1.974

# placement
set place_density 0.66
set setup_margin 0.0

# scan chains
# Four chains on clk, each from scan_in[n] to the flip-flop that drives
# scan_out[n], over strips of 5.4 um (twenty rows).
set scan_chains {
  {0 scan_in[0] scan_out[0] clk}
  {1 scan_in[1] scan_out[1] clk}
  {2 scan_in[2] scan_out[2] clk}
  {3 scan_in[3] scan_out[3] clk}
}
set scan_strip_height 5.4

# clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin 10.0
set route_setup_margin 10.0

# fillers
# Decap cells placed after routing can break spacing to the wires, so the
# gaps take plain fillers only, of each threshold voltage so that the implant
# layers stay continuous along the rows.
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# routed repair
set eco_setup_margin 5.0
set eco_hold_margin 5.0
