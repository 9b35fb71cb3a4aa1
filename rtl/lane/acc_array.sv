// Accumulator array, eight rows of 32 signed 24-bit sums
// Each row sits behind its own clock gate, which opens only when the MAC
// writes that row. The MAC reads the row it adds into, and the read-out has
// a read port of its own.
module acc_array
  import vdsp_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic [7:0]                     row_write,
  input  logic [LANE_BYTES*ACC_BITS-1:0] write_data,
  input  logic [2:0]                     mac_row,
  output logic [LANE_BYTES*ACC_BITS-1:0] mac_data,
  input  logic [2:0]                     readout_row,
  output logic [LANE_BYTES*ACC_BITS-1:0] readout_data
);

  logic [LANE_BYTES*ACC_BITS-1:0] row_data [8];
  logic [7:0]                     clk_row;

  for (genvar r = 0; r < 8; r++) begin : g_row
    clock_gate u_gate (
      .clk(clk),
      .enable(row_write[r]),
      .scan_en(scan_en),
      .gated_clk(clk_row[r])
    );

    logic [LANE_BYTES*ACC_BITS-1:0] row_q;

    always_ff @(posedge clk_row[r]) begin
      row_q <= write_data;
    end

    assign row_data[r] = row_q;
  end

  // read ports
  assign mac_data = row_data[mac_row];
  assign readout_data = row_data[readout_row];

endmodule
