# Top level settings, by stage

# views
set lane_cell vdsp_lane
set macro_cells {fakeram7_64x256}
# The lane's Liberty name holds %s for the corner.
set block_views [list $::env(LANE_DIR)/$lane_cell.lef $::env(LANE_DIR)/${lane_cell}_%s.lib]

# floorplan
# The outline follows from the lane's size: the west column, four lanes
# with their channels and the east column across, and the band, a lane and
# the north strip up.
set core_margin 1.08
set west_column 60.0
set east_column 44.0
set south_band 110.0
set north_strip 10.0
set lane_channel 12.0
set pin_file $flow_dir/pins/vdsp_top.pins

# Lanes sit on a grid that keeps their pins on the top's tracks.
set lane_grid_x 0.432
set lane_grid_y 0.192

# window macros
# Pair k stands under lane k. The indices of pair and half are the first
# and second bracketed numbers of the instance name.
set window_cell fakeram7_64x256

# Rows are cut 3 um from the sides of a macro, which leaves room for the
# pins' access on the side that carries them, and 1.08 um above and below.
set macro_halo_x 3.0
set macro_halo_y 1.08
set window_pin_keepout 5.0

# placement regions
# Both result buffers are fed from the SAD reduction in the band and leave
# on a side edge, so each is held in its column's south end, beside the
# band and its pins. Left to itself, the placer pulled their output
# registers 0.2 to 0.5 mm away from the pins. The AXI pin registers, those
# of the write slice and the read capture, are held in the north strip
# under their pins, and the host operation port beside its pins, for the
# same reason. Boxes are Tcl expressions over the floorplan, and patterns match
# instance names without their escapes, with ? standing for a bracket.
#
# The regions keep all other cells out, so those of the window are small. The
# row registers of each window macro take its read data, which
# leaves the macro late, so they stand beside its pins, in the gap between the
# two macros of the pair. Left to itself, the placer put them up to 320 um from
# their macros.
set result_region_width 24.0
set host_region_width 24.0
set host_region_height 78.0
set window_inner_x 38.5
set window_top 47.9
set row_region_width 16.0
set placement_regions {
  host_result_corner {$core_margin $core_margin {$core_margin + $result_region_width} {$lane_y0 - $macro_halo_y}}
    {u_host_result.*}
  result_corner {{$core_x1 - $result_region_width} $core_margin $core_x1 {$lane_y0 - $macro_halo_y}}
    {u_res_result.*}
  axi_pin_strip {$lane_x0 {$lane_y1 + $macro_halo_y} $lane_x1 $core_y1}
    {u_axi_master.u_write.u_w_slice.* u_axi_master.u_read.rdata_q* u_axi_master.u_read.rresp_q*
     u_axi_master.u_read.rvalid_q* u_axi_master.u_read.u_capture_gate*
     u_axi_master.u_read.rready_q*}
  host_operation {$core_margin $lane_y0 {$core_margin + $host_region_width} {$lane_y0 + $host_region_height}}
    {u_host_if.*}
  window_rows_0w {{[lindex $lane_x 0] + $window_inner_x} $core_margin {[lindex $lane_x 0] + $window_inner_x + $row_region_width} $window_top}
    {u_window.g_row?0?.*}
  window_rows_0e {{[lindex $lane_x 0] + $lane_width - $window_inner_x - $row_region_width} $core_margin {[lindex $lane_x 0] + $lane_width - $window_inner_x} $window_top}
    {u_window.g_row?4?.*}
  window_rows_1w {{[lindex $lane_x 1] + $window_inner_x} $core_margin {[lindex $lane_x 1] + $window_inner_x + $row_region_width} $window_top}
    {u_window.g_row?1?.*}
  window_rows_1e {{[lindex $lane_x 1] + $lane_width - $window_inner_x - $row_region_width} $core_margin {[lindex $lane_x 1] + $lane_width - $window_inner_x} $window_top}
    {u_window.g_row?5?.*}
  window_rows_2w {{[lindex $lane_x 2] + $window_inner_x} $core_margin {[lindex $lane_x 2] + $window_inner_x + $row_region_width} $window_top}
    {u_window.g_row?2?.*}
  window_rows_2e {{[lindex $lane_x 2] + $lane_width - $window_inner_x - $row_region_width} $core_margin {[lindex $lane_x 2] + $lane_width - $window_inner_x} $window_top}
    {u_window.g_row?6?.*}
  window_rows_3w {{[lindex $lane_x 3] + $window_inner_x} $core_margin {[lindex $lane_x 3] + $window_inner_x + $row_region_width} $window_top}
    {u_window.g_row?3?.*}
  window_rows_3e {{[lindex $lane_x 3] + $lane_width - $window_inner_x - $row_region_width} $core_margin {[lindex $lane_x 3] + $lane_width - $window_inner_x} $window_top}
    {u_window.g_row?7?.*}
}

