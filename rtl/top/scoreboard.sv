// Scoreboard records of registers, bank slots and units
//
// Each record but the locks and the drain count is a thermometer over the
// coming cycles, whose bit k is set when the resource is free (or the
// producer's first write lies behind us) k cycles from now. Records shift down by one each cycle and take new
// claims by AND, so every check in the issue decision is a single bit. Slot
// records turn with the bank phase, so that index j holds the slot that uses
// bank (j + k) mod 4 in k cycles.
module scoreboard #(
  parameter int PRODUCER_SPAN = 12,
  parameter int READ_SPAN = 14,
  parameter int WRITE_SPAN = 19,
  parameter int UNIT_SPAN = 14,
  parameter int READOUT_SPAN = 11,
  parameter int LOAD_PORT_SPAN = 13,
  parameter int DRAIN_BITS = 5
) (
  input  logic clk,
  input  logic rst_n,

  input  logic                                         producer_write,
  input  logic [5:0]                                   producer_reg,
  input  logic [PRODUCER_SPAN-1:0]                     producer_mask,
  input  logic [vdsp_pkg::REGS-1:0]                    lock_set,
  input  logic [vdsp_pkg::REGS-1:0]                    lock_clear,
  input  logic [3:0][READ_SPAN-1:0]                    read_mask,
  input  logic [3:0][WRITE_SPAN-1:0]                   write_mask,
  input  logic [3:0][UNIT_SPAN-1:0]                    unit_mask,
  input  logic [READOUT_SPAN-1:0]                      readout_mask,
  input  logic [LOAD_PORT_SPAN-1:0]                    load_port_mask,
  input  logic                                         drain_take,
  input  logic [DRAIN_BITS-1:0]                        drain_offset,

  output logic [vdsp_pkg::REGS:0][PRODUCER_SPAN-1:0]   producer_q,
  output logic [vdsp_pkg::REGS-1:0]                    lock_q,
  output logic [3:0][READ_SPAN-1:0]                    read_slot_q,
  output logic [3:0][WRITE_SPAN-1:0]                   write_slot_q,
  output logic [3:0][UNIT_SPAN-1:0]                    unit_q,
  output logic [READOUT_SPAN-1:0]                      readout_q,
  output logic [LOAD_PORT_SPAN-1:0]                    load_port_q,
  output logic [DRAIN_BITS-1:0]                        drain_q
);

  // producer records, the accumulator array last
  // Registers need no record of their readers. A reader's first read comes
  // at I+7 at the latest and a later writer's first write at I+8 at the
  // earliest, and an AXI store locks its source instead. Every producer
  // but an AXI load can be chained, and a load locks its destination.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      producer_q <= '1;
    end else begin
      for (int r = 0; r <= vdsp_pkg::REGS; r++) begin
        if (producer_write && producer_reg == 6'(r)) begin
          producer_q[r] <= {1'b1, producer_q[r][PRODUCER_SPAN-1:1]} & producer_mask;
        end else begin
          producer_q[r] <= {1'b1, producer_q[r][PRODUCER_SPAN-1:1]};
        end
      end
    end
  end

  // AXI locks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_q <= '0;
    end else begin
      lock_q <= (lock_q & ~lock_clear) | lock_set;
    end
  end

  // bank slots, turning with the phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot_q <= '1;
      write_slot_q <= '1;
    end else begin
      for (int j = 0; j < 4; j++) begin
        read_slot_q[(j + 1) % 4] <= {1'b1, read_slot_q[j][READ_SPAN-1:1]} & read_mask[j];
        write_slot_q[(j + 1) % 4] <= {1'b1, write_slot_q[j][WRITE_SPAN-1:1]} & write_mask[j];
      end
    end
  end

  // units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_q <= '1;
      readout_q <= '1;
      load_port_q <= '1;
    end else begin
      for (int u = 0; u < 4; u++) begin
        unit_q[u] <= {1'b1, unit_q[u][UNIT_SPAN-1:1]} & unit_mask[u];
      end
      readout_q <= {1'b1, readout_q[READOUT_SPAN-1:1]} & readout_mask;
      load_port_q <= {1'b1, load_port_q[LOAD_PORT_SPAN-1:1]} & load_port_mask;
    end
  end

  // Drain count, cycles until the last event of everything in flight. Only
  // FENCE reads it, as a whole, so it is a plain count. The issue logic
  // decides whether a claim outlasts the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else if (drain_take) begin
      drain_q <= drain_offset;
    end else if (drain_q != '0) begin
      drain_q <= drain_q - 1'b1;
    end
  end

endmodule
