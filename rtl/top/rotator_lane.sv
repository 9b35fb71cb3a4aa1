// Rotator stage 2 for one lane, with the lane-pin flip-flops
module rotator_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic [4:0]   row_shift,
  input  logic         pair_valid,
  input  logic [511:0] pair_data,
  input  logic         axi_valid,
  input  logic [255:0] axi_data,
  output logic [255:0] load_data
);

  logic [4:0]   pair_shift;
  logic [511:0] shift_level [6];
  logic [255:0] load_next;
  logic         load_clk;

  // Each lane keeps its own copy of the shift, which sits beside its
  // shifter under the lane, to avoid one register driving all four.
  always_ff @(posedge clk) begin
    if (row_valid) begin
      pair_shift <= row_shift;
    end
  end

  // byte shifter, five levels of 2:1, widest shift first
  assign shift_level[0] = pair_data;

  for (genvar level = 0; level < 5; level++) begin : g_level
    assign shift_level[level + 1] = pair_shift[4 - level] ? shift_level[level] >> (128 >> level) : shift_level[level];
  end

  assign load_next = axi_valid ? axi_data : shift_level[5][255:0];

  // lane-pin flip-flops (E4)
  clock_gate u_load_gate (
    .clk(clk),
    .enable(pair_valid || axi_valid),
    .scan_en(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= load_next;
  end

endmodule
