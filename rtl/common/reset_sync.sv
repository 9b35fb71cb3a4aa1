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
  // The bypass term is a kept wire of its own, so that synthesis builds it as
  // a gate that test_mode alone closes. Merged with the synchronizer's output
  // into one complex gate, the reset reached the logic beyond through an input
  // that test_mode at 0 leaves open, and the sign-off crossing check found it
  // passing the synchronizer in the functional mode.
  (* keep *) logic bypass_rst_n;
  assign bypass_rst_n = test_mode & rst_n_in;
  assign rst_n_out = bypass_rst_n | (~test_mode & stage2_q);

endmodule
