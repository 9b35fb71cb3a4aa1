// AXI4 master for vector loads and stores
// LOAD and STORE commands wait in a queue of four and are sent in program
// order as one 16-beat burst each. A read address goes out only when every
// earlier store has its write response, and a write address only when every
// earlier load has its last read beat. Every AXI output comes from a flip-flop,
// the valids and readies through an AND gate with a reset, and every AXI input
// ends at the flip-flops of its channel at the north edge.
module axi_master (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          bus_rst_n,
  input  logic          scan_en,

  // commands from the issue logic
  input  logic          axi_cmd_valid,
  input  logic          axi_cmd_store,
  input  logic [4:0]    axi_cmd_reg,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   axi_cmd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          axi_cmd_done,

  // load chunks
  output logic          axi_load_request,
  output logic [4:0]    axi_load_reg,
  output logic [2:0]    axi_load_chunk,
  input  logic          axi_load_grant,
  output logic          axi_load_valid,
  output logic [1023:0] axi_load_data,

  // store chunks, lane i in bits 256i+255 to 256i
  output logic          axi_store_request,
  output logic [4:0]    axi_store_reg,
  output logic [2:0]    axi_store_chunk,
  input  logic          axi_store_grant,
  input  logic [1023:0] store_data,

  // configuration and status
  input  logic [3:0]    cfg_axi_cache,
  input  logic [2:0]    cfg_axi_prot,
  output logic          axi_read_error,
  output logic          axi_write_error,

  // write address channel
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic [3:0]    axi_awcache,
  output logic [2:0]    axi_awprot,

  // write data channel
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [511:0]  axi_wdata,
  output logic [63:0]   axi_wstrb,
  output logic          axi_wlast,

  // write response channel
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,

  // read address channel
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  output logic [3:0]    axi_arcache,
  output logic [2:0]    axi_arprot,

  // read data channel
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [511:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast
);

  // command queue, addresses in 1,024-byte units
  logic          queue_store_q [4];
  logic [29:0]   queue_addr_q [4];
  logic [1:0]    queue_write_q;
  logic [1:0]    queue_read_q;
  logic [2:0]    queue_count_q;
  logic          head_valid;
  logic          head_store;

  // ordering
  logic [2:0]    loads_open_q;
  logic [2:0]    stores_open_q;
  logic          dispatch_load;
  logic          dispatch_store;
  logic          load_last_beat;

  // address channels
  logic          aslice_wvalid;
  logic          arvalid_q;
  logic [29:0]   address_q;
  logic [3:0]    cache_q;
  logic [2:0]    prot_q;

  // write responses
  logic          bvalid_q;
  logic [1:0]    bresp_q;
  logic          bready_q;
  logic          bready_last_q;
  logic          response_in;
  logic [2:0]    stores_open_next;
  logic          write_error_q;
  logic          slice_wvalid;

  // completion
  logic          load_done;
  logic [1:0]    done_waiting_q;
  logic [2:0]    done_total;
  logic          done_q;

  // queue
  assign head_valid = queue_count_q != 3'd0;
  assign head_store = queue_store_q[queue_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= 2'd0;
      queue_read_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_count_q <= queue_count_q + {2'b00, axi_cmd_valid} - {2'b00, dispatch_load | dispatch_store};
      if (axi_cmd_valid) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (dispatch_load || dispatch_store) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_cmd_valid) begin
      queue_store_q[queue_write_q] <= axi_cmd_store;
      queue_addr_q[queue_write_q] <= axi_cmd_addr[39:10];
    end
  end

  // Loads count as open until their last read beat and stores until their
  // write response. The head waits while the other direction has one open.
  assign dispatch_load = head_valid & ~head_store & (stores_open_q == 3'd0) & ~arvalid_q;
  assign dispatch_store = head_valid & head_store & (loads_open_q == 3'd0) & ~aslice_wvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loads_open_q <= 3'd0;
      stores_open_q <= 3'd0;
    end else begin
      loads_open_q <= loads_open_q + {2'b00, dispatch_load} - {2'b00, load_last_beat};
      stores_open_q <= stores_open_next;
    end
  end

  // The ordering rule keeps AW and AR from being valid together, so both
  // channels share one address register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aslice_wvalid <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      aslice_wvalid <= dispatch_store | (aslice_wvalid & ~axi_awready);
      arvalid_q <= dispatch_load | (arvalid_q & ~axi_arready);
    end
  end

  // The register follows the queue head while neither channel is valid, so
  // its enable comes from flip-flops and not from the dispatch decision.
  always_ff @(posedge clk) begin
    if (!aslice_wvalid && !arvalid_q) begin
      address_q <= queue_addr_q[queue_read_q];
      cache_q <= cfg_axi_cache;
      prot_q <= cfg_axi_prot;
    end
  end

  // write responses, recognised one cycle after the edge
  always_ff @(posedge clk) begin
    bvalid_q <= axi_bvalid;
    bresp_q <= axi_bresp;
  end

  assign response_in = bvalid_q & bready_last_q;
  assign stores_open_next = stores_open_q + {2'b00, dispatch_store} - {2'b00, response_in};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      bready_last_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      bready_q <= stores_open_next != 3'd0;
      bready_last_q <= bready_q;
      write_error_q <= response_in & (bresp_q != 2'b00);
    end
  end

  // A load and a store can complete in one cycle, so one of them is held
  // back and reported in a later cycle.
  assign done_total = {1'b0, done_waiting_q} + {2'b00, load_done} + {2'b00, response_in};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      done_waiting_q <= 2'd0;
    end else begin
      done_q <= done_total != 3'd0;
      done_waiting_q <= (done_total != 3'd0) ? done_total[1:0] - 2'd1 : 2'd0;
    end
  end

  // read side
  axi_read u_read (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_enqueue(axi_cmd_valid & ~axi_cmd_store),
    .load_enqueue_reg(axi_cmd_reg),
    .load_dispatch(dispatch_load),
    .load_last_beat(load_last_beat),
    .load_done(load_done),
    .read_error(axi_read_error),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .load_request(axi_load_request),
    .load_reg(axi_load_reg),
    .load_chunk(axi_load_chunk),
    .load_grant(axi_load_grant),
    .load_valid(axi_load_valid),
    .load_data(axi_load_data)
  );

  // write side
  axi_write u_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .store_enqueue(axi_cmd_valid & axi_cmd_store),
    .store_enqueue_reg(axi_cmd_reg),
    .store_dispatch(dispatch_store),
    .store_request(axi_store_request),
    .store_reg(axi_store_reg),
    .store_chunk(axi_store_chunk),
    .store_grant(axi_store_grant),
    .store_data(store_data),
    .axi_wvalid(slice_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast)
  );

  // outputs
  assign axi_cmd_done = done_q;
  assign axi_write_error = write_error_q;
  // AXI4 has the valids low from the moment ARESETn is asserted, before
  // the synchronizer can clear their flip-flops, so the pin's reset gates
  // them directly.
  assign axi_awvalid = aslice_wvalid & bus_rst_n;
  assign axi_wvalid = slice_wvalid & bus_rst_n;
  assign axi_arvalid = arvalid_q & bus_rst_n;
  assign axi_bready = bready_q & rst_n;

  assign axi_awaddr = {address_q, 10'd0};
  assign axi_awlen = 8'd15;
  assign axi_awsize = 3'd6;
  assign axi_awburst = 2'd1;
  assign axi_awcache = cache_q;
  assign axi_awprot = prot_q;
  assign axi_wstrb = {64{1'b1}};

  assign axi_araddr = {address_q, 10'd0};
  assign axi_arlen = 8'd15;
  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'd1;
  assign axi_arcache = cache_q;
  assign axi_arprot = prot_q;

  // checks
  queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !(axi_cmd_valid && queue_count_q == 3'd4));
  one_address: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !(aslice_wvalid && arvalid_q));
  response_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !response_in || stores_open_q != 3'd0);

endmodule
