`timescale 1ns/1ps

// Neighbours of the ring node: the previous node sends frames and the next one takes them
module ring_agent (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  input  logic        random_ready,
  input  logic        random_gaps,

  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [47:0] ring_out_data,

  output int          error_count,
  output int          sent,
  output int          received
);

  logic [47:0] outgoing [$];
  logic [47:0] incoming [$];
  realtime     incoming_time [$];
  realtime     offer_time;
  realtime     last_taken;
  int          cycle;
  int          in_node;
  int          stall;
  logic [63:0] state;
  logic [3:0]  ring_reset_history;
  logic [3:0]  core_reset_history;
  logic        ring_acted;
  logic        out_waiting;
  logic [47:0] out_before;

  function automatic logic [31:0] draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  function automatic void set_seed(input logic [63:0] seed);
    state = seed | 64'h1;
  endfunction

  task automatic report(input string text);
    error_count++;
    $display("BENCH FAIL: ring at ring cycle %0d: %s", cycle, text);
    $error("ring at ring cycle %0d: %s", cycle, text);
  endtask

  // queues for the sequences
  function automatic void post(input logic [47:0] frame);
    outgoing.push_back(frame);
  endfunction

  function automatic int waiting();
    return outgoing.size();
  endfunction

  function automatic int pending();
    return incoming.size();
  endfunction

  function automatic logic [47:0] take();
    void'(incoming_time.pop_front());
    return incoming.pop_front();
  endfunction

  // when the frame at the head of the queue was first offered
  function automatic realtime offered();
    return incoming_time[0];
  endfunction

  function automatic void forget();
    incoming.delete();
    incoming_time.delete();
  endfunction

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    error_count = 0;
    sent = 0;
    received = 0;
    cycle = 0;
    in_node = 0;
    stall = 0;
    state = 64'h2545_f491_4f6c_dd1d;
    ring_reset_history = '1;
    core_reset_history = '1;
    ring_acted = 1'b0;
    out_waiting = 1'b0;
    out_before = '0;
    offer_time = 0;
    last_taken = 0;
  end

  always @(posedge ring_clk) begin
    logic in_transfer;
    logic out_transfer;
    logic local_frame;

    cycle++;
    in_transfer = ring_in_valid && ring_in_ready === 1'b1;
    out_transfer = ring_out_valid === 1'b1 && ring_out_ready;
    local_frame = ring_in_data[47] == 1'b0 && ring_in_data[45:40] == 6'd0;

    // the node is cleared while its reset acts, and takes nothing from rA+2 to rR+2
    if (ring_acted && (!ring_reset_history[1] || !ring_reset_history[2]) && ring_in_ready !== 1'b0)
      report("ring_in_ready not low in ring reset");
    if (!ring_reset_history[2]) begin
      ring_acted = 1'b1;
      in_node = 0;
      if (ring_in_ready !== 1'b0)
        report("ring_in_ready not low in ring reset");
      if (ring_out_valid !== 1'b0)
        report("ring_out_valid not low in ring reset");
    end

    if (ring_acted && ring_reset_history[2] && $isunknown({ring_in_ready, ring_out_valid}))
      report("unknown ring_in_ready or ring_out_valid");

    // no core access is taken while the node sees the core in reset
    if (ring_acted && core_reset_history == 4'd0 && ring_in_valid && local_frame && ring_in_ready !== 1'b0)
      report("frame for this node taken while the core is in reset");

    // next node side
    if (ring_acted && &ring_reset_history && out_waiting
        && (ring_out_valid !== 1'b1 || ring_out_data !== out_before))
      report("ring_out_valid dropped or ring_out_data changed before ring_out_ready");
    if (ring_out_valid === 1'b1 && !out_waiting)
      offer_time = $realtime;
    if (out_transfer && ring_acted && ring_reset_history[2]) begin
      if (in_node <= 0)
        report($sformatf("frame %h sent with no frame taken", ring_out_data));
      in_node--;
      incoming.push_back(ring_out_data);
      incoming_time.push_back(offer_time);
      received++;
    end
    out_waiting = ring_out_valid === 1'b1 && !out_transfer;
    out_before = ring_out_data;
    if (stall > 0) begin
      stall--;
      ring_out_ready <= 1'b0;
    end else if (random_ready) begin
      if (draw() % 16 == 0)
        stall = int'(draw() % 12);
      ring_out_ready <= draw() % 4 != 0;
    end else begin
      ring_out_ready <= 1'b1;
    end

    // previous node side
    if (in_transfer) begin
      last_taken = $realtime;
      void'(outgoing.pop_front());
      sent++;
      in_node++;
    end
    if (ring_in_valid && !in_transfer) begin
      ring_in_valid <= 1'b1;
    end else if (outgoing.size() > 0 && (!random_gaps || draw() % 3 != 0)) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= outgoing[0];
    end else begin
      logic [31:0] junk;
      junk = draw();
      ring_in_valid <= 1'b0;
      ring_in_data <= {junk[15:0], draw()};
    end

    ring_reset_history = {ring_reset_history[2:0], ring_rst_n};
    core_reset_history = {core_reset_history[2:0], rst_n};
  end

endmodule
