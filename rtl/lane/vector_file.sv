// Lane vector file, four banks of four register file macros
// Bank b holds chunk c of register r when (r + c) mod 4 = b, at address
// 2r + c/4, and byte group g of every bank sits in macro column g. The load
// and store flip-flops at the lane pins are kept here beside the write
// multiplexers and the read data.
module vector_file
  import vdsp_pkg::*;
#(
  parameter int COLUMNS = LANE_BITS / 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             read_enable,
  input  logic [3:0][5:0]        read_address,
  output logic [4*LANE_BITS-1:0] bank_data,
  input  logic [3:0]             write_enable,
  input  logic [3:0][5:0]        write_address,
  input  logic [3:0][3:0]        write_select,
  input  logic [LANE_BITS-1:0]   alu_result,
  input  logic [LANE_BITS-1:0]   readout_result,
  input  logic [LANE_BITS-1:0]   shuffle_result,
  input  logic                   load_capture,
  input  logic [LANE_BITS-1:0]   load_data,
  input  logic                   store_capture,
  input  logic [1:0]             store_bank,
  output logic [LANE_BITS-1:0]   store_data
);

  logic [LANE_BITS-1:0] load_q;
  logic [LANE_BITS-1:0] write_data [4];
  logic [LANE_BITS-1:0] bank_word [4];
  logic                 clk_load;
  logic                 clk_store;

  // load input flip-flops
  clock_gate u_gate_load (
    .clk(clk),
    .enable(load_capture),
    .scan_en(scan_en),
    .gated_clk(clk_load)
  );

  always_ff @(posedge clk_load) begin
    load_q <= load_data;
  end

  // write data multiplexers, one-hot selects
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_data[b] = ({LANE_BITS{write_select[b][0]}} & alu_result)
                      | ({LANE_BITS{write_select[b][1]}} & readout_result)
                      | ({LANE_BITS{write_select[b][2]}} & shuffle_result)
                      | ({LANE_BITS{write_select[b][3]}} & load_q);
    end
  end

  // macro array
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar g = 0; g < COLUMNS; g++) begin : g_column
      regfile_ram u_ram (
        .clk(clk),
        .read_enable(read_enable[b]),
        .read_address(read_address[b]),
        .read_data(bank_word[b][64*g +: 64]),
        .write_enable(write_enable[b]),
        .write_address(write_address[b]),
        .write_data(write_data[b][64*g +: 64])
      );
    end

    assign bank_data[b*LANE_BITS +: LANE_BITS] = bank_word[b];
  end

  // store output flip-flops
  clock_gate u_gate_store (
    .clk(clk),
    .enable(store_capture),
    .scan_en(scan_en),
    .gated_clk(clk_store)
  );

  always_ff @(posedge clk_store) begin
    store_data <= bank_word[store_bank];
  end

  // A load write takes the chunk that the load flip-flop caught from the
  // pins one cycle earlier, so the window data reaches the bank six cycles
  // after its address register.
  for (genvar b = 0; b < 4; b++) begin : g_load_check
    a_load_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
      write_enable[b] && write_select[b][3] |-> write_data[b] == $past(load_data));
  end

endmodule
