// Cluny-VDSP top level
//
// Instructions from the host port pass the queue and the issue logic, whose
// issue record reaches the four lanes through one more register under each
// lane. The window, rotator, AXI master and SAD reduction serve the lanes'
// load, store and result pins, and the ring node runs on its own clock.
module vdsp_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // host operations and scalar results
  input  logic          host_op_valid,
  output logic          host_op_ready,
  input  logic [31:0]   host_op_insn,
  input  logic [63:0]   host_op_scalar,
  output logic          host_res_valid,
  input  logic          host_res_ready,
  output logic [63:0]   host_res_data,

  // window fill
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [5:0]    fill_row,
  input  logic          fill_half,
  input  logic [1023:0] fill_data,

  // result stream
  output logic          res_valid,
  input  logic          res_ready,
  output logic [127:0]  res_data,

  // AXI4 write address
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic [3:0]    axi_awcache,
  output logic [2:0]    axi_awprot,

  // AXI4 write data
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [511:0]  axi_wdata,
  output logic [63:0]   axi_wstrb,
  output logic          axi_wlast,

  // AXI4 write response
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,

  // AXI4 read address
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  output logic [3:0]    axi_arcache,
  output logic [2:0]    axi_arprot,

  // AXI4 read data
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [511:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // configuration ring
  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  output logic [47:0]   ring_out_data,

  // scan and test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  import vdsp_pkg::*;

  // core reset
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // host port and queue
  logic [3:0]  queue_count;
  logic        capture_valid;
  logic [31:0] capture_insn;
  logic [63:0] capture_scalar;
  logic        pop;
  logic        head_valid;
  logic [31:0] head_insn;
  logic [63:0] head_scalar;
  logic [31:0] follow_insn;

  host_if u_host_if (
    .clk(clk),
    .rst_n(core_rst_n),
    .host_op_valid(host_op_valid),
    .host_op_ready(host_op_ready),
    .host_op_insn(host_op_insn),
    .host_op_scalar(host_op_scalar),
    .queue_count(queue_count),
    .capture_valid(capture_valid),
    .capture_insn(capture_insn),
    .capture_scalar(capture_scalar)
  );

  op_queue u_op_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(capture_valid),
    .in_insn(capture_insn),
    .in_scalar(capture_scalar),
    .pop(pop),
    .count(queue_count),
    .head_valid(head_valid),
    .head_insn(head_insn),
    .head_scalar(head_scalar),
    .follow_insn(follow_insn)
  );

  // issue logic
  logic        bc_valid;
  logic [2:0]  bc_unit;
  logic [8:0]  bc_func;
  logic [4:0]  bc_vd;
  logic [4:0]  bc_vs1;
  logic [4:0]  bc_vs2;
  logic [1:0]  bc_delay1;
  logic [1:0]  bc_delay2;
  logic [2:0]  bc_chunk;
  logic [7:0]  bc_scalar;
  logic        window_load_block;
  logic        window_load_start;
  logic [5:0]  window_load_row;
  logic [6:0]  window_load_offset;
  logic        sad_busy;
  logic        sad_start;
  logic        sad_to_stream;
  logic [63:0] sad_tag;
  logic [1:0]  sad_delay;
  logic        fence_start;
  logic [63:0] fence_tag;
  logic        host_credit_return;
  logic        res_credit_return;
  logic        axi_cmd_valid;
  logic        axi_cmd_store;
  logic [4:0]  axi_cmd_reg;
  logic [39:0] axi_cmd_addr;
  logic        axi_cmd_done;
  logic        axi_load_request;
  logic [4:0]  axi_load_reg;
  logic [2:0]  axi_load_chunk;
  logic        axi_load_grant;
  logic        axi_store_request;
  logic [4:0]  axi_store_reg;
  logic [2:0]  axi_store_chunk;
  logic        axi_store_grant;
  logic        issued_pulse;

  issue_ctl u_issue_ctl (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_insn(head_insn),
    .head_scalar(head_scalar),
    .follow_insn(follow_insn),
    .pop(pop),
    .bc_valid(bc_valid),
    .bc_unit(bc_unit),
    .bc_func(bc_func),
    .bc_vd(bc_vd),
    .bc_vs1(bc_vs1),
    .bc_vs2(bc_vs2),
    .bc_delay1(bc_delay1),
    .bc_delay2(bc_delay2),
    .bc_chunk(bc_chunk),
    .bc_scalar(bc_scalar),
    .window_load_block(window_load_block),
    .window_load_start(window_load_start),
    .window_load_row(window_load_row),
    .window_load_offset(window_load_offset),
    .sad_busy(sad_busy),
    .sad_start(sad_start),
    .sad_to_stream(sad_to_stream),
    .sad_tag(sad_tag),
    .sad_delay(sad_delay),
    .fence_start(fence_start),
    .fence_tag(fence_tag),
    .host_credit_return(host_credit_return),
    .res_credit_return(res_credit_return),
    .axi_cmd_valid(axi_cmd_valid),
    .axi_cmd_store(axi_cmd_store),
    .axi_cmd_reg(axi_cmd_reg),
    .axi_cmd_addr(axi_cmd_addr),
    .axi_cmd_done(axi_cmd_done),
    .axi_load_request(axi_load_request),
    .axi_load_reg(axi_load_reg),
    .axi_load_chunk(axi_load_chunk),
    .axi_load_grant(axi_load_grant),
    .axi_store_request(axi_store_request),
    .axi_store_reg(axi_store_reg),
    .axi_store_chunk(axi_store_chunk),
    .axi_store_grant(axi_store_grant),
    .issued_pulse(issued_pulse)
  );

  // SAD reduction and result buffers
  logic [LANES*SAD_LANE_BITS-1:0] sad_partial;
  logic                           host_write_valid;
  logic [63:0]                    host_write_data;
  logic                           res_write_valid;
  logic [127:0]                   res_write_data;

  sad_reduce u_sad_reduce (
    .clk(clk),
    .rst_n(core_rst_n),
    .sad_start(sad_start),
    .sad_to_stream(sad_to_stream),
    .sad_tag(sad_tag),
    .sad_delay(sad_delay),
    .fence_start(fence_start),
    .fence_tag(fence_tag),
    .sad_busy(sad_busy),
    .sad_partial(sad_partial),
    .host_write_valid(host_write_valid),
    .host_write_data(host_write_data),
    .res_write_valid(res_write_valid),
    .res_write_data(res_write_data)
  );

  result_buffer #(
    .WIDTH(64),
    .DEPTH(8)
  ) u_host_result (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_valid(host_write_valid),
    .write_data(host_write_data),
    .out_valid(host_res_valid),
    .out_ready(host_res_ready),
    .out_data(host_res_data),
    .credit_return(host_credit_return)
  );

  result_buffer #(
    .WIDTH(128),
    .DEPTH(8)
  ) u_res_result (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_valid(res_write_valid),
    .write_data(res_write_data),
    .out_valid(res_valid),
    .out_ready(res_ready),
    .out_data(res_data),
    .credit_return(res_credit_return)
  );

  // AXI master
  logic [3:0]                 cfg_axi_cache;
  logic [2:0]                 cfg_axi_prot;
  logic                       axi_read_error;
  logic                       axi_write_error;
  logic                       axi_load_valid;
  logic [LANES*LANE_BITS-1:0] axi_load_data;
  logic [LANES*LANE_BITS-1:0] store_data;

  axi_master u_axi_master (
    .clk(clk),
    .rst_n(core_rst_n),
    .bus_rst_n(rst_n),
    .scan_en(scan_en),
    .axi_cmd_valid(axi_cmd_valid),
    .axi_cmd_store(axi_cmd_store),
    .axi_cmd_reg(axi_cmd_reg),
    .axi_cmd_addr(axi_cmd_addr),
    .axi_cmd_done(axi_cmd_done),
    .axi_load_request(axi_load_request),
    .axi_load_reg(axi_load_reg),
    .axi_load_chunk(axi_load_chunk),
    .axi_load_grant(axi_load_grant),
    .axi_load_valid(axi_load_valid),
    .axi_load_data(axi_load_data),
    .axi_store_request(axi_store_request),
    .axi_store_reg(axi_store_reg),
    .axi_store_chunk(axi_store_chunk),
    .axi_store_grant(axi_store_grant),
    .store_data(store_data),
    .cfg_axi_cache(cfg_axi_cache),
    .cfg_axi_prot(cfg_axi_prot),
    .axi_read_error(axi_read_error),
    .axi_write_error(axi_write_error),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  // search window and rotator
  logic                       row_valid;
  logic [2047:0]              row_data;
  logic [6:0]                 row_offset;
  logic [LANES*LANE_BITS-1:0] load_data;

  window u_window (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_row(fill_row),
    .fill_half(fill_half),
    .fill_data(fill_data),
    .window_load_start(window_load_start),
    .window_load_row(window_load_row),
    .window_load_offset(window_load_offset),
    .window_load_block(window_load_block),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_offset(row_offset)
  );

  rotator u_rotator (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_offset(row_offset),
    .axi_load_valid(axi_load_valid),
    .axi_load_data(axi_load_data),
    .load_data(load_data)
  );

  // configuration ring and registers
  logic        ring_request;
  logic        request_read;
  logic [7:0]  request_address;
  logic [6:0]  request_data;
  logic        core_ack;
  logic [31:0] read_value;

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .ring_request(ring_request),
    .request_read(request_read),
    .request_address(request_address),
    .request_data(request_data),
    .core_ack(core_ack),
    .read_value(read_value)
  );

  cfg_regs u_cfg_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_request(ring_request),
    .request_read(request_read),
    .request_address(request_address),
    .request_data(request_data),
    .core_ack(core_ack),
    .read_value(read_value),
    .axi_read_error(axi_read_error),
    .axi_write_error(axi_write_error),
    .issued_pulse(issued_pulse),
    .cfg_axi_cache(cfg_axi_cache),
    .cfg_axi_prot(cfg_axi_prot)
  );

  // broadcast stage 2, one copy under each lane
  logic [LANES-1:0]       lane_rst_n;
  logic [LANES-1:0]       ctl_valid;
  logic [LANES-1:0][2:0]  ctl_unit;
  logic [LANES-1:0][8:0]  ctl_func;
  logic [LANES-1:0][4:0]  ctl_vd;
  logic [LANES-1:0][4:0]  ctl_vs1;
  logic [LANES-1:0][4:0]  ctl_vs2;
  logic [LANES-1:0][1:0]  ctl_delay1;
  logic [LANES-1:0][1:0]  ctl_delay2;
  logic [LANES-1:0][2:0]  ctl_chunk;
  logic [LANES-1:0][7:0]  ctl_scalar;

  for (genvar i = 0; i < LANES; i++) begin : g_broadcast
    ctl_broadcast u_broadcast (
      .clk(clk),
      .rst_n(core_rst_n),
      .bc_valid(bc_valid),
      .bc_unit(bc_unit),
      .bc_func(bc_func),
      .bc_vd(bc_vd),
      .bc_vs1(bc_vs1),
      .bc_vs2(bc_vs2),
      .bc_delay1(bc_delay1),
      .bc_delay2(bc_delay2),
      .bc_chunk(bc_chunk),
      .bc_scalar(bc_scalar),
      .lane_rst_n(lane_rst_n[i]),
      .ctl_valid(ctl_valid[i]),
      .ctl_unit(ctl_unit[i]),
      .ctl_func(ctl_func[i]),
      .ctl_vd(ctl_vd[i]),
      .ctl_vs1(ctl_vs1[i]),
      .ctl_vs2(ctl_vs2[i]),
      .ctl_delay1(ctl_delay1[i]),
      .ctl_delay2(ctl_delay2[i]),
      .ctl_chunk(ctl_chunk[i]),
      .ctl_scalar(ctl_scalar[i])
    );
  end

  // lane exchange
  // Each lane talks to its neighbours only, and the outer inputs of lanes 0
  // and 3 read zero.
  logic [LANES-1:0][LANE_BITS-1:0] west_in;
  logic [LANES-1:0][LANE_BITS-1:0] east_in;
  logic [LANES-1:0][LANE_BITS-1:0] west_out;
  logic [LANES-1:0][LANE_BITS-1:0] east_out;

  assign west_in[0] = '0;
  assign east_in[LANES-1] = '0;

  for (genvar i = 1; i < LANES; i++) begin : g_exchange
    assign west_in[i] = east_out[i-1];
    assign east_in[i-1] = west_out[i];
  end

  // lanes, west to east
  vdsp_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .lane_id(2'd0),
    .ctl_valid(ctl_valid[0]),
    .ctl_unit(ctl_unit[0]),
    .ctl_func(ctl_func[0]),
    .ctl_vd(ctl_vd[0]),
    .ctl_vs1(ctl_vs1[0]),
    .ctl_vs2(ctl_vs2[0]),
    .ctl_delay1(ctl_delay1[0]),
    .ctl_delay2(ctl_delay2[0]),
    .ctl_chunk(ctl_chunk[0]),
    .ctl_scalar(ctl_scalar[0]),
    .load_data(load_data[0*LANE_BITS +: LANE_BITS]),
    .store_data(store_data[0*LANE_BITS +: LANE_BITS]),
    .sad_partial(sad_partial[0*SAD_LANE_BITS +: SAD_LANE_BITS]),
    .west_in(west_in[0]),
    .east_in(east_in[0]),
    .west_out(west_out[0]),
    .east_out(east_out[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  vdsp_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .lane_id(2'd1),
    .ctl_valid(ctl_valid[1]),
    .ctl_unit(ctl_unit[1]),
    .ctl_func(ctl_func[1]),
    .ctl_vd(ctl_vd[1]),
    .ctl_vs1(ctl_vs1[1]),
    .ctl_vs2(ctl_vs2[1]),
    .ctl_delay1(ctl_delay1[1]),
    .ctl_delay2(ctl_delay2[1]),
    .ctl_chunk(ctl_chunk[1]),
    .ctl_scalar(ctl_scalar[1]),
    .load_data(load_data[1*LANE_BITS +: LANE_BITS]),
    .store_data(store_data[1*LANE_BITS +: LANE_BITS]),
    .sad_partial(sad_partial[1*SAD_LANE_BITS +: SAD_LANE_BITS]),
    .west_in(west_in[1]),
    .east_in(east_in[1]),
    .west_out(west_out[1]),
    .east_out(east_out[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  vdsp_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .lane_id(2'd2),
    .ctl_valid(ctl_valid[2]),
    .ctl_unit(ctl_unit[2]),
    .ctl_func(ctl_func[2]),
    .ctl_vd(ctl_vd[2]),
    .ctl_vs1(ctl_vs1[2]),
    .ctl_vs2(ctl_vs2[2]),
    .ctl_delay1(ctl_delay1[2]),
    .ctl_delay2(ctl_delay2[2]),
    .ctl_chunk(ctl_chunk[2]),
    .ctl_scalar(ctl_scalar[2]),
    .load_data(load_data[2*LANE_BITS +: LANE_BITS]),
    .store_data(store_data[2*LANE_BITS +: LANE_BITS]),
    .sad_partial(sad_partial[2*SAD_LANE_BITS +: SAD_LANE_BITS]),
    .west_in(west_in[2]),
    .east_in(east_in[2]),
    .west_out(west_out[2]),
    .east_out(east_out[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  vdsp_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .lane_id(2'd3),
    .ctl_valid(ctl_valid[3]),
    .ctl_unit(ctl_unit[3]),
    .ctl_func(ctl_func[3]),
    .ctl_vd(ctl_vd[3]),
    .ctl_vs1(ctl_vs1[3]),
    .ctl_vs2(ctl_vs2[3]),
    .ctl_delay1(ctl_delay1[3]),
    .ctl_delay2(ctl_delay2[3]),
    .ctl_chunk(ctl_chunk[3]),
    .ctl_scalar(ctl_scalar[3]),
    .load_data(load_data[3*LANE_BITS +: LANE_BITS]),
    .store_data(store_data[3*LANE_BITS +: LANE_BITS]),
    .sad_partial(sad_partial[3*SAD_LANE_BITS +: SAD_LANE_BITS]),
    .west_in(west_in[3]),
    .east_in(east_in[3]),
    .west_out(west_out[3]),
    .east_out(east_out[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[19:16] = 4'd0;

  // An instruction accepted into an empty queue at edge A is at the head in
  // cycle A+2. There the issue logic's own check makes it issue at once in
  // an idle machine, so it issues at the end of cycle A+2.
  a_head_at_a2: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    $past(core_rst_n, 2) && $past(host_op_valid && host_op_ready && queue_count == 4'd0 && !capture_valid, 2)
    |-> head_valid && head_insn == $past(host_op_insn, 2));

endmodule
