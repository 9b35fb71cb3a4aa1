// Lane sequencer
// The operation in the lane input flip-flops (cycle I+3) and three delayed
// copies of it start the units' chunk streams. We register the bank read
// addresses of all streams at the end of the cycle before each read, and the
// bank write addresses, enables and data selects at the end of the cycle
// before each write. The read-out, window load and AXI chunk streams, which
// read no source, are generated here as well.
module lane_sequencer
  import vdsp_pkg::*;
  import lane_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  operation_t       operation,
  output operation_t [3:0] stage,
  input  access_t [7:0]    read_request,
  output logic [3:0]       read_enable,
  output logic [3:0][5:0]  read_address,
  output logic             store_capture,
  output logic [1:0]       store_bank,
  output step_t            readout_step,
  output logic             load_capture,
  input  access_t          alu_write,
  input  access_t          readout_write,
  input  access_t          shuffle_write,
  output logic [3:0]       write_enable,
  output logic [3:0][5:0]  write_address,
  output logic [3:0][3:0]  write_select
);

  localparam int SOURCES = 4;

  operation_t [3:1] stage_q;
  access_t          store_read;
  logic [1:0]       store_read_bank_q;
  logic             store_read_valid_q;
  logic             store_data_valid_q;
  step_t            readout_emit;
  step_t            readout_next_q;
  access_t          load_emit;
  access_t          window_next_q;
  access_t [SOURCES-1:0] writer;
  logic [3:0]       read_enable_next;
  logic [3:0][5:0]  read_address_next;
  logic [3:0]       write_enable_next;
  logic [3:0][5:0]  write_address_next;
  logic [3:0][3:0]  write_select_next;

  // operation delay line, one copy for each source delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q[1] <= operation;
      stage_q[2] <= stage_q[1];
      stage_q[3] <= stage_q[2];
    end
  end

  assign stage[0] = operation;
  assign stage[3:1] = stage_q;

  // AXI store chunk, read at the end of G+4
  always_comb begin
    store_read.valid = operation.valid && operation.unit == UNIT_AXI_STORE;
    store_read.vreg = operation.vs1;
    store_read.chunk = operation.chunk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_read_valid_q <= 1'b0;
      store_data_valid_q <= 1'b0;
      store_read_bank_q <= 2'd0;
      store_bank <= 2'd0;
    end else begin
      store_read_valid_q <= store_read.valid;
      store_data_valid_q <= store_read_valid_q;
      store_read_bank_q <= store_read.vreg[1:0] + store_read.chunk[1:0];
      store_bank <= store_read_bank_q;
    end
  end

  assign store_capture = store_data_valid_q;

  // bank read ports
  always_comb begin
    read_enable_next = '0;
    read_address_next = '0;
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 8; s++) begin
        if (read_request[s].valid && read_request[s].vreg[1:0] + read_request[s].chunk[1:0] == 2'(b)) begin
          read_enable_next[b] = 1'b1;
          read_address_next[b] = read_address_next[b] | {read_request[s].vreg, read_request[s].chunk[2]};
        end
      end
      if (store_read.valid && store_read.vreg[1:0] + store_read.chunk[1:0] == 2'(b)) begin
        read_enable_next[b] = 1'b1;
        read_address_next[b] = read_address_next[b] | {store_read.vreg, store_read.chunk[2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_address <= '0;
    end else begin
      read_enable <= read_enable_next;
      read_address <= read_address_next;
    end
  end

  // read-out stream, accumulator row c read in cycle I+4+c
  always_comb begin
    readout_emit = '0;
    if (readout_next_q.valid) begin
      readout_emit = readout_next_q;
    end else if (operation.valid && operation.unit == UNIT_READOUT) begin
      readout_emit.valid = 1'b1;
      readout_emit.vd = operation.vd;
      readout_emit.func = operation.func;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_next_q <= '0;
      readout_step <= '0;
    end else begin
      readout_next_q <= readout_emit;
      readout_next_q.valid <= readout_emit.valid && readout_emit.chunk != 3'd7;
      readout_next_q.chunk <= readout_emit.chunk + 3'd1;
      readout_step <= readout_emit;
    end
  end

  // Window and AXI load chunks. The lane load flip-flop takes chunk c at
  // the end of cycle I+6+c (G+6 for an AXI chunk), and the bank write
  // follows one cycle later.
  always_comb begin
    load_emit = '0;
    if (window_next_q.valid) begin
      load_emit = window_next_q;
    end else if (stage_q[3].valid && stage_q[3].unit == UNIT_WINDOW_LOAD) begin
      load_emit.valid = 1'b1;
      load_emit.vreg = stage_q[3].vd;
    end else if (stage_q[3].valid && stage_q[3].unit == UNIT_AXI_LOAD) begin
      load_emit.valid = 1'b1;
      load_emit.vreg = stage_q[3].vd;
      load_emit.chunk = stage_q[3].chunk;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_next_q <= '0;
    end else begin
      window_next_q.valid <= load_emit.valid && load_emit.chunk != 3'd7
                             && (window_next_q.valid || stage_q[3].unit == UNIT_WINDOW_LOAD);
      window_next_q.vreg <= load_emit.vreg;
      window_next_q.chunk <= load_emit.chunk + 3'd1;
    end
  end

  assign load_capture = load_emit.valid;

  // bank write ports, one writer a bank in each cycle
  assign writer[0] = alu_write;
  assign writer[1] = readout_write;
  assign writer[2] = shuffle_write;
  assign writer[3] = load_emit;

  always_comb begin
    write_enable_next = '0;
    write_address_next = '0;
    write_select_next = '0;
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (writer[s].valid && writer[s].vreg[1:0] + writer[s].chunk[1:0] == 2'(b)) begin
          write_enable_next[b] = 1'b1;
          write_address_next[b] = write_address_next[b] | {writer[s].vreg, writer[s].chunk[2]};
          write_select_next[b][s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
      write_select <= '0;
    end else begin
      write_enable <= write_enable_next;
      write_address <= write_address_next;
      write_select <= write_select_next;
    end
  end

  // port conflicts are excluded by the issue logic
  for (genvar b = 0; b < 4; b++) begin : g_check
    logic [8:0] readers;
    logic [SOURCES-1:0] writers;

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        readers[s] = read_request[s].valid && read_request[s].vreg[1:0] + read_request[s].chunk[1:0] == 2'(b);
      end
      readers[8] = store_read.valid && store_read.vreg[1:0] + store_read.chunk[1:0] == 2'(b);
      for (int s = 0; s < SOURCES; s++) begin
        writers[s] = writer[s].valid && writer[s].vreg[1:0] + writer[s].chunk[1:0] == 2'(b);
      end
    end

    a_one_reader: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
      $onehot0(readers));
    a_one_writer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
      $onehot0(writers));
  end

endmodule
