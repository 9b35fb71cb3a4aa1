// Multiply-accumulate unit, 32 int8 columns
// The products of a chunk are registered in cycle I+6+m+c, and in the next
// cycle each is added to the chunk's accumulator row (or starts it) and the
// row is written back.
module mac_unit
  import vdsp_pkg::*;
  import lane_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  step_t                            compute,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANE_BITS-1:0]             operand_a,
  input  logic [LANE_BITS-1:0]             operand_b,
  output logic [2:0]                       row,
  output logic [7:0]                       row_write,
  input  logic [LANE_BYTES*ACC_BITS-1:0]   row_data,
  output logic [LANE_BYTES*ACC_BITS-1:0]   sum
);

  localparam int PRODUCT_BITS = 17;

  logic [LANE_BYTES*PRODUCT_BITS-1:0] product_next;
  logic [LANE_BYTES*PRODUCT_BITS-1:0] product_q;
  logic                               accumulate_valid_q;
  logic                               accumulate_add_q;
  logic [2:0]                         accumulate_row_q;
  logic                               clk_product;

  // products
  always_comb begin
    for (int j = 0; j < LANE_BYTES; j++) begin
      logic [7:0]         a;
      logic [7:0]         b;
      logic signed [8:0]  a_wide;
      logic signed [8:0]  b_wide;

      a = operand_a[8*j +: 8];
      b = compute.func[8] ? compute.scalar : operand_b[8*j +: 8];
      a_wide = $signed({compute.func[1] & a[7], a});
      b_wide = $signed({compute.func[2] & b[7], b});
      product_next[PRODUCT_BITS*j +: PRODUCT_BITS] = PRODUCT_BITS'(a_wide * b_wide);
    end
  end

  clock_gate u_gate_product (
    .clk(clk),
    .enable(compute.valid),
    .scan_en(scan_en),
    .gated_clk(clk_product)
  );

  always_ff @(posedge clk_product) begin
    product_q <= product_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_valid_q <= 1'b0;
      accumulate_add_q <= 1'b0;
      accumulate_row_q <= 3'd0;
    end else begin
      accumulate_valid_q <= compute.valid;
      accumulate_add_q <= compute.func[0];
      accumulate_row_q <= compute.chunk;
    end
  end

  // accumulate into the row, wrapping at 24 bits
  assign row = accumulate_row_q;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row_write[r] = accumulate_valid_q && accumulate_row_q == 3'(r);
    end
  end

  always_comb begin
    for (int j = 0; j < LANE_BYTES; j++) begin
      logic [ACC_BITS-1:0] previous;
      logic [ACC_BITS-1:0] addend;

      previous = accumulate_add_q ? row_data[ACC_BITS*j +: ACC_BITS] : '0;
      addend = ACC_BITS'($signed(product_q[PRODUCT_BITS*j +: PRODUCT_BITS]));
      sum[ACC_BITS*j +: ACC_BITS] = previous + addend;
    end
  end

endmodule
