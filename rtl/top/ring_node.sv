// The ring node holds one 48-bit frame in the ring_clk domain. Frames for other
// nodes leave with their hop count less one, and replies pass unchanged. A
// write or read for this node goes to the core registers over a four-phase
// request and acknowledge, and the node answers with a reply, or with a
// refused frame when its copy of the core reset shows the core in reset
// during the access.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        core_rst_n,

  // ring ports
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,

  // core register access
  output logic        ring_request,
  output logic        request_read,
  output logic [7:0]  request_address,
  output logic [6:0]  request_data,
  input  logic        core_ack,
  input  logic [31:0] read_value
);

  localparam logic [1:0] KIND_REPLY = 2'd2;
  localparam logic [1:0] KIND_REFUSED = 2'd3;

  logic        node_rst_n;
  logic        core_running_sync;
  logic        core_running;
  logic        ack_seen;

  logic [1:0]  frame_kind;
  logic        answered;
  logic        refused;
  logic [5:0]  frame_hop;
  logic [7:0]  frame_address;
  logic [31:0] frame_data;

  logic        access_pending;
  logic        ack_taken;

  logic        in_take;
  logic        in_for_node;
  logic [5:0]  in_hop_next;
  logic        out_take;
  logic        request_start;
  logic        ack_arrived;
  logic        access_done;
  logic        abandon;

  logic        out_valid_next;
  logic        access_pending_next;
  logic        in_ready_next;
  logic        in_ready_q;

  // resets and synchronizers
  reset_sync u_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(node_rst_n)
  );

  sync_bit u_core_reset_sync (
    .clk(ring_clk),
    .rst_n(node_rst_n),
    .data_in(core_rst_n),
    .data_out(core_running_sync)
  );

  // We register the copy once more so that ring_in_ready, itself a flip-flop,
  // can be computed from the copy's next value and follow it in every cycle.
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= core_running_sync;
    end
  end

  // The acknowledge synchronizer has no reset, so that after a ring reset the
  // node never takes a reset value for a low acknowledge and raises a request
  // while the core still holds the old one.
  sync_bit u_ack_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .data_in(core_ack),
    .data_out(ack_seen)
  );

  // in_ready_q falls only at the edge at which the node's reset acts, so the
  // synchronized reset also holds the pin low from that edge on.
  assign ring_in_ready = in_ready_q & node_rst_n;

  // frame decode
  assign in_take = ring_in_valid && ring_in_ready;
  assign in_for_node = !ring_in_data[47] && ring_in_data[45:40] == 6'd0;
  assign in_hop_next = ring_in_data[47] || in_for_node ? ring_in_data[45:40] : ring_in_data[45:40] - 6'd1;
  assign out_take = ring_out_valid && ring_out_ready;

  // handshake steps
  assign abandon = access_pending && !core_running;
  assign request_start = access_pending && core_running && !ring_request && !ack_taken && !ack_seen;
  assign ack_arrived = ring_request && core_running && ack_seen;
  assign access_done = ack_taken && core_running && !ack_seen;

  assign out_valid_next = (ring_out_valid && !out_take) || (in_take && !in_for_node) || abandon || access_done;
  assign access_pending_next = (access_pending && !abandon && !access_done) || (in_take && in_for_node);

  // While the copy shows the core in reset, a frame for this node is held off
  // and any other frame is let in once it has been seen on the port.
  assign in_ready_next = !out_valid_next && !access_pending_next && (core_running_sync || (ring_in_valid && !in_for_node && !in_take));

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      in_ready_q <= 1'b0;
      ring_out_valid <= 1'b0;
      access_pending <= 1'b0;
      ring_request <= 1'b0;
      ack_taken <= 1'b0;
    end else begin
      in_ready_q <= in_ready_next;
      ring_out_valid <= out_valid_next;
      access_pending <= access_pending_next;
      ring_request <= request_start || (ring_request && !ack_arrived && !abandon);
      ack_taken <= ack_arrived || (ack_taken && !access_done && !abandon);
    end
  end

  // frame register
  always_ff @(posedge ring_clk) begin
    if (in_take) begin
      frame_kind <= ring_in_data[47:46];
      frame_hop <= in_hop_next;
      frame_address <= ring_in_data[39:32];
      frame_data <= ring_in_data[31:0];
    end

    if (ack_arrived) begin
      frame_data <= read_value;
    end
  end

  // The answer's kind is kept apart from frame_kind, which drives
  // request_read, so that an abandon leaves the request fields as they were
  // while the core may still see the request high.
  always_ff @(posedge ring_clk) begin
    if (in_take) begin
      answered <= 1'b0;
      refused <= 1'b0;
    end else if (abandon) begin
      answered <= 1'b1;
      refused <= 1'b1;
    end else if (access_done) begin
      answered <= 1'b1;
      refused <= 1'b0;
    end
  end

  assign ring_out_data = {answered ? (refused ? KIND_REFUSED : KIND_REPLY) : frame_kind,
                          frame_hop, frame_address, frame_data};

  // held request fields
  assign request_read = frame_kind[0];
  assign request_address = frame_address;
  assign request_data = frame_data[6:0];

endmodule
