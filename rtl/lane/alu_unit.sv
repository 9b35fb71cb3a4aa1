// Byte ALU, one chunk a cycle
module alu_unit
  import vdsp_pkg::*;
  import lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [1:0]           lane_id,
  input  step_t                compute,
  input  logic [LANE_BITS-1:0] operand_a,
  input  logic [LANE_BITS-1:0] operand_b,
  output access_t              write,
  output logic [LANE_BITS-1:0] result
);

  logic [LANE_BITS-1:0] result_next;
  logic                 clk_result;

  always_comb begin
    for (int j = 0; j < LANE_BYTES; j++) begin
      logic [7:0] a;
      logic [7:0] b;
      logic       is_signed;
      logic [9:0] a_wide;
      logic [9:0] b_wide;
      logic [9:0] sum;
      logic [9:0] difference;
      logic       less;
      logic [7:0] position;
      logic [7:0] value;

      a = operand_a[8*j +: 8];
      b = compute.func[8] ? compute.scalar : operand_b[8*j +: 8];
      is_signed = compute.func[4];
      a_wide = is_signed ? {{2{a[7]}}, a} : {2'b00, a};
      b_wide = is_signed ? {{2{b[7]}}, b} : {2'b00, b};
      sum = a_wide + b_wide;
      difference = a_wide - b_wide;
      less = difference[9];
      position = 8'(LANE_BYTES * lane_id + j);

      case (compute.func[3:0])
        ALU_ADD: value = saturate(sum, compute.func[5], is_signed);
        ALU_SUB: value = saturate(difference, compute.func[5], is_signed);
        ALU_MIN: value = less ? a : b;
        ALU_MAX: value = less ? b : a;
        ALU_AVG: value = 8'((sum + 10'd1) >> 1);
        ALU_ABSDIFF: value = less ? 8'(b_wide - a_wide) : difference[7:0];
        ALU_AND: value = a & b;
        ALU_OR: value = a | b;
        ALU_XOR: value = a ^ b;
        ALU_SHL: value = a << b[2:0];
        ALU_SHR: value = 8'($signed({is_signed & a[7], a}) >>> b[2:0]);
        ALU_INDEX: value = position + b;
        ALU_MOVE: value = a;
        default: value = 8'd0;
      endcase

      result_next[8*j +: 8] = value;
    end
  end

  // Clamp a ten-bit sum to the byte range when saturation is asked for.
  function automatic logic [7:0] saturate(logic [9:0] value, logic enable, logic is_signed);
    logic [7:0] clamped;
    clamped = value[7:0];
    if (enable && is_signed) begin
      if ($signed(value) > 10'sd127) begin
        clamped = 8'h7f;
      end else if ($signed(value) < -10'sd128) begin
        clamped = 8'h80;
      end
    end else if (enable) begin
      if (value[9]) begin
        clamped = 8'h00;
      end else if (value[8]) begin
        clamped = 8'hff;
      end
    end
    return clamped;
  endfunction

  // result register
  clock_gate u_gate_result (
    .clk(clk),
    .enable(compute.valid),
    .scan_en(scan_en),
    .gated_clk(clk_result)
  );

  always_ff @(posedge clk_result) begin
    result <= result_next;
  end

  // bank write in the next cycle
  always_comb begin
    write.valid = compute.valid;
    write.vreg = compute.vd;
    write.chunk = compute.chunk;
  end

endmodule
