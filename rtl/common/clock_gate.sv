// Clock gate wrapper around the kit's integrated clock gate
// No register behind a gate has a reset, and the gate does not open on a
// reset: the registers behind it keep their contents through a reset of the
// domain unless their own enable is raised. The accumulator rows, which hold
// state that a reset leaves visible, rely on this.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
