// The rotator aligns a window row to the load's byte offset o = 32a + b and
// drives the lanes' load_data pins. Stage 1 (E3) picks 32-byte columns a to
// a+4 of the row, so that lane i finds its pair a+i and a+i+1 in columns i and
// i+1, and is the only stage whose wires cross the band. Stage 2 (E4) shifts
// each lane's pair by b under the lane, and its flip-flops also take AXI load
// chunks.
module rotator (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // row from the window (E2)
  input  logic          row_valid,
  input  logic [2047:0] row_data,
  input  logic [6:0]    row_offset,

  // AXI load chunk
  input  logic          axi_load_valid,
  input  logic [1023:0] axi_load_data,

  // lane pins (E4), lane i in bits 256i to 256i+255
  output logic [1023:0] load_data
);

  logic [255:0] row_column [8];
  logic [1:0]   column_select;
  logic         pair_valid;
  logic [255:0] pair_column [5];

  for (genvar column = 0; column < 8; column++) begin : g_row
    assign row_column[column] = row_data[256*column +: 256];
  end

  assign column_select = row_offset[6:5];

  // stage 1 (E3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= row_valid;
    end
  end

  for (genvar column = 0; column < 5; column++) begin : g_column
    logic         column_clk;
    logic [255:0] column_q;

    clock_gate u_column_gate (
      .clk(clk),
      .enable(row_valid),
      .scan_en(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_q <= row_column[3'(column_select) + 3'(column)];
    end

    assign pair_column[column] = column_q;
  end

  // stage 2 (E4), one under each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rotator_lane u_rotator_lane (
      .clk(clk),
      .scan_en(scan_en),
      .row_valid(row_valid),
      .row_shift(row_offset[4:0]),
      .pair_valid(pair_valid),
      .pair_data({pair_column[lane + 1], pair_column[lane]}),
      .axi_valid(axi_load_valid),
      .axi_data(axi_load_data[256*lane +: 256]),
      .load_data(load_data[256*lane +: 256])
    );
  end

  // The issue logic never grants an AXI load chunk into a cycle in which a
  // window row reaches stage 2.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !(pair_valid && axi_load_valid));

  // rows reach the lane pins two cycles after the read data register
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    $past(row_valid, 2) |-> load_data == 1024'($past(row_data, 2) >> (8 * $past(row_offset, 2))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    $past(axi_load_valid) |-> load_data == $past(axi_load_data));

endmodule
