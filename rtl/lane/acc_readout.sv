// Accumulator read-out
// Row c is read in cycle I+4+c. The next cycle adds the rounding constant
// and shifts, the one after saturates to a byte, and the bank write follows
// at the end of I+7+c. The sums themselves are left as they were.
module acc_readout
  import vdsp_pkg::*;
  import lane_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  step_t                          step,
  output logic [2:0]                     row,
  input  logic [LANE_BYTES*ACC_BITS-1:0] row_data,
  output access_t                        write,
  output logic [LANE_BITS-1:0]           result
);

  localparam int WIDE_BITS = ACC_BITS + 1;

  logic [LANE_BYTES*ACC_BITS-1:0]  row_q;
  logic [LANE_BYTES*WIDE_BITS-1:0] shifted_next;
  logic [LANE_BYTES*WIDE_BITS-1:0] shifted_q;
  logic [LANE_BITS-1:0]            result_next;
  step_t                           round_step_q;
  // verilator lint_off UNUSEDSIGNAL
  step_t                           saturate_step_q;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]                      shift;
  logic [WIDE_BITS-1:0]            round_constant;
  logic                            clk_row;
  logic                            clk_shifted;
  logic                            clk_result;

  assign row = step.chunk;

  // accumulator row register
  clock_gate u_gate_row (
    .clk(clk),
    .enable(step.valid),
    .scan_en(scan_en),
    .gated_clk(clk_row)
  );

  always_ff @(posedge clk_row) begin
    row_q <= row_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_step_q <= '0;
      saturate_step_q <= '0;
    end else begin
      round_step_q <= step;
      saturate_step_q <= round_step_q;
    end
  end

  // Shifts above 24 give the same byte as 24: zero when rounding, else the
  // sign. We clamp the shift at 24, which keeps the rounded sum in 25 bits.
  always_comb begin
    shift = round_step_q.func[4:0];
    if (shift > 5'd24) begin
      shift = 5'd24;
    end
    round_constant = '0;
    if (round_step_q.func[5] && shift != 5'd0) begin
      round_constant[shift - 5'd1] = 1'b1;
    end
  end

  // round and shift
  always_comb begin
    for (int j = 0; j < LANE_BYTES; j++) begin
      logic signed [WIDE_BITS-1:0] rounded;

      rounded = $signed({row_q[ACC_BITS*j + ACC_BITS-1], row_q[ACC_BITS*j +: ACC_BITS]}) + $signed(round_constant);
      shifted_next[WIDE_BITS*j +: WIDE_BITS] = rounded >>> shift;
    end
  end

  clock_gate u_gate_shifted (
    .clk(clk),
    .enable(round_step_q.valid),
    .scan_en(scan_en),
    .gated_clk(clk_shifted)
  );

  always_ff @(posedge clk_shifted) begin
    shifted_q <= shifted_next;
  end

  // saturate to signed or unsigned bytes
  always_comb begin
    for (int j = 0; j < LANE_BYTES; j++) begin
      logic signed [WIDE_BITS-1:0] value;
      logic [7:0]                  byte_value;

      value = $signed(shifted_q[WIDE_BITS*j +: WIDE_BITS]);
      byte_value = value[7:0];
      if (saturate_step_q.func[6]) begin
        if (value > 127) begin
          byte_value = 8'h7f;
        end else if (value < -128) begin
          byte_value = 8'h80;
        end
      end else begin
        if (value < 0) begin
          byte_value = 8'h00;
        end else if (value > 255) begin
          byte_value = 8'hff;
        end
      end
      result_next[8*j +: 8] = byte_value;
    end
  end

  clock_gate u_gate_result (
    .clk(clk),
    .enable(saturate_step_q.valid),
    .scan_en(scan_en),
    .gated_clk(clk_result)
  );

  always_ff @(posedge clk_result) begin
    result <= result_next;
  end

  // bank write in the next cycle
  always_comb begin
    write.valid = saturate_step_q.valid;
    write.vreg = saturate_step_q.vd;
    write.chunk = saturate_step_q.chunk;
  end

endmodule
