// Host operation port: capture flip-flops and ready
module host_if (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_op_valid,
  output logic        host_op_ready,
  input  logic [31:0] host_op_insn,
  input  logic [63:0] host_op_scalar,

  input  logic [3:0]  queue_count,
  output logic        capture_valid,
  output logic [31:0] capture_insn,
  output logic [63:0] capture_scalar
);

  logic        valid_q;
  logic [31:0] insn_q;
  logic [63:0] scalar_q;
  logic        ready_q;
  logic        taken_q;
  logic [4:0]  worst_count;

  // Capture at the pins. The port leaves only the flop and its wiring inside
  // the budget, so these registers load every cycle without enable or reset,
  // and taken_q tells whether the edge was a transfer.
  always_ff @(posedge clk) begin
    valid_q <= host_op_valid;
    insn_q <= host_op_insn;
    scalar_q <= host_op_scalar;
  end

  // Ready cannot see this cycle's valid, so we count a transfer whenever
  // ready is high. The pop of this cycle is left out as well, which keeps the
  // issue decision off the ready flop.
  assign worst_count = {1'b0, queue_count} + {4'd0, capture_valid} + {4'd0, ready_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      ready_q <= worst_count < 5'(vdsp_pkg::QUEUE_DEPTH);
      taken_q <= ready_q;
    end
  end

  // ready_q falls only at the edge at which the reset acts, so the
  // synchronized reset also holds the pin low from that edge on.
  assign host_op_ready = ready_q & rst_n;
  assign capture_valid = valid_q & taken_q;
  assign capture_insn = insn_q;
  assign capture_scalar = scalar_q;

endmodule
