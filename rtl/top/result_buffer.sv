// Result buffer for one result port, with its output register at the pins
// The buffer holds DEPTH results, the last of them in the output register
// and the others in a small ring. A result that finds the buffer empty goes
// straight to the output register. The issue logic holds one credit for each
// place, and a credit comes back in the cycle after the port hands out a result.
module result_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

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
  logic [COUNT_BITS-1:0]   count_q;
  logic                    out_valid_q;
  logic [WIDTH-1:0]        out_data_q;
  logic                    credit_q;
  logic                    out_free;
  logic                    bypass;
  logic                    push;
  logic                    pop;

  // A result bypasses the ring only into an idle output register, so that the
  // port's ready never reaches the write path.
  assign out_free = ~out_valid_q | out_ready;
  assign bypass = write_valid & ~out_valid_q & (count_q == '0);
  assign push = write_valid & ~bypass;
  assign pop = out_free & (count_q != '0);

  // ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(SLOTS - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(SLOTS - 1)) ? '0 : read_pointer_q + 1'b1;
      end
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
      out_valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      out_valid_q <= pop | bypass | ~out_free;
      credit_q <= out_valid_q & out_ready;
    end
  end

  // The source is chosen by the ring count alone, so that the port's ready
  // drives only the load enable of the data bits.
  always_ff @(posedge clk) begin
    if (pop || bypass) begin
      out_data_q <= (count_q != '0) ? slot_q[read_pointer_q] : write_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign credit_return = credit_q;

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(push && !pop && count_q == COUNT_BITS'(SLOTS)));

endmodule
