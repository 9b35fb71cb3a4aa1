// The search window holds 64 rows of 256 pixels in eight single-port macros,
// with pair k holding column k of both 128-byte words of a row. A fill waits in
// the capture register until a cycle in which no window load reads the macros,
// and while it waits it keeps fill_ready low and the next window load from
// issuing. A window load reads eight rows, one a cycle, into the read data
// register, and each row carries its offset on to the rotator.
module window (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // fill port
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [5:0]    fill_row,
  input  logic          fill_half,
  input  logic [1023:0] fill_data,

  // window load
  input  logic          window_load_start,
  input  logic [5:0]    window_load_row,
  input  logic [6:0]    window_load_offset,
  output logic          window_load_block,

  // row to the rotator
  output logic          row_valid,
  output logic [2047:0] row_data,
  output logic [6:0]    row_offset
);

  logic          fill_ready_q;
  logic          fill_accept;
  logic          fill_write;
  logic          capture_full;
  logic          capture_full_next;
  logic [5:0]    capture_row;
  logic          capture_half;
  logic [1023:0] capture_data;

  logic          address_valid;
  logic [2:0]    address_count;
  logic [5:0]    address_row;
  logic [6:0]    address_offset;
  logic [5:0]    macro_address;

  logic          macro_valid;
  logic [6:0]    macro_offset;
  logic [255:0]  macro_data [8];

  // fill capture
  // fill_ready_q falls only at the edge at which the reset acts, so
  // the synchronized reset also holds the pin low from that edge on.
  assign fill_ready = fill_ready_q & rst_n;
  assign fill_accept = fill_valid && fill_ready;
  assign fill_write = capture_full && !address_valid;
  assign capture_full_next = fill_accept || (capture_full && !fill_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_full <= 1'b0;
      fill_ready_q <= 1'b0;
    end else begin
      capture_full <= capture_full_next;
      fill_ready_q <= !capture_full_next;
    end
  end

  assign window_load_block = capture_full;

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      capture_row <= fill_row;
      capture_half <= fill_half;
    end
  end

  // The gates open on fill_ready_q alone, and fill_valid picks between new and
  // held data. A clock gate's enable is due well before the registers' clock
  // edge, which fill_valid, arriving late from the pin, would miss.
  for (genvar column = 0; column < 4; column++) begin : g_capture
    logic capture_clk;

    clock_gate u_capture_gate (
      .clk(clk),
      .enable(fill_ready_q),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (fill_valid) begin
        capture_data[256*column +: 256] <= fill_data[256*column +: 256];
      end
    end
  end

  // window load sequencer (E0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_count <= 3'd0;
    end else if (window_load_start) begin
      address_valid <= 1'b1;
      address_count <= 3'd0;
    end else if (address_valid) begin
      address_valid <= address_count != 3'd7;
      address_count <= address_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (window_load_start) begin
      address_row <= window_load_row;
      address_offset <= window_load_offset;
    end else if (address_valid) begin
      address_row <= address_row + 6'd1;
    end
  end

  // macros, sampled at E1
  assign macro_address = address_valid ? address_row : capture_row;

  for (genvar column = 0; column < 4; column++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      window_ram u_ram (
        .clk(clk),
        .enable(address_valid || (fill_write && capture_half == 1'(half))),
        .write(fill_write),
        .address(macro_address),
        .write_data(capture_data[256*column +: 256]),
        .read_data(macro_data[4*half + column])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      macro_valid <= address_valid;
      row_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_offset <= address_offset;
    row_offset <= macro_offset;
  end

  // read data register (E2)
  for (genvar column = 0; column < 8; column++) begin : g_row
    logic         row_clk;
    logic [255:0] column_q;

    clock_gate u_row_gate (
      .clk(clk),
      .enable(macro_valid),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      column_q <= macro_data[column];
    end

    assign row_data[256*column +: 256] = column_q;
  end

  // sequencing checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    window_load_block |=> !window_load_start);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    window_load_start |-> !address_valid || address_count == 3'd7);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    row_valid == $past(address_valid, 2));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    row_valid |-> row_offset == $past(address_offset, 2));

endmodule
