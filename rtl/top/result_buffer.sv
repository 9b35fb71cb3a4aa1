// Result buffer for one result port, with its output register at the pins
// The buffer holds DEPTH results, the last of them in the output register
// and the others in a small ring. A result that finds the buffer empty goes
// straight to the output register. The ring learns of a move into the output
// register one cycle late, so the port's ready reaches nothing but the output
// register, and a credit comes back in the cycle after a result is handed out.
module result_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             credit_return
);

  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [WIDTH-1:0]        slot_q [SLOTS];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] head_pointer;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    moved_q;
  logic                    waiting;
  logic                    out_valid_q;
  logic [WIDTH-1:0]        out_data_q;
  logic                    credit_q;
  logic                    bypass;
  logic                    move;
  logic                    out_load;
  logic                    load_possible;
  logic                    load_unless_ready;
  logic [WIDTH-1:0]        next_data;
  logic [WIDTH-1:0]        data_unless_ready;
  logic                    push;
  logic                    out_clk;

  // The entry moved out at the last edge still counts in the ring until the
  // ring takes it off in this cycle. Everything here comes from flip-flops.
  assign head_pointer = !moved_q ? read_pointer_q
                      : (read_pointer_q == POINTER_BITS'(SLOTS - 1)) ? '0
                      : read_pointer_q + 1'b1;
  assign waiting = count_q > COUNT_BITS'(moved_q);
  assign bypass = write_valid & ~out_valid_q & ~waiting;
  assign push = write_valid & ~bypass;

  // the port's ready
  assign move = waiting & (out_ready | ~out_valid_q);
  assign out_load = move | bypass;

  // ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(moved_q);
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(SLOTS - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      read_pointer_q <= head_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_q[write_pointer_q] <= write_data;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_q <= 1'b0;
      out_valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      moved_q <= move;
      out_valid_q <= waiting | bypass | (out_valid_q & ~out_ready);
      credit_q <= out_valid_q & out_ready;
    end
  end

  // The gate opens whenever a result could load, and the port's ready picks
  // between the new result and the held one. A clock gate's enable is due
  // well before the registers' clock edge, which the ready, arriving late from
  // the port, would miss. With the gate open, a ready output register always
  // loads, so the ready drives the last mux alone.
  assign load_possible = waiting | bypass;
  assign next_data = waiting ? slot_q[head_pointer] : write_data;
  assign load_unless_ready = (waiting & ~out_valid_q) | bypass;
  assign data_unless_ready = load_unless_ready ? next_data : out_data_q;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(load_possible),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= out_ready ? next_data : data_unless_ready;
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign credit_return = credit_q;

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !(push && !moved_q && count_q == COUNT_BITS'(SLOTS)));
  no_overwrite: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !(out_load && out_valid_q && !out_ready));

endmodule
