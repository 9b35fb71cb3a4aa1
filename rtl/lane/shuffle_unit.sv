// Shuffle and slide with the neighbour exchange
// The operand leaves on west_out and east_out at the end of I+6+m+c and the
// neighbours' operands arrive in the west_in and east_in flip-flops one cycle
// later, while our own operand and the byte selects wait in two registers to
// match. In I+8+m+c each place takes its source (own, below, above or zero)
// and each output byte picks one of the 32 places of that word.
module shuffle_unit
  import vdsp_pkg::*;
  import lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  step_t                compute,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANE_BITS-1:0] operand_a,
  input  logic [LANE_BITS-1:0] operand_b,
  input  logic [LANE_BITS-1:0] west_in,
  input  logic [LANE_BITS-1:0] east_in,
  output logic [LANE_BITS-1:0] west_out,
  output logic [LANE_BITS-1:0] east_out,
  output access_t              write,
  output logic [LANE_BITS-1:0] result
);

  localparam int INDEX_BITS = $clog2(LANE_BYTES);
  localparam int SELECT_BITS = INDEX_BITS + 2;

  // byte source codes
  localparam logic [1:0] SOURCE_OWN = 2'd0;
  localparam logic [1:0] SOURCE_BELOW = 2'd1;
  localparam logic [1:0] SOURCE_ABOVE = 2'd2;

  logic [LANE_BYTES*SELECT_BITS-1:0] select_next;
  logic [LANE_BYTES*SELECT_BITS-1:0] select_q;
  logic [LANE_BYTES*SELECT_BITS-1:0] select_late_q;
  logic [LANE_BITS-1:0]              own_q;
  logic [LANE_BITS-1:0]              own_late_q;
  logic [LANE_BITS-1:0]              west_in_q;
  logic [LANE_BITS-1:0]              east_in_q;
  logic [LANE_BITS-1:0]              place;
  logic [LANE_BITS-1:0]              result_next;
  access_t                           exchange_q;
  access_t                           select_step_q;
  logic [6:0]                        distance;
  logic                              clk_send;
  logic                              clk_receive;
  logic                              clk_result;

  // SLIDE selects, from k = min(func[5:0], 32) and the direction func[6]
  always_comb begin
    distance = {1'b0, compute.func[5:0]};
    if (distance > 7'(LANE_BYTES)) begin
      distance = 7'(LANE_BYTES);
    end
    for (int j = 0; j < LANE_BYTES; j++) begin
      logic [1:0]            source;
      logic [INDEX_BITS-1:0] index;

      if (!compute.func[7]) begin
        source = operand_b[8*j + 5 +: 2];
        index = operand_b[8*j +: INDEX_BITS];
      end else if (!compute.func[6]) begin
        source = (7'(j) < distance) ? SOURCE_ABOVE : SOURCE_OWN;
        index = INDEX_BITS'(j + int'(distance));
      end else begin
        source = (7'(j) + distance >= 7'(LANE_BYTES)) ? SOURCE_BELOW : SOURCE_OWN;
        index = INDEX_BITS'(j - int'(distance));
      end
      select_next[SELECT_BITS*j +: SELECT_BITS] = {source, index};
    end
  end

  // exchange out, own operand and selects
  clock_gate u_gate_send (
    .clk(clk),
    .enable(compute.valid),
    .scan_en(scan_en),
    .gated_clk(clk_send)
  );

  always_ff @(posedge clk_send) begin
    west_out <= operand_a;
    east_out <= operand_a;
    own_q <= operand_a;
    select_q <= select_next;
  end

  // exchange in
  clock_gate u_gate_receive (
    .clk(clk),
    .enable(exchange_q.valid),
    .scan_en(scan_en),
    .gated_clk(clk_receive)
  );

  always_ff @(posedge clk_receive) begin
    west_in_q <= west_in;
    east_in_q <= east_in;
    own_late_q <= own_q;
    select_late_q <= select_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exchange_q <= '0;
      select_step_q <= '0;
    end else begin
      exchange_q.valid <= compute.valid;
      exchange_q.vreg <= compute.vd;
      exchange_q.chunk <= compute.chunk;
      select_step_q <= exchange_q;
    end
  end

  // place sources, then the byte crossbar
  always_comb begin
    for (int j = 0; j < LANE_BYTES; j++) begin
      case (select_late_q[SELECT_BITS*j + INDEX_BITS +: 2])
        SOURCE_OWN: place[8*j +: 8] = own_late_q[8*j +: 8];
        SOURCE_BELOW: place[8*j +: 8] = west_in_q[8*j +: 8];
        SOURCE_ABOVE: place[8*j +: 8] = east_in_q[8*j +: 8];
        default: place[8*j +: 8] = 8'd0;
      endcase
    end
  end

  always_comb begin
    for (int n = 0; n < LANE_BYTES; n++) begin
      logic [INDEX_BITS-1:0] index;

      index = select_late_q[SELECT_BITS*n +: INDEX_BITS];
      result_next[8*n +: 8] = place[8*index +: 8];
    end
  end

  clock_gate u_gate_result (
    .clk(clk),
    .enable(select_step_q.valid),
    .scan_en(scan_en),
    .gated_clk(clk_result)
  );

  always_ff @(posedge clk_result) begin
    result <= result_next;
  end

  // bank write in the next cycle
  assign write = select_step_q;

endmodule
