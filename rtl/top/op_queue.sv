// Instruction queue with a registered head
module op_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_insn,
  input  logic [63:0] in_scalar,

  input  logic        pop,
  output logic [3:0]  count,
  output logic        head_valid,
  output logic [31:0] head_insn,
  output logic [63:0] head_scalar,
  output logic [31:0] follow_insn
);

  // The head register is one of the QUEUE_DEPTH places and the ring holds
  // the rest. The host port's ready keeps the total within QUEUE_DEPTH.
  localparam int RING_DEPTH = vdsp_pkg::QUEUE_DEPTH - 1;

  logic [31:0] ring_insn [RING_DEPTH];
  logic [63:0] ring_scalar [RING_DEPTH];
  logic [2:0]  read_pointer_q;
  logic [2:0]  write_pointer_q;
  logic [2:0]  ring_count_q;
  logic        ring_empty_q;
  logic [31:0] front_insn_q;
  logic        head_valid_q;
  logic [31:0] head_insn_q;
  logic [63:0] head_scalar_q;

  logic        head_free;
  logic        ring_empty;
  logic        take_ring;
  logic        take_input;
  logic        ring_push;
  logic [31:0] follow_insn_next;
  logic [2:0]  ring_count_next;
  logic [2:0]  read_pointer_next;
  logic [2:0]  write_pointer_next;

  // The instruction that follows the head goes to the issue logic, which
  // prepares the head's decode and scoreboard records from it. It comes from
  // the front register, a copy of the ring entry at the read pointer, so the
  // ring's read multiplexer stays off the issue logic's paths.
  assign follow_insn_next = ring_empty ? in_insn : front_insn_q;

  assign head_free = !head_valid_q || pop;
  assign ring_empty = ring_empty_q;
  assign take_ring = head_free && !ring_empty;
  assign take_input = head_free && ring_empty && in_valid;
  assign ring_push = in_valid && !take_input;

  assign read_pointer_next = (read_pointer_q == 3'(RING_DEPTH - 1)) ? 3'd0 : read_pointer_q + 3'd1;
  assign write_pointer_next = (write_pointer_q == 3'(RING_DEPTH - 1)) ? 3'd0 : write_pointer_q + 3'd1;

  // ring storage
  // The input is written at the write pointer whether or not it stays in the
  // ring, so the write enables do not wait for the pop.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      if (in_valid && write_pointer_q == 3'(i)) begin
        ring_insn[i] <= in_insn;
        ring_scalar[i] <= in_scalar;
      end
    end
  end

  // front register
  // Both the entry at the current and at the next read pointer are formed
  // with this cycle's write applied, and the pop selects between them last.
  logic [31:0] front_stay;
  logic [31:0] front_advance;

  assign front_stay = (in_valid && write_pointer_q == read_pointer_q) ? in_insn : front_insn_q;
  assign front_advance = (in_valid && write_pointer_q == read_pointer_next) ? in_insn
                                                                            : ring_insn[read_pointer_next];

  always_ff @(posedge clk) begin
    front_insn_q <= take_ring ? front_advance : front_stay;
  end

  // pointers and count
  // The empty flag has its own flip-flop because it selects the follower,
  // from which the issue logic prepares the next head's records.
  assign ring_count_next = ring_count_q + {2'd0, ring_push} - {2'd0, take_ring};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= 3'd0;
      write_pointer_q <= 3'd0;
      ring_count_q <= 3'd0;
      ring_empty_q <= 1'b1;
    end else begin
      if (take_ring) begin
        read_pointer_q <= read_pointer_next;
      end
      if (ring_push) begin
        write_pointer_q <= write_pointer_next;
      end
      ring_count_q <= ring_count_next;
      ring_empty_q <= ring_count_next == 3'd0;
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_insn_q <= 32'd0;
    end else begin
      if (head_free) begin
        head_valid_q <= take_ring || take_input;
      end
      if (take_ring || take_input) begin
        head_insn_q <= follow_insn_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_ring || take_input) begin
      head_scalar_q <= ring_empty ? in_scalar : ring_scalar[read_pointer_q];
    end
  end

  assign count = {3'd0, head_valid_q} + {1'b0, ring_count_q};
  assign head_valid = head_valid_q;
  assign head_insn = head_insn_q;
  assign head_scalar = head_scalar_q;
  assign follow_insn = follow_insn_next;

  // The host port never offers more than the queue holds.
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !(ring_push && ring_count_q == 3'(RING_DEPTH) && !take_ring));
  a_front_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    ring_empty || front_insn_q == ring_insn[read_pointer_q]);

endmodule