# taps
# Row pieces under 14 um, as in the channels between lanes, get no tap and
# are dropped, so those channels carry wires only.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_row_min_width 14.0

# scan
set scan_enable_port scan_en
set scan_skip_patterns {*_sync.stage1_q* *_sync.stage2_q*}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# The top's timed wires are long and run on M4 to M7, so signal wires are
# estimated on M4 and M5 rather than with the platform's average, which is
# weighted by short M2 and M3 wires and has 1.6 times M4's resistance.
set signal_wire_layers {M4 M5}

# power grid
# Sign-off read 8.09% of static drop on VDD at the lanes' supply terminals
# with M5 every 10.8 um, M7 every 21.6 um and the M8 and M9 meshes every
# 25 um, against the top's 2% share. M7 every 10.8 um lays the same straps
# over every lane (the lane pitch, 140.4 um, is 13 of its pitches), M8 and
# M9 every 5.4 um feed them, and M5 every 5.4 um serves the cells south of
# the lanes; the 1.6 um mesh straps keep the deck's 1 um between wide M8 and
# M9 shapes. Our grid study read 0.90% at a lane and 1.13% at a cell on the
# top so laid out (run record "Supply grid of the top"). M8 and M9 carry no
# signal at the top.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m5_strap_offset 2.0
set m6_strap_width 0.288
set m6_strap_pitch 10.8
set m6_strap_offset 2.0
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 5.0
set mesh_width 1.6
set mesh_pitch 5.4
set mesh_offset 6.0
set window_strap_width 0.12
set window_strap_pitch 5.4
set window_strap_offset 1.0

# placement
set place_density 0.62
set setup_margin 0.0

# lane crossings
set crossing_max_pins 8
set crossing_buffer BUFx4f_ASAP7_75t_R
set crossing_foot_depth 3.0

# port buffers
# Inputs that timing repair leaves bare get this buffer again. test_mode, which
# the functional mode holds by case analysis, is left as it is.
set port_buffer_cell BUFx2_ASAP7_75t_R
set constant_inputs {test_mode}

# scan chains
# Three chains on clk and one on ring_clk, from scan_in[16] to [19] to the
# cells that drive scan_out[16] to [19]. The lanes' chains pass through the
# other sixteen ports.
set scan_chains {
  {16 scan_in[16] scan_out[16] clk}
  {17 scan_in[17] scan_out[17] clk}
  {18 scan_in[18] scan_out[18] clk}
  {19 scan_in[19] scan_out[19] ring_clk}
}
set scan_strip_height 10.8

# clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
# The top's tree is deep (12 to 23 levels, latencies of 414 to 725 ps at SS
# after the tree), and 5% derates on both sides of a port path cost it some
# 0.1 of that latency in setup and, through hold buffers, about as much
# again. Larger buffers and a clock slew limit of 55 ps in the tree's session
# (sign-off's is 60 ps at typical; the builder aims under it) gave 377 to
# 700 ps and a worst setup slack after the tree's repair of +1.3 ps, against
# +0.6 ps, on the same placement.
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_max_slew 55.0
set hold_margin 10.0
set route_setup_margin 10.0
# Input ports whose hold buffers are sized again on the global routes, and
# whose registers' hold buffers the routed stage may move. The window fill's
# inputs are left out: their paths miss setup, if at all, with 30 ps of hold
# or more to spare at FF in sign-off, and with them the global route stage
# put some 18,000 SLVT hold buffers into the band, after which sign-off read
# 22 pins over the slew limit at SS, against 3 without.
set port_hold_inputs {host_*}
# Hold buffers on those paths and in the routed repairs are SLVT: at SS an
# RVT BUFx2 there costs 2.5 to 3 times the hold that it gives at FF, an
# SLVT one 2 times (sign-off's path reports of the top's layouts).
set hold_buffer_pattern *_SL

# Decap cells placed after routing can break spacing to the wires, so the
# gaps take plain fillers only, of each threshold voltage so that the implant
# layers stay continuous along the rows.
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# routed repair
set eco_setup_margin 5.0
set eco_hold_margin 5.0
set eco_hold_at_any_cost 1
