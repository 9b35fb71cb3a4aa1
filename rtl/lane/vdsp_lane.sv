// Vector lane partition
// The lane holds 32 bytes of every chunk: its share of the vector file, the
// ALU, MAC with its accumulators and read-out, SAD and shuffle units. Every
// input is caught by a flip-flop next to its pin and every output comes from
// one, so that the partition's pin budgets hold nothing but wire.
module vdsp_lane
  import vdsp_pkg::*;
  import lane_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               lane_id,
  input  logic                     ctl_valid,
  input  logic [2:0]               ctl_unit,
  input  logic [8:0]               ctl_func,
  input  logic [4:0]               ctl_vd,
  input  logic [4:0]               ctl_vs1,
  input  logic [4:0]               ctl_vs2,
  input  logic [1:0]               ctl_delay1,
  input  logic [1:0]               ctl_delay2,
  input  logic [2:0]               ctl_chunk,
  input  logic [7:0]               ctl_scalar,
  input  logic [LANE_BITS-1:0]     load_data,
  output logic [LANE_BITS-1:0]     store_data,
  output logic [SAD_LANE_BITS-1:0] sad_partial,
  input  logic [LANE_BITS-1:0]     west_in,
  input  logic [LANE_BITS-1:0]     east_in,
  output logic [LANE_BITS-1:0]     west_out,
  output logic [LANE_BITS-1:0]     east_out,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  // unit slots of the operand paths
  localparam int PATH_ALU = 0;
  localparam int PATH_MAC = 1;
  localparam int PATH_SAD = 2;
  localparam int PATH_SHUFFLE = 3;

  logic                   reset_n_q;
  logic [1:0]             lane_id_q;
  operation_t             operation_q;
  operation_t [3:0]       stage;
  access_t [7:0]          read_request;
  logic [3:0]             read_enable;
  logic [3:0][5:0]        read_address;
  logic [4*LANE_BITS-1:0] bank_data;
  logic [3:0]             write_enable;
  logic [3:0][5:0]        write_address;
  logic [3:0][3:0]        write_select;
  logic                   store_capture;
  logic [1:0]             store_bank;
  logic                   load_capture;
  step_t                  readout_step;
  step_t [3:0]            compute;
  logic [LANE_BITS-1:0]   operand_a [4];
  logic [LANE_BITS-1:0]   operand_b [4];
  access_t                alu_write;
  access_t                readout_write;
  access_t                shuffle_write;
  logic [LANE_BITS-1:0]   alu_result;
  logic [LANE_BITS-1:0]   readout_result;
  logic [LANE_BITS-1:0]   shuffle_result;
  logic [2:0]             mac_row;
  logic [7:0]             mac_row_write;
  logic [2:0]             readout_row;

  logic [LANE_BYTES*ACC_BITS-1:0] mac_row_data;
  logic [LANE_BYTES*ACC_BITS-1:0] mac_sum;
  logic [LANE_BYTES*ACC_BITS-1:0] readout_row_data;

  // The reset comes from a register at the top and fans out to every
  // control register here, so we register it once more next to the pin.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // input flip-flops
  always_ff @(posedge clk) begin
    lane_id_q <= lane_id;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      operation_q.valid <= 1'b0;
    end else begin
      operation_q.valid <= ctl_valid;
    end
    operation_q.unit <= ctl_unit;
    operation_q.func <= ctl_func;
    operation_q.vd <= ctl_vd;
    operation_q.vs1 <= ctl_vs1;
    operation_q.vs2 <= ctl_vs2;
    operation_q.delay1 <= ctl_delay1;
    operation_q.delay2 <= ctl_delay2;
    operation_q.chunk <= ctl_chunk;
    operation_q.scalar <= ctl_scalar;
  end

  // Scan chains are stitched after placement. Until then each chain is one
  // flip-flop from its input to its output.
  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

  lane_sequencer u_sequencer (
    .clk(clk),
    .rst_n(reset_n_q),
    .operation(operation_q),
    .stage(stage),
    .read_request(read_request),
    .read_enable(read_enable),
    .read_address(read_address),
    .store_capture(store_capture),
    .store_bank(store_bank),
    .readout_step(readout_step),
    .load_capture(load_capture),
    .alu_write(alu_write),
    .readout_write(readout_write),
    .shuffle_write(shuffle_write),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_select(write_select)
  );

  vector_file u_vector_file (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .bank_data(bank_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_select(write_select),
    .alu_result(alu_result),
    .readout_result(readout_result),
    .shuffle_result(shuffle_result),
    .load_capture(load_capture),
    .load_data(load_data),
    .store_capture(store_capture),
    .store_bank(store_bank),
    .store_data(store_data)
  );

  // operand paths
  operand_path #(
    .UNIT(UNIT_ALU),
    .ALWAYS_TWO(1'b0),
    .SINGLE_BIT(8)
  ) u_alu_operands (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .stage(stage),
    .bank_data(bank_data),
    .read_a(read_request[2*PATH_ALU]),
    .read_b(read_request[2*PATH_ALU + 1]),
    .compute(compute[PATH_ALU]),
    .operand_a(operand_a[PATH_ALU]),
    .operand_b(operand_b[PATH_ALU])
  );

  operand_path #(
    .UNIT(UNIT_MAC),
    .ALWAYS_TWO(1'b0),
    .SINGLE_BIT(8)
  ) u_mac_operands (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .stage(stage),
    .bank_data(bank_data),
    .read_a(read_request[2*PATH_MAC]),
    .read_b(read_request[2*PATH_MAC + 1]),
    .compute(compute[PATH_MAC]),
    .operand_a(operand_a[PATH_MAC]),
    .operand_b(operand_b[PATH_MAC])
  );

  operand_path #(
    .UNIT(UNIT_SAD),
    .ALWAYS_TWO(1'b1),
    .SINGLE_BIT(8)
  ) u_sad_operands (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .stage(stage),
    .bank_data(bank_data),
    .read_a(read_request[2*PATH_SAD]),
    .read_b(read_request[2*PATH_SAD + 1]),
    .compute(compute[PATH_SAD]),
    .operand_a(operand_a[PATH_SAD]),
    .operand_b(operand_b[PATH_SAD])
  );

  operand_path #(
    .UNIT(UNIT_SHUFFLE),
    .ALWAYS_TWO(1'b0),
    .SINGLE_BIT(7)
  ) u_shuffle_operands (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .stage(stage),
    .bank_data(bank_data),
    .read_a(read_request[2*PATH_SHUFFLE]),
    .read_b(read_request[2*PATH_SHUFFLE + 1]),
    .compute(compute[PATH_SHUFFLE]),
    .operand_a(operand_a[PATH_SHUFFLE]),
    .operand_b(operand_b[PATH_SHUFFLE])
  );

  // units
  alu_unit u_alu (
    .clk(clk),
    .scan_en(scan_en),
    .lane_id(lane_id_q),
    .compute(compute[PATH_ALU]),
    .operand_a(operand_a[PATH_ALU]),
    .operand_b(operand_b[PATH_ALU]),
    .write(alu_write),
    .result(alu_result)
  );

  mac_unit u_mac (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .compute(compute[PATH_MAC]),
    .operand_a(operand_a[PATH_MAC]),
    .operand_b(operand_b[PATH_MAC]),
    .row(mac_row),
    .row_write(mac_row_write),
    .row_data(mac_row_data),
    .sum(mac_sum)
  );

  acc_array u_acc_array (
    .clk(clk),
    .scan_en(scan_en),
    .row_write(mac_row_write),
    .write_data(mac_sum),
    .mac_row(mac_row),
    .mac_data(mac_row_data),
    .readout_row(readout_row),
    .readout_data(readout_row_data)
  );

  acc_readout u_readout (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .step(readout_step),
    .row(readout_row),
    .row_data(readout_row_data),
    .write(readout_write),
    .result(readout_result)
  );

  sad_unit u_sad (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .compute_valid(compute[PATH_SAD].valid),
    .operand_a(operand_a[PATH_SAD]),
    .operand_b(operand_b[PATH_SAD]),
    .sad_partial(sad_partial)
  );

  shuffle_unit u_shuffle (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .compute(compute[PATH_SHUFFLE]),
    .operand_a(operand_a[PATH_SHUFFLE]),
    .operand_b(operand_b[PATH_SHUFFLE]),
    .west_in(west_in),
    .east_in(east_in),
    .west_out(west_out),
    .east_out(east_out),
    .write(shuffle_write),
    .result(shuffle_result)
  );

endmodule
