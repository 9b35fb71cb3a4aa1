// Store chunk reads, write staging and the AXI write data channel
// Stores are read from the lanes chunk by chunk as the issue logic grants
// them, into a two-chunk staging buffer that a chunk enters at the end of the
// sixth cycle after its decision cycle. A chunk is requested only while the
// buffer has a place for it. Staged chunks leave as two write beats each, once
// their burst has been dispatched, through a register slice in the band and a
// second one at the north pins.
module axi_write (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // command side
  input  logic          store_enqueue,
  input  logic [4:0]    store_enqueue_reg,
  input  logic          store_dispatch,

  // issue logic and lanes
  output logic          store_request,
  output logic [4:0]    store_reg,
  output logic [2:0]    store_chunk,
  input  logic          store_grant,
  input  logic [1023:0] store_data,

  // write data channel
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [511:0]  axi_wdata,
  output logic          axi_wlast
);

  // stores waiting for their chunk reads, in order
  logic [4:0]    reg_fifo_q [4];
  logic [1:0]    fifo_write_q;
  logic [1:0]    fifo_read_q;
  logic [2:0]    fifo_count_q;
  logic [2:0]    fifo_count_next;
  logic          fifo_pop;

  // requests
  logic          request_q;
  logic [4:0]    store_reg_q;
  logic [2:0]    store_chunk_q;
  logic [1:0]    reserved_q;
  logic [1:0]    reserved_next;
  logic [4:0]    head_reg_next;

  // staging
  logic [4:0]    capture_pipe_q;
  logic          capture;
  logic          capture_slot_q;
  logic [1023:0] stage [2];
  logic [1:0]    slot_full_q;

  // drain into the write slice
  logic          drain_slot_q;
  logic          drain_half_q;
  logic [3:0]    beat_index_q;
  logic [2:0]    bursts_q;
  logic          push_valid;
  logic          push_ready;
  logic          push;
  logic          drained;
  logic [511:0]  push_data;
  logic          push_last;

  // band slice towards the north edge
  logic          relay_valid;
  logic          relay_ready;
  logic [512:0]  relay_data;

  assign fifo_pop = store_grant & (store_chunk_q == 3'd7);
  assign capture = capture_pipe_q[4];
  assign push_valid = slot_full_q[drain_slot_q] & (bursts_q != 3'd0);
  assign push = push_valid & push_ready;
  assign drained = push & drain_half_q;
  assign push_last = beat_index_q == 4'd15;

  // register fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_count_q <= 3'd0;
    end else begin
      fifo_count_q <= fifo_count_next;
      if (store_enqueue) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_enqueue) begin
      reg_fifo_q[fifo_write_q] <= store_enqueue_reg;
    end
  end

  // next request
  always_comb begin
    fifo_count_next = fifo_count_q + {2'b00, store_enqueue} - {2'b00, fifo_pop};
    reserved_next = reserved_q + {1'b0, store_grant} - {1'b0, drained};
    if (fifo_count_q - {2'b00, fifo_pop} == 3'd0) begin
      head_reg_next = store_enqueue_reg;
    end else begin
      head_reg_next = reg_fifo_q[fifo_read_q + {1'b0, fifo_pop}];
    end
  end

  // A chunk is asked for only when a staging place is free for it, counting
  // the chunks already granted and still on their way from the lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      store_reg_q <= 5'd0;
      store_chunk_q <= 3'd0;
      reserved_q <= 2'd0;
    end else begin
      request_q <= (fifo_count_next != 3'd0) && (reserved_next < 2'd2);
      if (fifo_count_next != 3'd0) begin
        store_reg_q <= head_reg_next;
      end
      store_chunk_q <= store_chunk_q + {2'b00, store_grant};
      reserved_q <= reserved_next;
    end
  end

  // capture at the end of G+6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pipe_q <= 5'd0;
      capture_slot_q <= 1'b0;
    end else begin
      capture_pipe_q <= {capture_pipe_q[3:0], store_grant};
      capture_slot_q <= capture_slot_q ^ capture;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_stage
    logic          stage_clk;
    logic [1023:0] stage_q;

    clock_gate u_stage_gate (
      .clk(clk),
      .enable(capture && capture_slot_q == s),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= store_data;
    end

    assign stage[s] = stage_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_full_q[s] <= 1'b0;
      end else if (capture && capture_slot_q == s) begin
        slot_full_q[s] <= 1'b1;
      end else if (drained && drain_slot_q == s) begin
        slot_full_q[s] <= 1'b0;
      end
    end
  end

  // beats of a burst leave only after its write address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_slot_q <= 1'b0;
      drain_half_q <= 1'b0;
      beat_index_q <= 4'd0;
      bursts_q <= 3'd0;
    end else begin
      bursts_q <= bursts_q + {2'b00, store_dispatch} - {2'b00, push & push_last};
      if (push) begin
        drain_half_q <= ~drain_half_q;
        drain_slot_q <= drain_slot_q ^ drain_half_q;
        beat_index_q <= beat_index_q + 4'd1;
      end
    end
  end

  assign push_data = drain_half_q ? stage[drain_slot_q][1023:512] : stage[drain_slot_q][511:0];

  // Two slices in a row let the second stand at the north pins with a whole
  // cycle for its wires from the band. Each takes a stall in its own skid
  // register, so wready reaches only the north slice.
  axi_slice #(
    .WIDTH(513)
  ) u_w_relay (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(push_valid),
    .in_ready(push_ready),
    .in_data({push_last, push_data}),
    .out_valid(relay_valid),
    .out_ready(relay_ready),
    .out_data(relay_data)
  );

  axi_slice #(
    .WIDTH(513)
  ) u_w_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(relay_valid),
    .in_ready(relay_ready),
    .in_data(relay_data),
    .out_valid(axi_wvalid),
    .out_ready(axi_wready),
    .out_data({axi_wlast, axi_wdata})
  );

  assign store_request = request_q;
  assign store_reg = store_reg_q;
  assign store_chunk = store_chunk_q;

  // checks
  grant_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !store_grant || request_q);
  capture_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !capture || !slot_full_q[capture_slot_q]);

endmodule
