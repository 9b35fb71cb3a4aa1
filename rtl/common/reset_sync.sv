// Reset synchronizer, asserts and releases at clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // The stages have no asynchronous clear, so the reset reaches the
  // synchronous-reset registers behind them only at a clock edge and is timed.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // test bypass
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
