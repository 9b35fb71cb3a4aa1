// Sum of absolute differences over one chunk
// The 32 absolute differences are registered in cycle I+6+m+c, their sum in
// the next cycle, and the sum goes out on sad_partial from a flip-flop at the
// lane pins, where it holds during cycle I+9+m+c.
module sad_unit
  import vdsp_pkg::*;
  import lane_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     compute_valid,
  input  logic [LANE_BITS-1:0]     operand_a,
  input  logic [LANE_BITS-1:0]     operand_b,
  output logic [SAD_LANE_BITS-1:0] sad_partial
);

  logic [LANE_BITS-1:0]     difference_next;
  logic [LANE_BITS-1:0]     difference_q;
  logic [SAD_LANE_BITS-1:0] sum_next;
  logic [SAD_LANE_BITS-1:0] sum_q;
  logic                     sum_valid_q;
  logic                     output_valid_q;
  logic                     clk_difference;

  // absolute differences of unsigned bytes
  always_comb begin
    for (int j = 0; j < LANE_BYTES; j++) begin
      logic [7:0] a;
      logic [7:0] b;

      a = operand_a[8*j +: 8];
      b = operand_b[8*j +: 8];
      difference_next[8*j +: 8] = (a < b) ? b - a : a - b;
    end
  end

  clock_gate u_gate_difference (
    .clk(clk),
    .enable(compute_valid),
    .scan_en(scan_en),
    .gated_clk(clk_difference)
  );

  always_ff @(posedge clk_difference) begin
    difference_q <= difference_next;
  end

  // partial sum, a balanced adder tree
  always_comb begin
    logic [SAD_LANE_BITS-1:0] level [LANE_BYTES];

    for (int j = 0; j < LANE_BYTES; j++) begin
      level[j] = SAD_LANE_BITS'(difference_q[8*j +: 8]);
    end
    for (int width = LANE_BYTES / 2; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        level[j] = level[2*j] + level[2*j + 1];
      end
    end
    sum_next = level[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      output_valid_q <= 1'b0;
      sum_q <= '0;
      sad_partial <= '0;
    end else begin
      sum_valid_q <= compute_valid;
      output_valid_q <= sum_valid_q;
      if (sum_valid_q) begin
        sum_q <= sum_next;
      end
      if (output_valid_q) begin
        sad_partial <= sum_q;
      end
    end
  end

endmodule
