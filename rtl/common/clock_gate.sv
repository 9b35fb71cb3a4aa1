// Clock gate wrapper around the kit's integrated clock gate
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic rst_n,
  output logic gated_clk
);

  // The gate is held open while the domain's reset is asserted, so that
  // gated registers with a synchronous reset see the edges that clear them.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable | ~rst_n),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
