// AXI read data path, read staging and load chunk delivery
// Read beats are captured at the north pins, pass a relay register on their
// way south, and are paired into the chunks of a two-chunk staging buffer in
// the band. Each complete chunk is offered to the issue logic in order, and a
// granted chunk is copied into the load output register so that it reaches
// the rotator during the fifth cycle after its decision cycle.
module axi_read (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // command side
  input  logic          load_enqueue,
  input  logic [4:0]    load_enqueue_reg,
  input  logic          load_dispatch,
  output logic          load_last_beat,
  output logic          load_done,
  output logic          read_error,

  // read data channel
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [511:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // issue logic and rotator
  output logic          load_request,
  output logic [4:0]    load_reg,
  output logic [2:0]    load_chunk,
  input  logic          load_grant,
  output logic          load_valid,
  output logic [1023:0] load_data
);

  localparam int BEATS = 16;

  // pin capture
  logic         rvalid_q;
  logic         rready_q;
  logic         rready_last_q;
  logic [511:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;
  logic         capture_clk;
  logic         beat_in;

  // relay towards the band
  logic [511:0] relay_q;
  logic         relay_clk;
  logic [3:0]   stage_write_q;

  // beat accounting and ready planning
  logic [3:0]   beat_index_q;
  logic [2:0]   occupied_q;
  logic [2:0]   occupied_next;
  logic [6:0]   pending_q;
  logic [6:0]   pending_next;
  logic [3:0]   room;
  logic [3:0]   claimed;
  logic         ready_plan_q;
  logic         ready_copy_q;
  logic         ready_plan_next;

  // staging, half h = {slot, beat parity}
  logic [511:0] stage [4];
  logic [4:0]   slot_reg_q [2];
  logic [2:0]   slot_chunk_q [2];
  logic [1:0]   slot_ready_q;
  logic [1:0]   slot_ready_next;

  // offer and copy
  logic         offer_slot_q;
  logic         offer_slot_next;
  logic         request_q;
  logic [4:0]   load_reg_q;
  logic [2:0]   load_chunk_q;
  logic [2:0]   copy_pipe_q;
  logic         copy;
  logic         copy_slot_q;
  logic         output_clk;
  logic         load_valid_q;
  logic [1023:0] load_data_q;
  logic         read_error_q;

  // destination registers of dispatched loads, in order
  logic [4:0]   reg_fifo_q [4];
  logic [1:0]   fifo_write_q;
  logic [1:0]   fifo_read_q;

  // Valid is captured raw and the beat is recognised one cycle later against
  // the ready that was driven, so that no input passes a gate before its flop.
  always_ff @(posedge clk) begin
    rvalid_q <= axi_rvalid;
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(rready_q),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata_q <= axi_rdata;
    rresp_q <= axi_rresp;
    rlast_q <= axi_rlast;
  end

  assign beat_in = rvalid_q & rready_last_q;
  assign copy = copy_pipe_q[2];

  // relay
  clock_gate u_relay_gate (
    .clk(clk),
    .enable(beat_in),
    .scan_en(scan_en),
    .gated_clk(relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    relay_q <= rdata_q;
  end

  // The pin's ready is planned two cycles ahead, in the band, and crosses to
  // the north edge in a register of its own. A beat claims its staging half
  // when it enters the relay, and every ready already planned counts as a
  // beat, so the plan leaves room for all of them. A chunk that the copy
  // reads out at one of the next three edges counts as room, since the beat
  // planned now reaches the staging one edge after that.
  always_comb begin
    occupied_next = occupied_q + {2'b00, beat_in} - (copy ? 3'd2 : 3'd0);
    pending_next = pending_q + (load_dispatch ? 7'd16 : 7'd0) - {6'b0, beat_in};
    room = 4'd4 + (copy_pipe_q[1] ? 4'd2 : 4'd0) + (copy_pipe_q[0] ? 4'd2 : 4'd0) + (load_grant ? 4'd2 : 4'd0);
    claimed = {1'b0, occupied_next} + {3'b000, ready_copy_q} + {3'b000, ready_plan_q};
    ready_plan_next = (claimed < room) && (pending_next != 7'd0);
  end

  // The pin's flip-flop drives only the pin and the capture side. The plan
  // keeps its own copy of the driven ready, so that the two stay at their
  // own ends of the die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_plan_q <= 1'b0;
      ready_copy_q <= 1'b0;
      rready_q <= 1'b0;
      rready_last_q <= 1'b0;
      beat_index_q <= 4'd0;
      occupied_q <= 3'd0;
      pending_q <= 7'd0;
      stage_write_q <= 4'd0;
      read_error_q <= 1'b0;
    end else begin
      ready_plan_q <= ready_plan_next;
      ready_copy_q <= ready_plan_q;
      rready_q <= ready_plan_q;
      rready_last_q <= rready_q;
      occupied_q <= occupied_next;
      pending_q <= pending_next;
      read_error_q <= beat_in & (rresp_q != 2'b00);
      for (int h = 0; h < 4; h++) begin
        stage_write_q[h] <= beat_in && beat_index_q[1:0] == 2'(h);
      end
      if (beat_in) begin
        beat_index_q <= beat_index_q + 4'd1;
      end
    end
  end

  assign load_last_beat = beat_in & (beat_index_q == 4'(BEATS - 1));

  // register fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
    end else begin
      if (load_enqueue) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (load_last_beat) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_enqueue) begin
      reg_fifo_q[fifo_write_q] <= load_enqueue_reg;
    end
  end

  // staging halves
  for (genvar h = 0; h < 4; h++) begin : g_stage
    logic         stage_clk;
    logic [511:0] stage_q;

    clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_write_q[h]),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= relay_q;
    end

    assign stage[h] = stage_q;
  end

  // chunk bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_reg_q <= '{default: '0};
      slot_chunk_q <= '{default: '0};
    end else if (beat_in && !beat_index_q[0]) begin
      slot_reg_q[beat_index_q[1]] <= reg_fifo_q[fifo_read_q];
      slot_chunk_q[beat_index_q[1]] <= beat_index_q[3:1];
    end
  end

  // A chunk is offered once its second beat is in the relay, a cycle before
  // that beat reaches the staging. The copy follows the offer by four cycles
  // or more, so it always finds the chunk in place.
  always_comb begin
    slot_ready_next = slot_ready_q;
    if (beat_in && beat_index_q[0]) begin
      slot_ready_next[beat_index_q[1]] = 1'b1;
    end
    if (load_grant) begin
      slot_ready_next[offer_slot_q] = 1'b0;
    end
    offer_slot_next = offer_slot_q ^ load_grant;
  end

  // A grant moves the offer to the other slot at the end of the grant cycle,
  // so the request still shows the granted chunk during that cycle. The issue
  // logic never grants in two cycles running, which makes this harmless.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready_q <= 2'b00;
      offer_slot_q <= 1'b0;
      request_q <= 1'b0;
      load_reg_q <= 5'd0;
      load_chunk_q <= 3'd0;
    end else begin
      slot_ready_q <= slot_ready_next;
      offer_slot_q <= offer_slot_next;
      request_q <= slot_ready_next[offer_slot_next];
      load_reg_q <= slot_reg_q[offer_slot_next];
      load_chunk_q <= slot_chunk_q[offer_slot_next];
    end
  end

  assign load_done = load_grant & (load_chunk_q == 3'd7);

  // copy to the output register at the end of G+4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pipe_q <= 3'b000;
      copy_slot_q <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      copy_pipe_q <= {copy_pipe_q[1:0], load_grant};
      copy_slot_q <= copy_slot_q ^ copy;
      load_valid_q <= copy;
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(copy),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    load_data_q <= copy_slot_q ? {stage[3], stage[2]} : {stage[1], stage[0]};
  end

  // rready_q falls only at the edge at which the reset acts, so the
  // synchronized reset also holds the pin low from that edge on.
  assign axi_rready = rready_q & rst_n;
  assign read_error = read_error_q;
  assign load_request = request_q;
  assign load_reg = load_reg_q;
  assign load_chunk = load_chunk_q;
  assign load_valid = load_valid_q;
  assign load_data = load_data_q;

  // checks
  rlast_position: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !beat_in || (rlast_q == (beat_index_q == 4'(BEATS - 1))));
  grant_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !load_grant || request_q);
  staging_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    occupied_q <= 3'd4);
  beat_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !beat_in || pending_q != 7'd0);
  stage_one_half: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    $onehot0(stage_write_q));

endmodule
