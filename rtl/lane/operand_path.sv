// Source reads and operand alignment for one unit
// Operand A streams from vs1 and operand B from vs2, each read d cycles late
// as the issue logic chose. The earlier source waits in a three-stage
// alignment chain, so that both operands are registered at the end of cycle
// I+5+m+c and the unit computes on them in cycle I+6+m+c. The instruction's
// fields travel with operand A and come out with the operands.
module operand_path
  import vdsp_pkg::*;
  import lane_pkg::*;
#(
  parameter logic [2:0] UNIT = UNIT_ALU,
  parameter bit         ALWAYS_TWO = 1'b0,
  parameter int         SINGLE_BIT = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  operation_t [3:0]       stage,
  input  logic [4*LANE_BITS-1:0] bank_data,
  output access_t                read_a,
  output access_t                read_b,
  output step_t                  compute,
  output logic [LANE_BITS-1:0]   operand_a,
  output logic [LANE_BITS-1:0]   operand_b
);

  typedef struct packed {
    logic [4:0] vd;
    logic [8:0] func;
    logic [7:0] scalar;
  } fields_t;

  // a source read, from its first chunk to the bank data
  typedef struct packed {
    logic       valid;
    logic       shared;
    logic [4:0] vreg;
    logic [2:0] chunk;
    logic [1:0] extra;
    fields_t    fields;
  } stream_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [1:0] extra;
    logic [2:0] chunk;
    fields_t    fields;
  } slice_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [1:0] extra;
  } route_t;

  typedef struct packed {
    logic       valid;
    logic       from_b;
    logic [1:0] remaining;
    logic [2:0] chunk;
    fields_t    fields;
  } align_t;

  logic [3:0]   two_sources;
  logic [3:0]   same_source;
  logic [1:0]   delay_a [4];
  logic [1:0]   delay_b [4];
  logic [1:0]   latest [4];
  stream_t      start_a;
  stream_t      start_b;
  stream_t      next_a_q;
  stream_t      next_b_q;
  stream_t      emit_a;
  stream_t      emit_b;
  slice_t       read_slice_a_q;
  route_t       read_slice_b_q;
  slice_t       data_slice_a_q;
  route_t       data_slice_b_q;
  align_t [2:0] align_q;
  align_t [2:0] align_next;
  logic [1:0]   align_bank;
  logic [2:0]   align_enable;
  logic         load_a;
  logic         load_b;
  logic [1:0]   tap_a;
  logic [1:0]   tap_b;
  step_t        compute_next;

  logic [LANE_BITS-1:0] bank_word [4];
  logic [LANE_BITS-1:0] align_data [3];
  logic [LANE_BITS-1:0] operand_a_next;
  logic [LANE_BITS-1:0] operand_b_next;
  logic                 clk_operand_a;
  logic                 clk_operand_b;
  logic [2:0]           clk_align;

  // source delays of each operation stage
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      two_sources[j] = ALWAYS_TWO || !stage[j].func[SINGLE_BIT];
      same_source[j] = two_sources[j] && stage[j].vs1 == stage[j].vs2;
      delay_a[j] = stage[j].delay1;
      delay_b[j] = same_source[j] ? stage[j].delay1 : stage[j].delay2;
      latest[j] = (two_sources[j] && delay_b[j] > delay_a[j]) ? delay_b[j] : delay_a[j];
    end
  end

  // Each source starts at the stage whose age equals its delay. The issue
  // logic keeps instructions on one unit eight cycles apart, so at most one
  // stage can start each source.
  always_comb begin
    start_a = '0;
    start_b = '0;
    for (int j = 0; j < 4; j++) begin
      if (stage[j].valid && stage[j].unit == UNIT && delay_a[j] == 2'(j)) begin
        start_a.valid = 1'b1;
        start_a.vreg = stage[j].vs1;
        start_a.extra = latest[j] - delay_a[j];
        start_a.fields.vd = stage[j].vd;
        start_a.fields.func = stage[j].func;
        start_a.fields.scalar = stage[j].scalar;
      end
      if (stage[j].valid && stage[j].unit == UNIT && two_sources[j] && delay_b[j] == 2'(j)) begin
        start_b.valid = 1'b1;
        start_b.shared = same_source[j];
        start_b.vreg = stage[j].vs2;
        start_b.extra = latest[j] - delay_b[j];
      end
    end
  end

  // chunk streams
  assign emit_a = next_a_q.valid ? next_a_q : start_a;
  assign emit_b = next_b_q.valid ? next_b_q : start_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_a_q <= '0;
      next_b_q <= '0;
    end else begin
      next_a_q <= emit_a;
      next_a_q.valid <= emit_a.valid && emit_a.chunk != 3'd7;
      next_a_q.chunk <= emit_a.chunk + 3'd1;
      next_b_q <= emit_b;
      next_b_q.valid <= emit_b.valid && emit_b.chunk != 3'd7;
      next_b_q.chunk <= emit_b.chunk + 3'd1;
    end
  end

  // bank read requests, registered by the sequencer
  assign read_a.valid = emit_a.valid;
  assign read_a.vreg = emit_a.vreg;
  assign read_a.chunk = emit_a.chunk;
  assign read_b.valid = emit_b.valid && !emit_b.shared;
  assign read_b.vreg = emit_b.vreg;
  assign read_b.chunk = emit_b.chunk;

  // bank read cycle, then read data cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slice_a_q <= '0;
      read_slice_b_q <= '0;
      data_slice_a_q <= '0;
      data_slice_b_q <= '0;
    end else begin
      read_slice_a_q.valid <= emit_a.valid;
      read_slice_a_q.bank <= emit_a.vreg[1:0] + emit_a.chunk[1:0];
      read_slice_a_q.extra <= emit_a.extra;
      read_slice_a_q.chunk <= emit_a.chunk;
      read_slice_a_q.fields <= emit_a.fields;
      read_slice_b_q.valid <= emit_b.valid;
      read_slice_b_q.bank <= emit_b.vreg[1:0] + emit_b.chunk[1:0];
      read_slice_b_q.extra <= emit_b.extra;
      data_slice_a_q <= read_slice_a_q;
      data_slice_b_q <= read_slice_b_q;
    end
  end

  // alignment chain records
  always_comb begin
    align_next[0].valid = (data_slice_a_q.valid && data_slice_a_q.extra != 2'd0)
                          || (data_slice_b_q.valid && data_slice_b_q.extra != 2'd0);
    align_next[0].from_b = data_slice_b_q.valid && data_slice_b_q.extra != 2'd0;
    align_next[0].remaining = align_next[0].from_b ? data_slice_b_q.extra - 2'd1 : data_slice_a_q.extra - 2'd1;
    align_next[0].chunk = data_slice_a_q.chunk;
    align_next[0].fields = data_slice_a_q.fields;
    for (int j = 1; j < 3; j++) begin
      align_next[j] = align_q[j-1];
      align_next[j].valid = align_q[j-1].valid && align_q[j-1].remaining != 2'd0;
      align_next[j].remaining = align_q[j-1].remaining - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_q <= '0;
    end else begin
      align_q <= align_next;
    end
  end

  assign align_bank = align_next[0].from_b ? data_slice_b_q.bank : data_slice_a_q.bank;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      align_enable[j] = align_next[j].valid;
    end
  end

  // operand loads, direct from the banks or from the chain
  always_comb begin
    load_a = data_slice_a_q.valid && data_slice_a_q.extra == 2'd0;
    load_b = data_slice_b_q.valid && data_slice_b_q.extra == 2'd0;
    tap_a = 2'd0;
    tap_b = 2'd0;
    compute_next.valid = load_a;
    compute_next.chunk = data_slice_a_q.chunk;
    compute_next.vd = data_slice_a_q.fields.vd;
    compute_next.func = data_slice_a_q.fields.func;
    compute_next.scalar = data_slice_a_q.fields.scalar;
    for (int j = 0; j < 3; j++) begin
      if (align_q[j].valid && align_q[j].remaining == 2'd0) begin
        if (align_q[j].from_b) begin
          load_b = 1'b1;
          tap_b = 2'(j + 1);
        end else begin
          load_a = 1'b1;
          tap_a = 2'(j + 1);
          compute_next.valid = 1'b1;
          compute_next.chunk = align_q[j].chunk;
          compute_next.vd = align_q[j].fields.vd;
          compute_next.func = align_q[j].fields.func;
          compute_next.scalar = align_q[j].fields.scalar;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute <= '0;
    end else begin
      compute <= compute_next;
    end
  end

  // read data multiplexers
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_word[b] = bank_data[b*LANE_BITS +: LANE_BITS];
    end
  end

  always_comb begin
    operand_a_next = bank_word[data_slice_a_q.bank];
    operand_b_next = bank_word[data_slice_b_q.bank];
    if (tap_a != 2'd0) begin
      operand_a_next = align_data[tap_a - 2'd1];
    end
    if (tap_b != 2'd0) begin
      operand_b_next = align_data[tap_b - 2'd1];
    end
  end

  // alignment chain
  for (genvar j = 0; j < 3; j++) begin : g_align
    clock_gate u_gate (
      .clk(clk),
      .enable(align_enable[j]),
      .scan_en(scan_en),
      .gated_clk(clk_align[j])
    );

    logic [LANE_BITS-1:0] data_q;

    if (j == 0) begin : g_first
      always_ff @(posedge clk_align[j]) begin
        data_q <= bank_word[align_bank];
      end
    end else begin : g_next
      always_ff @(posedge clk_align[j]) begin
        data_q <= align_data[j-1];
      end
    end

    assign align_data[j] = data_q;
  end

  // operand registers
  clock_gate u_gate_a (
    .clk(clk),
    .enable(load_a),
    .scan_en(scan_en),
    .gated_clk(clk_operand_a)
  );

  clock_gate u_gate_b (
    .clk(clk),
    .enable(load_b),
    .scan_en(scan_en),
    .gated_clk(clk_operand_b)
  );

  always_ff @(posedge clk_operand_a) begin
    operand_a <= operand_a_next;
  end

  always_ff @(posedge clk_operand_b) begin
    operand_b <= operand_b_next;
  end

endmodule
