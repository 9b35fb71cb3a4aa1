// Register slice for an AXI channel that the master drives
// The output register drives the pins, and a skid register takes the next
// word when the slave holds ready low. Ready towards the internal side is the
// inverse of the skid flag, so the slave's ready only reaches the slice's own
// valid flags and the enables of its two clock gates.
module axi_slice #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  assign in_ready = ~skid_valid_q;
  assign out_free = ~out_valid_q | out_ready;
  assign out_load = out_free & (skid_valid_q | in_valid);
  assign skid_load = ~out_free & ~skid_valid_q & in_valid;

  // valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ~out_free | skid_valid_q | in_valid;
      skid_valid_q <= ~out_free & (skid_valid_q | in_valid);
    end
  end

  // data registers
  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid_q ? skid_data_q : in_data;
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
