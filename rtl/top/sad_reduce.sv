// Cross-lane SAD reduction and result formatting
// The four lanes' partial sums are registered, added, and accumulated over
// the eight chunks of a SAD. Each started SAD sets a marker that reaches the
// pins with its chunk 0, and its tag waits in a small queue until the sum is
// written to the host or res_ buffer. FENCE results take the host path too.
module sad_reduce
  import vdsp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // from the issue logic
  input  logic                           sad_start,
  input  logic                           sad_to_stream,
  input  logic [63:0]                    sad_tag,
  input  logic [1:0]                     sad_delay,
  input  logic                           fence_start,
  input  logic [63:0]                    fence_tag,
  output logic                           sad_busy,

  // lane i in bits 13i+12 to 13i
  input  logic [LANES*SAD_LANE_BITS-1:0] sad_partial,

  // result buffers
  output logic                           host_write_valid,
  output logic [63:0]                    host_write_data,
  output logic                           res_write_valid,
  output logic [127:0]                   res_write_data
);

  localparam int SUM_BITS = SAD_LANE_BITS + 2;
  localparam int ARRIVAL_BITS = SAD_PIN_OFFSET - 1 + MAX_READ_DELAY;
  localparam int CHUNK_BITS = $clog2(CHUNKS);

  // A SAD holds its tag from I+1 to I+19+m, and the SAD unit's spacing lets
  // at most two more start in that time, so three places are enough.
  localparam int TAGS = 3;

  logic [ARRIVAL_BITS-1:0]  arrival_q;
  logic [ARRIVAL_BITS-1:0]  arrival_next;
  logic [SAD_LANE_BITS-1:0] partial_q [LANES];
  logic                     partial_first_q;
  logic [SUM_BITS-1:0]      chunk_sum;
  logic [SUM_BITS-1:0]      chunk_sum_q;
  logic                     sum_active_q;
  logic [CHUNK_BITS-1:0]    sum_chunk_q;
  logic                     sum_last;
  logic [SAD_BITS-1:0]      total_q;
  logic                     host_valid_q;
  logic                     res_valid_q;
  logic                     result_write;

  // tags of SADs in flight
  logic [63:0]              tag_q [TAGS];
  logic                     stream_q [TAGS];
  logic [1:0]               tag_write_q;
  logic [1:0]               tag_read_q;
  logic [1:0]               tag_count_q;
  logic [1:0]               tag_count_next;
  logic                     sad_busy_q;

  // A start seen during I+1 sets arrival bit 7+m, which reaches bit 0 in
  // cycle I+9+m, when chunk 0 is at the lane pins.
  always_comb begin
    arrival_next = arrival_q >> 1;
    if (sad_start) begin
      arrival_next[SAD_PIN_OFFSET - 2 + int'(sad_delay)] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_q <= '0;
      partial_first_q <= 1'b0;
    end else begin
      arrival_q <= arrival_next;
      partial_first_q <= arrival_q[0];
    end
  end

  // lane sums
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      partial_q[i] <= sad_partial[i*SAD_LANE_BITS +: SAD_LANE_BITS];
    end
  end

  always_comb begin
    chunk_sum = '0;
    for (int i = 0; i < LANES; i++) begin
      chunk_sum = chunk_sum + SUM_BITS'(partial_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    chunk_sum_q <= chunk_sum;
  end

  // accumulation over the chunks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_active_q <= 1'b0;
      sum_chunk_q <= '0;
    end else if (partial_first_q) begin
      sum_active_q <= 1'b1;
      sum_chunk_q <= '0;
    end else begin
      sum_active_q <= sum_active_q & ~sum_last;
      sum_chunk_q <= sum_chunk_q + CHUNK_BITS'(sum_active_q);
    end
  end

  assign sum_last = sum_active_q & (sum_chunk_q == CHUNK_BITS'(CHUNKS - 1));

  always_ff @(posedge clk) begin
    if (sum_active_q) begin
      if (sum_chunk_q == '0) begin
        total_q <= SAD_BITS'(chunk_sum_q);
      end else begin
        total_q <= total_q + SAD_BITS'(chunk_sum_q);
      end
    end
  end

  // result write during I+19+m
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_valid_q <= 1'b0;
      res_valid_q <= 1'b0;
    end else begin
      host_valid_q <= sum_last & ~stream_q[tag_read_q];
      res_valid_q <= sum_last & stream_q[tag_read_q];
    end
  end

  assign result_write = host_valid_q | res_valid_q;

  // tag queue
  assign tag_count_next = tag_count_q + {1'b0, sad_start} - {1'b0, result_write};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_q <= 2'd0;
      tag_read_q <= 2'd0;
      tag_count_q <= 2'd0;
      sad_busy_q <= 1'b0;
    end else begin
      tag_count_q <= tag_count_next;
      sad_busy_q <= tag_count_next != 2'd0;
      if (sad_start) begin
        tag_write_q <= (tag_write_q == 2'(TAGS - 1)) ? 2'd0 : tag_write_q + 2'd1;
      end
      if (result_write) begin
        tag_read_q <= (tag_read_q == 2'(TAGS - 1)) ? 2'd0 : tag_read_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sad_start) begin
      tag_q[tag_write_q] <= sad_tag;
      stream_q[tag_write_q] <= sad_to_stream;
    end
  end

  // FENCE issues only with no SAD in flight, so it never meets a SAD result.
  assign host_write_valid = host_valid_q | fence_start;
  assign host_write_data = fence_start ? fence_tag : {tag_q[tag_read_q][31:0], {(32 - SAD_BITS){1'b0}}, total_q};
  assign res_write_valid = res_valid_q;
  assign res_write_data = {tag_q[tag_read_q], {(64 - SAD_BITS){1'b0}}, total_q};
  assign sad_busy = sad_busy_q;

  // checks
  tag_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !(sad_start && !result_write && tag_count_q == 2'(TAGS)));
  fence_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !vdsp_pkg::reset_applied)
    !(fence_start && (host_valid_q || res_valid_q)));

endmodule
