`timescale 1ns/1ps

// Self-checking top-level bench of vdsp_top
module vdsp_tb;

  // case file sizes
  localparam int MAX_INSNS = 65536;
  localparam int MAX_FILLS = 4096;
  localparam int MAX_HOST = 16384;
  localparam int MAX_RES = 16384;
  localparam int LINES = 2048;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_RESET_MIN_NS = 30.0;

  // A reply offered this long after rst_n fell comes after the node's
  // two-stage copy of the core reset and the core's own synchronizer.
  localparam real REFUSE_AFTER_NS = 4.0 * RING_PERIOD_NS + 2.0;

  // opcodes
  localparam logic [4:0] OP_ALU_VV = 5'h01;
  localparam logic [4:0] OP_ALU_VS = 5'h02;
  localparam logic [4:0] OP_MAC_VV = 5'h03;
  localparam logic [4:0] OP_READOUT = 5'h05;
  localparam logic [4:0] OP_SAD = 5'h06;
  localparam logic [4:0] OP_SHUFFLE = 5'h07;
  localparam logic [4:0] OP_WINDOW_LOAD = 5'h09;
  localparam logic [4:0] OP_LOAD = 5'h0a;
  localparam logic [4:0] OP_STORE = 5'h0b;
  localparam logic [4:0] OP_FENCE = 5'h0c;
  localparam logic [4:0] OP_UNKNOWN = 5'h1f;
  localparam logic [11:0] FUNC_INDEX = 12'd11;

  // ring frames and registers
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_REPLY = 2'd2;
  localparam logic [1:0] KIND_REFUSED = 2'd3;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_AXI_ATTR = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ISSUED = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h5644_5350;
  localparam logic [6:0] ATTR_RESET = 7'h03;

  // memory slave modes
  localparam logic [1:0] MODE_PROMPT = 2'd0;
  localparam logic [1:0] MODE_RANDOM = 2'd1;
  localparam logic [1:0] MODE_REORDER = 2'd2;
  localparam logic [1:0] MODE_SLOW = 2'd3;

  // ports of the design
  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          host_op_valid;
  logic          host_op_ready;
  logic [31:0]   host_op_insn;
  logic [63:0]   host_op_scalar;
  logic          host_res_valid;
  logic          host_res_ready;
  logic [63:0]   host_res_data;
  logic          fill_valid;
  logic          fill_ready;
  logic [5:0]    fill_row;
  logic          fill_half;
  logic [1023:0] fill_data;
  logic          res_valid;
  logic          res_ready;
  logic [127:0]  res_data;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic [3:0]    axi_awcache;
  logic [2:0]    axi_awprot;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [511:0]  axi_wdata;
  logic [63:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic [3:0]    axi_arcache;
  logic [2:0]    axi_arprot;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [511:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          ring_in_valid;
  logic          ring_in_ready;
  logic [47:0]   ring_in_data;
  logic          ring_out_valid;
  logic          ring_out_ready;
  logic [47:0]   ring_out_data;
  logic          scan_en;
  logic          test_mode;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;

  vdsp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .host_op_valid  (host_op_valid),
    .host_op_ready  (host_op_ready),
    .host_op_insn   (host_op_insn),
    .host_op_scalar (host_op_scalar),
    .host_res_valid (host_res_valid),
    .host_res_ready (host_res_ready),
    .host_res_data  (host_res_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_row       (fill_row),
    .fill_half      (fill_half),
    .fill_data      (fill_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench state shared by the sequences and the port processes
  logic       checks_live;
  logic [1:0] memory_mode;
  logic       memory_hold;
  logic [6:0] attr_expected;
  logic [6:0] attr_other;
  logic       ring_random_ready;
  logic       ring_random_gaps;
  int         memory_errors;
  int         write_beat;
  int         read_beat;
  int         bursts_written;
  int         bursts_read;
  int         read_errors;
  int         write_errors;
  int         ring_errors;
  int         ring_sent;
  int         ring_received;

  axi_memory memory (
    .clk            (clk),
    .aresetn        (rst_n),
    .checks_on      (checks_live),
    .mode           (memory_mode),
    .hold           (memory_hold),
    .attr_expected  (attr_expected),
    .attr_other     (attr_other),
    .awvalid        (axi_awvalid),
    .awready        (axi_awready),
    .awaddr         (axi_awaddr),
    .awlen          (axi_awlen),
    .awsize         (axi_awsize),
    .awburst        (axi_awburst),
    .awcache        (axi_awcache),
    .awprot         (axi_awprot),
    .wvalid         (axi_wvalid),
    .wready         (axi_wready),
    .wdata          (axi_wdata),
    .wstrb          (axi_wstrb),
    .wlast          (axi_wlast),
    .bvalid         (axi_bvalid),
    .bready         (axi_bready),
    .bresp          (axi_bresp),
    .arvalid        (axi_arvalid),
    .arready        (axi_arready),
    .araddr         (axi_araddr),
    .arlen          (axi_arlen),
    .arsize         (axi_arsize),
    .arburst        (axi_arburst),
    .arcache        (axi_arcache),
    .arprot         (axi_arprot),
    .rvalid         (axi_rvalid),
    .rready         (axi_rready),
    .rdata          (axi_rdata),
    .rresp          (axi_rresp),
    .rlast          (axi_rlast),
    .error_count    (memory_errors),
    .write_beat     (write_beat),
    .read_beat      (read_beat),
    .bursts_written (bursts_written),
    .bursts_read    (bursts_read),
    .read_errors    (read_errors),
    .write_errors   (write_errors)
  );

  ring_agent ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .random_ready   (ring_random_ready),
    .random_gaps    (ring_random_gaps),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .error_count    (ring_errors),
    .sent           (ring_sent),
    .received       (ring_received)
  );

  // run settings
  string test;
  int    seed;
  real   period_ns;
  int    errors;
  int    watchdog_cycles;
  int    lines_shown;

  // the case or program being run
  string         case_name;
  logic [31:0]   counts [0:3];
  logic [95:0]   program_words [0:MAX_INSNS-1];
  logic [1063:0] fills [0:MAX_FILLS-1];
  logic [63:0]   host_expected [0:MAX_HOST-1];
  logic [127:0]  res_expected [0:MAX_RES-1];
  int            host_cycle [0:MAX_HOST-1];
  int            accept_cycle [0:MAX_INSNS-1];
  int            insn_count;
  int            fill_count;
  int            host_count;
  int            res_count;

  // port process state
  int          cycle;
  logic        driving;
  logic        gaps;
  logic        ready_random;
  logic        together;
  logic        quiet_check;
  int          hold_ready;
  int          insn_index;
  int          fill_index;
  int          host_index;
  int          res_index;
  int          op_gap;
  int          fill_gap;
  int          fill_offer_cycle;
  int          fill_wait_limit;
  int          fill_wait_max;
  int          accepted_since_reset;
  int          known_since_reset;
  int          read_errors_cleared;
  int          write_errors_cleared;
  int          first_accept_cycle;
  logic        op_ready_fell;
  logic [7:0]  rst_history;
  logic        reset_acted;
  logic        live_before;
  logic        host_res_waiting;
  logic        res_waiting;
  logic [63:0] host_res_before;
  logic [127:0] res_before;
  logic [63:0] port_state;
  logic [63:0] plan_state;
  int          core_resets;
  realtime     core_reset_time;
  logic [3:0]  readies_before;

  // bench model of the few operations that the bench's own programs use
  logic [7:0]  window_model [0:63][0:255];
  logic [7:0]  register_model [0:31][0:1023];
  logic [23:0] accumulator_model [0:1023];

  function automatic logic [31:0] port_draw();
    port_state = port_state ^ (port_state << 13);
    port_state = port_state ^ (port_state >> 7);
    port_state = port_state ^ (port_state << 17);
    return port_state[31:0];
  endfunction

  function automatic logic [31:0] plan_draw();
    plan_state = plan_state ^ (plan_state << 13);
    plan_state = plan_state ^ (plan_state >> 7);
    plan_state = plan_state ^ (plan_state << 17);
    return plan_state[31:0];
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    $error("cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [31:0] fill_after(input int index);
    return fills[index][1063:1032];
  endfunction

  function automatic logic fills_in_for(input int index);
    if (fill_index >= fill_count)
      return 1'b1;
    if (fill_after(fill_index) > 32'(index))
      return 1'b1;
    return together && index == 0 && fill_index == 0;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8695;
    clk = 1'b0;
    #(period_ns);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    real phase;
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 0;
    phase = real'((phase_seed * 7919 + 4271) % 9973) / 997.3;
    ring_clk = 1'b0;
    #(phase);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // port processes in the clk domain
  always @(posedge clk) begin
    logic op_transfer;
    logic fill_transfer;
    logic host_transfer;
    logic res_transfer;
    logic live;
    int waited;

    cycle++;
    op_transfer = host_op_valid && host_op_ready === 1'b1 && reset_acted;
    fill_transfer = fill_valid && fill_ready === 1'b1 && reset_acted;
    host_transfer = host_res_valid === 1'b1 && host_res_ready && reset_acted;
    res_transfer = res_valid === 1'b1 && res_ready && reset_acted;
    live = reset_acted && rst_n === 1'b1 && &rst_history[5:0];

    // ports while the core is in reset
    // The readies are low from edge A+2, where the reset first acts, to edge
    // R+2, so that no port takes a transfer that the reset would lose.
    if (reset_acted && (!rst_history[1] || !rst_history[2])) begin
      if (host_op_ready !== 1'b0) fail("host_op_ready not low in core reset");
      if (fill_ready !== 1'b0) fail("fill_ready not low in core reset");
      if (axi_bready !== 1'b0) fail("axi_bready not low in core reset");
      if (axi_rready !== 1'b0) fail("axi_rready not low in core reset");
    end
    if (!rst_history[2]) begin
      reset_acted = 1'b1;
      accepted_since_reset = 0;
      known_since_reset = 0;
      read_errors_cleared = 0;
      write_errors_cleared = 0;
      if (host_op_ready !== 1'b0) fail("host_op_ready not low in core reset");
      if (fill_ready !== 1'b0) fail("fill_ready not low in core reset");
      if (host_res_valid !== 1'b0) fail("host_res_valid not low in core reset");
      if (res_valid !== 1'b0) fail("res_valid not low in core reset");
      if (axi_bready !== 1'b0) fail("axi_bready not low in core reset");
      if (axi_rready !== 1'b0) fail("axi_rready not low in core reset");
    end

    // AXI4 has the valids low at every edge with ARESETn low, and the master
    // sends nothing in the cycle after its reset.
    if ((reset_acted && rst_n !== 1'b1) || !rst_history[2] || !rst_history[3]) begin
      if (axi_awvalid !== 1'b0) fail("axi_awvalid not low in core reset or the cycle after");
      if (axi_wvalid !== 1'b0) fail("axi_wvalid not low in core reset or the cycle after");
      if (axi_arvalid !== 1'b0) fail("axi_arvalid not low in core reset or the cycle after");
    end
    if (live && $isunknown({host_op_ready, fill_ready, host_res_valid, res_valid}))
      fail("unknown ready or valid after reset");

    // nothing leaves the ports before the first instruction
    if (quiet_check && reset_acted && accepted_since_reset == 0 && !op_transfer) begin
      if ({host_res_valid, res_valid, axi_awvalid, axi_wvalid, axi_arvalid} !== 5'b0)
        fail("an output is valid before the first instruction");
    end

    // result protocol
    if (live && live_before) begin
      if (host_res_waiting && (host_res_valid !== 1'b1 || host_res_data !== host_res_before))
        fail("host_res_valid dropped or host_res_data changed before host_res_ready");
      if (res_waiting && (res_valid !== 1'b1 || res_data !== res_before))
        fail("res_valid dropped or res_data changed before res_ready");
    end

    // accepted instructions and fills
    if (op_transfer) begin
      if (accepted_since_reset == 0)
        first_accept_cycle = cycle;
      accept_cycle[insn_index] = cycle;
      insn_index++;
      accepted_since_reset++;
      if (host_op_insn[31:27] >= 5'h01 && host_op_insn[31:27] <= 5'h0c)
        known_since_reset++;
    end
    if (fill_transfer) begin
      waited = cycle - fill_offer_cycle;
      if (waited > fill_wait_max)
        fill_wait_max = waited;
      if (fill_wait_limit > 0 && waited > fill_wait_limit)
        fail($sformatf("fill %0d of %s waited %0d cycles", fill_index, case_name, waited));
      fill_index++;
    end

    // host results
    if (host_transfer) begin
      if (host_index >= host_count) begin
        fail($sformatf("%s: unexpected host result %h", case_name, host_res_data));
      end else begin
        if (host_res_data !== host_expected[host_index])
          fail($sformatf("%s: host result %0d is %h, expected %h", case_name, host_index,
                         host_res_data, host_expected[host_index]));
        host_cycle[host_index] = cycle;
      end
      host_index++;
    end

    // res_ records
    if (res_transfer) begin
      if (res_index >= res_count) begin
        fail($sformatf("%s: unexpected res_ record %h", case_name, res_data));
      end else if (res_data !== res_expected[res_index]) begin
        fail($sformatf("%s: res_ record %0d is %h, expected %h", case_name, res_index,
                       res_data, res_expected[res_index]));
      end
      res_index++;
    end

    // instruction offers
    if (!driving || rst_n !== 1'b1) begin
      host_op_valid <= 1'b0;
    end else if (host_op_valid && !op_transfer) begin
      if (hold_ready > 0 && host_op_ready === 1'b0)
        op_ready_fell = 1'b1;
    end else if (op_gap > 0) begin
      op_gap--;
      host_op_valid <= 1'b0;
      host_op_insn <= port_draw();
      host_op_scalar <= {port_draw(), port_draw()};
    end else if (insn_index < insn_count && fills_in_for(insn_index)) begin
      host_op_valid <= 1'b1;
      host_op_insn <= program_words[insn_index][95:64];
      host_op_scalar <= program_words[insn_index][63:0];
      if (gaps && port_draw() % 4 == 0)
        op_gap = 1 + int'(port_draw() % 6);
    end else begin
      host_op_valid <= 1'b0;
    end

    // fill offers
    if (!driving || rst_n !== 1'b1) begin
      fill_valid <= 1'b0;
    end else if (!fill_valid || fill_transfer) begin
      if (fill_gap > 0) begin
        fill_gap--;
        fill_valid <= 1'b0;
        fill_row <= 6'(port_draw());
        fill_data <= {32{port_draw()}};
      end else if (fill_index < fill_count && fill_after(fill_index) <= 32'(insn_index)) begin
        fill_valid <= 1'b1;
        fill_half <= fills[fill_index][1030];
        fill_row <= fills[fill_index][1029:1024];
        fill_data <= fills[fill_index][1023:0];
        fill_offer_cycle = cycle + 1;
        if (gaps && port_draw() % 4 == 0)
          fill_gap = 1 + int'(port_draw() % 4);
      end else begin
        fill_valid <= 1'b0;
      end
    end

    // result readiness
    if (hold_ready > 0) begin
      hold_ready--;
      host_res_ready <= 1'b0;
      res_ready <= 1'b0;
    end else if (ready_random) begin
      host_res_ready <= port_draw() % 3 != 0;
      res_ready <= port_draw() % 3 != 0;
    end else begin
      host_res_ready <= 1'b1;
      res_ready <= 1'b1;
    end

    // keep this edge for the next one
    live_before = live;
    host_res_waiting = host_res_valid === 1'b1 && !host_transfer;
    res_waiting = res_valid === 1'b1 && !res_transfer;
    host_res_before = host_res_data;
    res_before = res_data;
    rst_history = {rst_history[6:0], rst_n === 1'b1};
    checks_live <= live;
  end

  // AXI valids as soon as rst_n falls, between edges
  always @(negedge rst_n) begin
    if (reset_acted) begin
      #0.001;
      if (axi_awvalid !== 1'b0) fail("axi_awvalid not low right after rst_n fell");
      if (axi_wvalid !== 1'b0) fail("axi_wvalid not low right after rst_n fell");
      if (axi_arvalid !== 1'b0) fail("axi_arvalid not low right after rst_n fell");
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d cycles in %s", cycle, case_name);
      $error("watchdog after %0d cycles", cycle);
      $finish;
    end
  end

  // resets, applied at a random point of the clk cycle or at a given one
  task automatic core_reset(input real length_ns);
    core_reset_at(real'(plan_draw() % 90 + 5) / 100.0, length_ns);
  endtask

  task automatic core_reset_at(input real fraction, input real length_ns);
    @(posedge clk);
    readies_before = {host_op_ready === 1'b1, fill_ready === 1'b1, axi_rready === 1'b1, axi_bready === 1'b1};
    #(period_ns * fraction);
    driving = 1'b0;
    rst_n = 1'b0;
    core_resets++;
    core_reset_time = $realtime;
    attr_expected = ATTR_RESET;
    attr_other = ATTR_RESET;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    ring_reset_at(real'(plan_draw() % 90 + 5) / 100.0, length_ns);
  endtask

  task automatic ring_reset_at(input real fraction, input real length_ns);
    @(posedge ring_clk);
    #(RING_PERIOD_NS * fraction);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(input real core_length_ns, input real ring_length_ns);
    #(real'(plan_draw() % 1000) / 100.0);
    driving = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_resets++;
    attr_expected = ATTR_RESET;
    attr_other = ATTR_RESET;
    fork
      #(core_length_ns) rst_n = 1'b1;
      #(ring_length_ns) ring_rst_n = 1'b1;
    join
  endtask

  // The minimum length of rst_n is three ring_clk periods and four clk periods.
  function automatic real core_reset_min_ns();
    real length;
    if ($value$plusargs("core_reset_ns=%f", length))
      return length;
    return 3.0 * RING_PERIOD_NS + 4.0 * period_ns;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // case files
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 4; i++)
      counts[i] = 32'hffff_ffff;
    $readmemh({folder, "counts.hex"}, counts);
    if (counts[3] === 32'hffff_ffff || $isunknown({counts[0], counts[1], counts[2], counts[3]})) begin
      fail($sformatf("case %s: counts.hex missing or short", name));
      finish_bench();
    end
    insn_count = int'(counts[0]);
    fill_count = int'(counts[1]);
    host_count = int'(counts[2]);
    res_count = int'(counts[3]);
    if (insn_count > MAX_INSNS || fill_count > MAX_FILLS || host_count > MAX_HOST || res_count > MAX_RES) begin
      fail($sformatf("case %s: counts %0d %0d %0d %0d beyond the bench's arrays", name,
                     insn_count, fill_count, host_count, res_count));
      finish_bench();
    end
    program_words[insn_count > 0 ? insn_count - 1 : 0] = '1;
    fills[fill_count > 0 ? fill_count - 1 : 0] = '1;
    host_expected[host_count > 0 ? host_count - 1 : 0] = '1;
    res_expected[res_count > 0 ? res_count - 1 : 0] = '1;
    $readmemh({folder, "prog.hex"}, program_words);
    $readmemh({folder, "fill.hex"}, fills);
    $readmemh({folder, "host.hex"}, host_expected);
    $readmemh({folder, "res.hex"}, res_expected);
    if ((insn_count > 0 && program_words[insn_count - 1] === '1)
        || (fill_count > 0 && fills[fill_count - 1] === '1)
        || (host_count > 0 && host_expected[host_count - 1] === '1)
        || (res_count > 0 && res_expected[res_count - 1] === '1)) begin
      fail($sformatf("case %s: a data file is missing or shorter than counts.hex", name));
      finish_bench();
    end
    if (!memory.load_image({folder, "mem_init.hex"})) begin
      fail($sformatf("case %s: mem_init.hex missing or short", name));
      finish_bench();
    end
    if (!memory.load_expected({folder, "mem_final.hex"})) begin
      fail($sformatf("case %s: mem_final.hex missing or short", name));
      finish_bench();
    end
    $display("case %s: %0d instructions, %0d fills, %0d host results, %0d res_ records",
             name, insn_count, fill_count, host_count, res_count);
  endtask

  // programs of the bench's own
  function automatic void begin_program(input string name);
    case_name = name;
    insn_count = 0;
    fill_count = 0;
    host_count = 0;
    res_count = 0;
    memory.copy_to_expected();
  endfunction

  function automatic logic [31:0] encode(input logic [4:0] opcode, input logic [4:0] vd, input logic [4:0] vs1,
                                         input logic [4:0] vs2, input logic [11:0] func);
    return {opcode, vd, vs1, vs2, func};
  endfunction

  function automatic void add_insn(input logic [31:0] insn, input logic [63:0] scalar);
    program_words[insn_count] = {insn, scalar};
    insn_count++;
  endfunction

  function automatic void add_fill(input int after, input logic [5:0] row, input logic half, input logic [1023:0] data);
    fills[fill_count] = {32'(after), 1'b0, half, row, data};
    fill_count++;
    for (int n = 0; n < 128; n++)
      window_model[row][128 * half + n] = data[8 * n +: 8];
  endfunction

  function automatic void model_index(input logic [4:0] vd, input logic [4:0] vs1, input logic [7:0] scalar);
    add_insn(encode(OP_ALU_VS, vd, vs1, 5'd0, FUNC_INDEX), 64'(scalar));
    for (int n = 0; n < 1024; n++)
      register_model[vd][n] = 8'(n % 128) + scalar;
  endfunction

  function automatic void model_window_load(input logic [4:0] vd, input logic [5:0] row, input logic [6:0] offset);
    add_insn(encode(OP_WINDOW_LOAD, vd, 5'd0, 5'd0, 12'd0), {49'd0, offset, 2'd0, row});
    for (int n = 0; n < 1024; n++)
      register_model[vd][n] = window_model[6'(row + n / 128)][8'(offset) + 8'(n % 128)];
  endfunction

  function automatic logic [17:0] model_sad_value(input logic [4:0] vs1, input logic [4:0] vs2);
    logic [17:0] sum;
    sum = 0;
    for (int n = 0; n < 1024; n++)
      sum += register_model[vs1][n] > register_model[vs2][n]
             ? 18'(register_model[vs1][n] - register_model[vs2][n])
             : 18'(register_model[vs2][n] - register_model[vs1][n]);
    return sum;
  endfunction

  function automatic void model_sad(input logic [4:0] vs1, input logic [4:0] vs2, input logic to_res,
                                    input logic [63:0] tag);
    logic [17:0] sum;
    sum = model_sad_value(vs1, vs2);
    add_insn(encode(OP_SAD, 5'd0, vs1, vs2, {11'd0, to_res}), tag);
    if (to_res) begin
      res_expected[res_count] = {tag, 46'd0, sum};
      res_count++;
    end else begin
      host_expected[host_count] = {tag[31:0], 14'd0, sum};
      host_count++;
    end
  endfunction

  function automatic logic [511:0] model_beat(input logic [4:0] vs1, input int beat);
    logic [511:0] value;
    for (int n = 0; n < 64; n++)
      value[8 * n +: 8] = register_model[vs1][64 * beat + n];
    return value;
  endfunction

  function automatic void model_store(input logic [4:0] vs1, input logic [39:0] address);
    add_insn(encode(OP_STORE, 5'd0, vs1, 5'd0, 12'd0), 64'(address));
    if (address < 40'h20000)
      for (int beat = 0; beat < 16; beat++)
        memory.set_expected(int'(address[16:10]) * 16 + beat, model_beat(vs1, beat));
  endfunction

  function automatic void model_load(input logic [4:0] vd, input logic [39:0] address);
    logic [511:0] line;
    add_insn(encode(OP_LOAD, vd, 5'd0, 5'd0, 12'd0), 64'(address));
    for (int beat = 0; beat < 16; beat++) begin
      line = address < 40'h20000 ? memory.expected_line(int'(address[16:10]) * 16 + beat) : '0;
      for (int n = 0; n < 64; n++)
        register_model[vd][64 * beat + n] = line[8 * n +: 8];
    end
  endfunction

  function automatic void model_add(input logic [4:0] vd, input logic [4:0] vs1, input logic [4:0] vs2);
    add_insn(encode(OP_ALU_VV, vd, vs1, vs2, 12'd0), 64'd0);
    for (int n = 0; n < 1024; n++)
      register_model[vd][n] = register_model[vs1][n] + register_model[vs2][n];
  endfunction

  function automatic void model_mac(input logic [4:0] vs1, input logic [4:0] vs2, input logic [11:0] func);
    add_insn(encode(OP_MAC_VV, 5'd0, vs1, vs2, func), 64'd0);
    for (int n = 0; n < 1024; n++) begin
      logic signed [9:0] a;
      logic signed [9:0] b;
      a = func[1] ? 10'(signed'(register_model[vs1][n])) : 10'(register_model[vs1][n]);
      b = func[2] ? 10'(signed'(register_model[vs2][n])) : 10'(register_model[vs2][n]);
      accumulator_model[n] = (func[0] ? accumulator_model[n] : 24'd0) + 24'(a * b);
    end
  endfunction

  function automatic void model_readout(input logic [4:0] vd, input logic [11:0] func);
    add_insn(encode(OP_READOUT, vd, 5'd0, 5'd0, func), 64'd0);
    for (int n = 0; n < 1024; n++) begin
      logic signed [25:0] value;
      value = 26'(signed'(accumulator_model[n]));
      if (func[5] && func[4:0] != 0)
        value += 26'(1) << (func[4:0] - 1);
      value = value >>> func[4:0];
      if (func[6])
        register_model[vd][n] = value > 127 ? 8'h7f : value < -128 ? 8'h80 : 8'(value);
      else
        register_model[vd][n] = value > 255 ? 8'hff : value < 0 ? 8'h00 : 8'(value);
    end
  endfunction

  function automatic void model_shuffle(input logic [4:0] vd, input logic [4:0] vs1, input logic [4:0] vs2);
    logic [7:0] selected [0:1023];
    add_insn(encode(OP_SHUFFLE, vd, vs1, vs2, 12'd0), 64'd0);
    for (int n = 0; n < 1024; n++) begin
      int row_start;
      row_start = n - n % 128;
      case (register_model[vs2][n][6:5])
        2'd0: selected[n] = register_model[vs1][n];
        2'd1: selected[n] = n - 32 >= row_start ? register_model[vs1][n - 32] : 8'd0;
        2'd2: selected[n] = n + 32 < row_start + 128 ? register_model[vs1][n + 32] : 8'd0;
        default: selected[n] = 8'd0;
      endcase
    end
    for (int n = 0; n < 1024; n++)
      register_model[vd][n] = selected[n - n % 32 + int'(register_model[vs2][n][4:0])];
  endfunction

  function automatic void model_nop();
    add_insn(encode(OP_UNKNOWN, 5'd0, 5'd0, 5'd0, 12'd0), 64'd0);
  endfunction

  function automatic void model_fence(input logic [63:0] scalar);
    add_insn(encode(OP_FENCE, 5'd0, 5'd0, 5'd0, 12'd0), scalar);
    host_expected[host_count] = scalar;
    host_count++;
  endfunction

  function automatic logic [1023:0] random_row();
    logic [1023:0] value;
    for (int i = 0; i < 32; i++)
      value[32 * i +: 32] = plan_draw();
    return value;
  endfunction

  // A short program that touches the window, both result ports and memory.
  // Fill 0 goes out together with instruction 0 when together is set.
  function automatic void build_short_program(input string name, input logic [5:0] row, input logic [39:0] address);
    logic [7:0] scalar;
    begin_program(name);
    scalar = 8'(plan_draw());
    model_load(5'd5, 40'h1fc00);
    model_index(5'd2, 5'd5, scalar);
    for (int r = 0; r < 8; r++)
      add_fill(r == 0 ? 0 : 1, 6'(row + r), 1'b0, random_row());
    model_window_load(5'd1, row, 7'd0);
    model_sad(5'd1, 5'd2, 1'b0, {plan_draw(), plan_draw()});
    model_store(5'd1, address);
    model_load(5'd3, address);
    model_sad(5'd3, 5'd2, 1'b1, {plan_draw(), plan_draw()});
    model_fence({plan_draw(), plan_draw()});
  endfunction

  // A store behind SADs and additions that keep all four read slots busy, so
  // that its chunks can move only when they have waited long enough.
  function automatic void build_store_behind_reads();
    begin_program("store behind reads");
    model_load(5'd1, 40'h03000);
    model_load(5'd2, 40'h03400);
    model_load(5'd5, 40'h03800);
    model_load(5'd6, 40'h03c00);
    model_fence(64'h5707_0001);
    model_store(5'd1, 40'h1e000);
    for (int i = 0; i < 24; i++) begin
      model_sad(5'd2, 5'd5, 1'(i), 64'(i));
      model_add(5'd7, 5'd2, 5'd6);
    end
    model_store(5'd7, 40'h1e400);
    model_fence(64'h5707_0002);
  endfunction

  // Readers right behind loads, for a memory that sends its beats slowly.
  function automatic void build_reads_after_loads();
    begin_program("reads right after loads");
    model_load(5'd9, 40'h05400);
    model_fence(64'h1a0d_0001);
    model_load(5'd8, 40'h05000);
    model_sad(5'd8, 5'd9, 1'b0, 64'h1a0d_0002);
    model_add(5'd10, 5'd8, 5'd9);
    model_store(5'd10, 40'h1d000);
    model_load(5'd11, 40'h1d000);
    model_sad(5'd11, 5'd9, 1'b1, 64'h1a0d_0003);
    model_load(5'd8, 40'h05800);
    model_store(5'd8, 40'h1d400);
    model_fence(64'h1a0d_0004);
  endfunction

  // A SAD from an idle machine, and one chained behind an addition, each
  // measured from its acceptance to its result.
  task automatic measure_latency(output int alone, output int chained);
    begin_program("latency sources");
    model_load(5'd1, 40'h06000);
    model_load(5'd2, 40'h06400);
    model_load(5'd7, 40'h06800);
    model_fence(64'h1a7e_0001);
    run_own_program(20000);
    begin_program("latency of a SAD");
    model_sad(5'd1, 5'd2, 1'b0, 64'h1a7e_0002);
    model_fence(64'h1a7e_0003);
    run_own_program(20000);
    alone = host_cycle[0] - accept_cycle[0];
    begin_program("latency of a chained SAD");
    model_add(5'd3, 5'd1, 5'd2);
    model_sad(5'd3, 5'd2, 1'b0, 64'h1a7e_0004);
    model_fence(64'h1a7e_0005);
    run_own_program(20000);
    chained = host_cycle[0] - accept_cycle[1];
  endtask

  // A SAD whose second source is the destination of an addition accepted
  // one to three edges before it, with instructions of no effect in between.
  // Its reads of that source may start one chunk behind the addition's
  // writes and no earlier, so the result is due at the 26th edge after the
  // addition was accepted whatever the spacing. The first source sits in a
  // read slot that only a delay of 0 leaves free, so the one passing choice
  // is (0, 3), (0, 2) or (0, 1).
  task automatic measure_second_source(input int spacing, input logic [4:0] vs1, output int latency);
    begin_program($sformatf("latency of a SAD %0d edges behind an addition", spacing));
    model_add(5'd3, 5'd1, 5'd2);
    for (int i = 1; i < spacing; i++)
      model_nop();
    model_sad(vs1, 5'd3, 1'b0, 64'(16'h1a7e + spacing));
    model_fence(64'h1a7e_0010);
    run_own_program(20000);
    latency = host_cycle[0] - accept_cycle[0];
  endtask

  // An addition and a shuffle whose first source is the destination of a
  // window load accepted one to three edges earlier. The first source is
  // read 3, 2 or 1 cycles late behind the load, the second at once, and the
  // second operand waits that long in the unit's alignment chain.
  task automatic run_first_source_late();
    begin_program("sources behind a window load");
    model_load(5'd7, 40'h06800);
    model_index(5'd11, 5'd7, 8'h3d);
    for (int r = 0; r < 8; r++)
      add_fill(0, 6'(16 + r), 1'b0, random_row());
    model_fence(64'h1a7e_0020);
    run_own_program(20000);
    for (int spacing = 1; spacing <= 3; spacing++) begin
      for (int unit = 0; unit < 2; unit++) begin
        string kind;
        kind = unit == 0 ? "addition" : "shuffle";
        begin_program($sformatf("%s %0d edges behind a window load", kind, spacing));
        model_window_load(5'd3, 6'd16, 7'd0);
        for (int i = 1; i < spacing; i++)
          model_nop();
        if (unit == 0)
          model_add(5'd8, 5'd3, 5'd7);
        else
          model_shuffle(5'd8, 5'd3, 5'd11);
        model_store(5'd8, 40'h07000 + 40'(spacing * 2 + unit) * 40'h400);
        model_fence(64'h1a7e_0021);
        run_own_program(20000);
      end
    end
  endtask

  // running a program
  task automatic start_program();
    insn_index = 0;
    fill_index = 0;
    host_index = 0;
    res_index = 0;
    op_gap = 0;
    fill_gap = 0;
    driving = 1'b1;
  endtask

  task automatic finish_program(input int limit);
    int start;
    start = cycle;
    while (insn_index < insn_count || fill_index < fill_count || host_index < host_count || res_index < res_count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: not finished after %0d cycles: %0d of %0d instructions, %0d of %0d fills, %0d of %0d host results, %0d of %0d res_ records",
                       case_name, limit, insn_index, insn_count, fill_index, fill_count, host_index, host_count,
                       res_index, res_count));
        finish_bench();
      end
    end
    wait_cycles(24);
    driving = 1'b0;
    compare_memory();
  endtask

  task automatic compare_memory();
    int mismatches;
    mismatches = memory.compare(case_name, lines_shown);
    if (mismatches > 0)
      fail($sformatf("%s: %0d memory lines differ from the expected image", case_name, mismatches));
  endtask

  task automatic run_case(input string name, input int limit);
    load_case(name);
    start_program();
    finish_program(limit);
    check_registers();
    $display("case %s passed its checks at cycle %0d", name, cycle);
  endtask

  // ISSUED counts every instruction since the core reset, and STATUS holds the
  // error responses since then or since the last clear. Whether an unknown
  // opcode counts as issued is left open by the interface, so both counts pass.
  task automatic check_registers();
    logic [31:0] value;
    logic [31:0] status;
    if (chatter_on)
      stop_chatter();
    ring_read(REG_ISSUED, value);
    if (value !== 32'(accepted_since_reset) && value !== 32'(known_since_reset))
      fail($sformatf("%s: ISSUED is %0d after %0d instructions", case_name, value, accepted_since_reset));
    status = {30'd0, write_errors > write_errors_cleared, read_errors > read_errors_cleared};
    ring_check(REG_STATUS, status, "STATUS after a case");
    if (status != 0) begin
      ring_write(REG_STATUS, 32'd3, 32'd0, "STATUS clear");
      read_errors_cleared = read_errors;
      write_errors_cleared = write_errors;
    end
  endtask

  task automatic run_own_program(input int limit);
    start_program();
    finish_program(limit);
    $display("program %s passed its checks at cycle %0d", case_name, cycle);
  endtask

  // ring accesses
  function automatic logic [47:0] frame(input logic [1:0] kind, input int hops, input logic [7:0] address,
                                        input logic [31:0] data);
    return {kind, 6'(hops), address, data};
  endfunction

  task automatic ring_next(output logic [47:0] reply, input string what);
    int waited;
    waited = 0;
    while (ring.pending() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring: no frame out for %s", what));
        finish_bench();
      end
    end
    reply = ring.take();
  endtask

  task automatic ring_expect(input logic [47:0] sent, input logic [47:0] expected, input string what);
    logic [47:0] reply;
    ring.post(sent);
    ring_next(reply, what);
    if (reply !== expected)
      fail($sformatf("ring %s: frame %h, expected %h", what, reply, expected));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] reply;
    ring.post(frame(KIND_READ, 0, address, 32'd0));
    ring_next(reply, "read");
    if (reply[47:32] !== {KIND_REPLY, 6'd0, address})
      fail($sformatf("ring read of register %0d: frame %h", address, reply));
    value = reply[31:0];
  endtask

  task automatic ring_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("ring read of %s is %h, expected %h", what, value, expected));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] expected,
                            input string what);
    ring_expect(frame(KIND_WRITE, 0, address, data), frame(KIND_REPLY, 0, address, expected), what);
  endtask

  task automatic set_attr(input logic [6:0] value);
    attr_other = value;
    ring_write(REG_AXI_ATTR, 32'(value), 32'(value), "write of AXI_ATTR");
    attr_expected = value;
  endtask

  task automatic ring_pass_through();
    logic [31:0] data;
    int hops;
    data = plan_draw();
    hops = 1 + int'(plan_draw() % 63);
    ring_expect(frame(KIND_WRITE, hops, REG_AXI_ATTR, data), frame(KIND_WRITE, hops - 1, REG_AXI_ATTR, data),
                "write for another node");
    ring_expect(frame(KIND_READ, 1, REG_ID, data), frame(KIND_READ, 0, REG_ID, data), "read for the next node");
    ring_expect(frame(KIND_REPLY, 7, 8'h21, data), frame(KIND_REPLY, 7, 8'h21, data), "reply of another node");
    ring_expect(frame(KIND_REFUSED, 0, 8'h05, data), frame(KIND_REFUSED, 0, 8'h05, data), "refusal of another node");
  endtask

  // Reads the node while the core works: ID never changes and ISSUED only grows
  // by what the host port has taken since the last core reset.
  logic chatter_on;
  logic chatter_idle;

  task automatic ring_chatter();
    logic [47:0] reply;
    logic [31:0] issued_before;
    int resets_before;
    chatter_idle = 1'b0;
    issued_before = 0;
    resets_before = core_resets;
    while (chatter_on) begin
      int resets_at_post;
      resets_at_post = core_resets;
      ring.post(frame(KIND_READ, 0, REG_ID, 32'd0));
      ring_next(reply, "ID read in traffic");
      if (!(reply === frame(KIND_REPLY, 0, REG_ID, ID_VALUE)
            || (core_resets != resets_at_post && reply[47:40] === {KIND_REFUSED, 6'd0})))
        fail($sformatf("ring: ID read in traffic gave %h", reply));
      ring.post(frame(KIND_READ, 2, REG_ISSUED, 32'h1234));
      ring_next(reply, "read for another node in traffic");
      if (reply !== frame(KIND_READ, 1, REG_ISSUED, 32'h1234))
        fail($sformatf("ring: frame for another node came out as %h", reply));
      resets_at_post = core_resets;
      ring.post(frame(KIND_READ, 0, REG_ISSUED, 32'd0));
      ring_next(reply, "ISSUED read in traffic");
      if (core_resets != resets_at_post || core_resets != resets_before) begin
        resets_before = core_resets;
        issued_before = 0;
      end else if (reply[47:32] !== {KIND_REPLY, 6'd0, REG_ISSUED}) begin
        fail($sformatf("ring: ISSUED read in traffic gave %h", reply));
      end else if (reply[31:0] < issued_before || reply[31:0] > 32'(accepted_since_reset)) begin
        fail($sformatf("ring: ISSUED %0d after %0d, with %0d instructions taken", reply[31:0], issued_before,
                       accepted_since_reset));
      end else begin
        issued_before = reply[31:0];
      end
      repeat (1 + plan_draw() % 8) @(posedge ring_clk);
    end
    chatter_idle = 1'b1;
  endtask

  task automatic start_chatter();
    chatter_on = 1'b1;
    chatter_idle = 1'b0;
    fork
      ring_chatter();
    join_none
  endtask

  task automatic stop_chatter();
    chatter_on = 1'b0;
    wait (chatter_idle);
  endtask

  // end of the run
  task automatic finish_bench();
    int total;
    wait_cycles(4);
    total = errors + memory_errors + ring_errors;
    $display("cycles %0d, fills waited at most %0d cycles, ring frames %0d in and %0d out", cycle, fill_wait_max,
             ring_sent, ring_received);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  // runs
  task automatic run_workload();
    run_case("workload", 150000);
    report_workload();
  endtask

  // Host results 0 and 1 are the FENCEs around the 270 MAC.VS of the filter,
  // and results 2 and 3 those around the 200 SADs of the search.
  task automatic report_workload();
    real macs;
    real pairs;
    if (host_count != 4) begin
      fail($sformatf("workload: %0d host results where the figures need 4", host_count));
      return;
    end
    macs = 1024.0 * 270.0 / real'(host_cycle[1] - host_cycle[0]);
    pairs = 1024.0 * 200.0 / real'(host_cycle[3] - host_cycle[2]);
    $display("workload: filter %0d cycles, search %0d cycles", host_cycle[1] - host_cycle[0],
             host_cycle[3] - host_cycle[2]);
    $display("FIGURE macs_per_cycle %0.2f", macs);
    $display("FIGURE sad_pairs_per_cycle %0.2f", pairs);
    $display("FIGURE lane_bytes 32");
    $display("FIGURE cycles %0d", host_cycle[3] - first_accept_cycle);
  endtask

  task automatic run_random();
    gaps = 1'b1;
    ready_random = 1'b1;
    memory_mode = MODE_RANDOM;
    ring_random_ready = 1'b1;
    ring_random_gaps = 1'b1;
    set_attr(7'(plan_draw()));
    start_chatter();
    run_case($sformatf("random_%0d", seed), 100000);

    // again with late write responses and quick reads
    memory_mode = MODE_REORDER;
    gaps = 1'b0;
    set_attr(7'(plan_draw()));
    start_chatter();
    run_case($sformatf("random_%0d", seed), 100000);
  endtask

  task automatic run_unaligned();
    gaps = 1'b1;
    memory_mode = MODE_RANDOM;
    run_case("unaligned", 100000);
  endtask

  task automatic run_hazards();
    int alone;
    int chained;
    int behind;
    memory_mode = MODE_RANDOM;
    run_case("hazards", 100000);
    measure_latency(alone, chained);
    $display("latency: SAD from an idle machine %0d cycles from acceptance to result, behind an addition %0d",
             alone, chained);

    // Accepted at edge A, a SAD issues at the end of A + 2 and has its result
    // in the port buffer at the end of I + 19, so the host takes it at edge
    // A + 22. Behind an addition accepted one edge earlier it issues two
    // cycles later still, reading chunk c one cycle after the addition writes it.
    if (alone != 22)
      fail($sformatf("latency: SAD result %0d cycles after acceptance from an idle machine, expected 22", alone));
    if (chained != 25)
      fail($sformatf("latency: chained SAD result %0d cycles after acceptance, expected 25", chained));

    // the second source chained, with the first one read at once
    for (int spacing = 1; spacing <= 3; spacing++) begin
      measure_second_source(spacing, spacing == 1 ? 5'd1 : spacing == 2 ? 5'd2 : 5'd7, behind);
      $display("latency: SAD %0d edges behind an addition, result %0d cycles after the addition", spacing, behind);
      if (behind != 26)
        fail($sformatf("latency: SAD %0d edges behind an addition, result %0d cycles after the addition, expected 26",
                       spacing, behind));
    end
    run_first_source_late();
  endtask

  // Both result ports stop for 64 cycles each time results start to flow.
  task automatic run_backpressure();
    int stops;
    int fell;
    load_case("backpressure");
    start_program();
    stops = 0;
    fell = 0;
    fork
      begin
        while (host_index < host_count || res_index < res_count) begin
          @(posedge clk);
          if (hold_ready == 0 && (host_res_valid === 1'b1 || res_valid === 1'b1)) begin
            op_ready_fell = 1'b0;
            hold_ready = 64;
            stops++;
            wait (hold_ready == 0);
            if (op_ready_fell)
              fell++;
            wait_cycles(16 + int'(plan_draw() % 32));
          end
        end
      end
    join_none
    finish_program(100000);
    $display("backpressure: %0d stops of 64 cycles, host_op_ready fell in %0d", stops, fell);
    if (stops == 0)
      fail("backpressure: no result traffic to stop");
    if (fell == 0)
      fail("backpressure: host_op_ready never fell while both result ports were stopped");
  endtask

  task automatic run_starve();
    fill_wait_limit = 12;
    memory_mode = MODE_RANDOM;
    run_case("starve", 100000);
    $display("starve: fills waited at most %0d cycles", fill_wait_max);
    build_store_behind_reads();
    run_own_program(20000);
  endtask

  // Core resets in the middle of a write burst and of a read burst; the
  // memory is reset with them, and the case then runs again from the start.
  task automatic run_axi();
    int start;
    memory_mode = MODE_REORDER;
    run_case("axi_order", 100000);

    memory_mode = MODE_SLOW;
    load_case("axi_order");
    start_program();
    start = cycle;
    while (!(axi_wvalid === 1'b1 && write_beat >= 3)) begin
      @(posedge clk);
      if (cycle - start > 50000) begin
        fail("axi: no write burst to interrupt");
        finish_bench();
      end
    end
    $display("axi: core reset after write beat %0d at cycle %0d", write_beat, cycle);
    core_reset(core_reset_min_ns() + 20.0);
    load_case("axi_order");
    start_program();
    start = cycle;
    while (!(axi_rvalid === 1'b1 && read_beat >= 3)) begin
      @(posedge clk);
      if (cycle - start > 50000) begin
        fail("axi: no read burst to interrupt");
        finish_bench();
      end
    end
    $display("axi: core reset after read beat %0d at cycle %0d", read_beat, cycle);
    core_reset(core_reset_min_ns());

    // the first instruction goes out in the first cycle after the release
    memory_mode = MODE_RANDOM;
    load_case("axi_order");
    start_program();
    finish_program(100000);
    $display("case axi_order passed again after the resets at cycle %0d", cycle);

    memory_mode = MODE_SLOW;
    build_reads_after_loads();
    run_own_program(20000);
  endtask

  // A store and then a load that the memory holds back, with rst_n falling at
  // several points between two edges while their valids are high. The port
  // checks want the valids low right after the fall and at every edge of the
  // reset, and the memory must be left as it was.
  task automatic run_axi_reset();
    real fractions [8];
    int start;
    fractions = '{0.01, 0.13, 0.27, 0.4, 0.55, 0.68, 0.84, 0.99};
    memory_mode = MODE_RANDOM;
    begin_program("store data");
    model_index(5'd4, 5'd0, 8'h5c);
    model_fence(64'h0a1e_0001);
    run_own_program(20000);

    foreach (fractions[i]) begin
      for (int store = 1; store >= 0; store--) begin
        memory_hold = 1'b1;
        begin_program(store ? "held store" : "held load");
        if (store)
          add_insn(encode(OP_STORE, 5'd0, 5'd4, 5'd0, 12'd0), 64'h04000);
        else
          add_insn(encode(OP_LOAD, 5'd9, 5'd0, 5'd0, 12'd0), 64'h04400);
        start_program();
        start = cycle;
        while (store ? !(axi_awvalid === 1'b1 && axi_wvalid === 1'b1) : axi_arvalid !== 1'b1) begin
          @(posedge clk);
          if (cycle - start > 2000) begin
            fail($sformatf("%s: no valid to hold", case_name));
            finish_bench();
          end
        end
        wait_cycles(1 + int'(plan_draw() % 6));
        core_reset_at(fractions[i], core_reset_min_ns());
        memory_hold = 1'b0;
        wait_cycles(8);
        compare_memory();
      end
    end
    $display("axi: %0d core resets with a write or a read held at the bus", 2 * $size(fractions));

    build_short_program("after held bursts", 6'd12, 40'h04800);
    run_own_program(20000);
  endtask

  // From the edge after rst_n rose (R) an idle core must hold host_op_ready
  // and fill_ready low at R+2 and raise them for R+3.
  task automatic check_ready_rise(input string what);
    wait_cycles(3);
    if (host_op_ready !== 1'b0 || fill_ready !== 1'b0)
      fail($sformatf("%s: host_op_ready %b, fill_ready %b at edge R+2", what, host_op_ready, fill_ready));
    wait_cycles(1);
    if (host_op_ready !== 1'b1 || fill_ready !== 1'b1)
      fail($sformatf("%s: host_op_ready %b, fill_ready %b at edge R+3", what, host_op_ready, fill_ready));
  endtask

  // Core resets at sixteen points between two edges, each once from an idle
  // machine and once in traffic of one of four kinds, and ring resets at
  // eight points of the ring cycle, idle and with frames passing. The port
  // checks want the readies low from edge A+2 (ring edge rA+2) on.
  task automatic run_reset_ready();
    string kinds [4];
    int high [4];
    int release_cycle;
    int start;
    kinds = '{"instructions and fills", "results held", "read burst open", "write response due"};
    high = '{0, 0, 0, 0};
    for (int i = 0; i < 16; i++) begin
      real fraction;
      int kind;
      fraction = 0.01 + 0.98 * real'(i) / 15.0;
      kind = i % 4;

      // idle
      core_reset_at(fraction, core_reset_min_ns());
      for (int r = 0; r < 4; r++)
        high[r] += readies_before[3 - r];
      check_ready_rise("idle reset");
      wait_cycles(4);

      // in traffic
      gaps = kind == 0;
      memory_mode = kind == 2 ? MODE_SLOW : kind == 3 ? MODE_REORDER : MODE_RANDOM;
      load_case(kind == 0 ? "random_1" : kind == 1 ? "backpressure" : "axi_order");
      if (kind == 1)
        hold_ready = 100000;
      start_program();
      start = cycle;
      wait_cycles(40 + int'(plan_draw() % 200));
      while ((kind == 2 && axi_rready !== 1'b1) || (kind == 3 && axi_bready !== 1'b1)
             || (kind == 1 && host_op_ready !== 1'b0)) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          fail($sformatf("reset_ready: no %s to reset in", kinds[kind]));
          finish_bench();
        end
      end
      core_reset_at(fraction, core_reset_min_ns());
      hold_ready = 0;
      for (int r = 0; r < 4; r++)
        high[r] += readies_before[3 - r];
      check_ready_rise({"reset with ", kinds[kind]});
      wait_cycles(4);
    end
    $display("reset_ready: 32 core resets; at the edge before the fall host_op_ready was high in %0d, fill_ready in %0d, axi_rready in %0d, axi_bready in %0d",
             high[0], high[1], high[2], high[3]);
    foreach (high[r])
      if (high[r] == 0)
        fail("reset_ready: a ready was never high before a reset");

    // the first instruction and fill are taken at R+3
    memory_mode = MODE_RANDOM;
    gaps = 1'b0;
    core_reset_at(0.5, core_reset_min_ns());
    release_cycle = cycle;
    together = 1'b1;
    build_short_program("first cycle after reset", 6'd20, 40'h06000);
    run_own_program(20000);
    together = 1'b0;
    if (first_accept_cycle - release_cycle != 4)
      fail($sformatf("reset_ready: first instruction taken at edge R+%0d, expected R+3",
                     first_accept_cycle - release_cycle - 1));

    // ring resets, idle and with frames for other nodes under way
    for (int i = 0; i < 16; i++) begin
      int taken;
      if (i % 2 == 1) begin
        taken = ring_sent;
        for (int f = 0; f < 4; f++)
          ring.post(frame(KIND_WRITE, 3, REG_STATUS, plan_draw()));
        wait (ring_sent != taken);
      end
      ring_reset_at(0.01 + 0.98 * real'(i / 2) / 7.0, RING_RESET_MIN_NS);
      while (ring.waiting() > 0)
        @(posedge ring_clk);
      repeat (24) @(posedge ring_clk);
      ring.forget();
      ring_check(REG_ID, ID_VALUE, "ID after a ring reset");
    end
    $display("reset_ready: 16 ring resets");
  endtask

  // Vector registers, accumulators and the window keep their contents through
  // a core reset of an idle machine. The sums are built before the reset and
  // read out from the first edge that takes an instruction, R+3.
  task automatic run_retain();
    int release_cycle;
    logic [511:0] ones;
    logic [511:0] ramp;
    memory_mode = MODE_RANDOM;
    for (int beat = 0; beat < 16; beat++) begin
      for (int n = 0; n < 64; n++) begin
        ones[8 * n +: 8] = 8'h01;
        ramp[8 * n +: 8] = 8'((64 * beat + n) % 128 + (64 * beat + n) / 128);
      end
      memory.set_line(int'(40'h0a000 >> 6) + beat, ones);
      memory.set_line(int'(40'h0a400 >> 6) + beat, ramp);
    end
    begin_program("sums before a core reset");
    model_load(5'd0, 40'h0a000);
    model_load(5'd1, 40'h0a400);
    for (int r = 0; r < 8; r++)
      add_fill(0, 6'(30 + r), 1'b0, random_row());
    model_mac(5'd0, 5'd1, 12'd0);
    model_fence(64'h4e7a_0001);
    run_own_program(20000);

    for (int reset = 0; reset < 2; reset++) begin
      wait_cycles(20);
      core_reset_at(reset == 0 ? 0.3 : 0.85, reset == 0 ? core_reset_min_ns() : 50.0);
      release_cycle = cycle;
      begin_program($sformatf("contents after core reset %0d", reset + 1));
      model_readout(5'd5, 12'd0);
      model_store(5'd5, 40'h0b000);
      model_store(5'd0, 40'h0b400);
      model_store(5'd1, 40'h0b800);
      model_window_load(5'd6, 6'd30, 7'd0);
      model_store(5'd6, 40'h0bc00);
      model_fence(64'(reset) + 64'h4e7a_0002);
      run_own_program(20000);
      if (first_accept_cycle - release_cycle != 4)
        fail($sformatf("retain: READOUT taken at edge R+%0d, expected R+3", first_accept_cycle - release_cycle - 1));
    end
  endtask

  function automatic string ring_edge_name(input int offset);
    return offset < 0 ? $sformatf("cA-%0d", -offset) : $sformatf("cA+%0d", offset);
  endfunction

  // One write of AXI_ATTR against a core reset: rst_n falls lead_ns before
  // ring edge cA and stays low for length_ns, and the write is offered just
  // after ring edge cA + offset. A refused write leaves AXI_ATTR at its reset
  // value. A reply carries the written value, which stays if the node took
  // the frame after rst_n fell, since the core can only have carried it out
  // after its reset; otherwise the reset cleared it. The next burst must
  // carry what AXI_ATTR reads.
  task automatic refuse_trial(input real lead_ns, input int offset, input real length_ns, input logic [6:0] attr,
                              output byte outcome);
    realtime start;
    realtime fall;
    realtime taken;
    logic [47:0] reply;
    logic [6:0] expected;
    @(posedge ring_clk);
    start = $realtime;
    fork
      begin
        #(8.0 * RING_PERIOD_NS - lead_ns);
        driving = 1'b0;
        rst_n = 1'b0;
        core_resets++;
        core_reset_time = $realtime;
        attr_expected = ATTR_RESET;
        attr_other = ATTR_RESET;
        #(length_ns);
        rst_n = 1'b1;
      end
      begin
        #(real'(7 + offset) * RING_PERIOD_NS + 1.0);
        ring.post(frame(KIND_WRITE, 0, REG_AXI_ATTR, 32'(attr)));
      end
    join
    fall = core_reset_time;
    ring_next(reply, "write against a core reset");
    taken = ring.last_taken;
    if (reply === frame(KIND_REPLY, 0, REG_AXI_ATTR, 32'(attr))) begin
      outcome = "w";
      expected = taken > fall ? attr : ATTR_RESET;
    end else if (reply[47:32] === {KIND_REFUSED, 6'd0, REG_AXI_ATTR}) begin
      outcome = "r";
      expected = ATTR_RESET;
    end else begin
      outcome = "x";
      expected = ATTR_RESET;
      fail($sformatf("ring_refuse: write offered at %s, rst_n %0.1f ns before cA, gave %h", ring_edge_name(offset),
                     lead_ns, reply));
    end
    ring_read(REG_AXI_ATTR, reply[31:0]);
    if (reply[31:0] !== 32'(expected)) begin
      fail($sformatf("ring_refuse: clk %0.4f ns: AXI_ATTR is %h after a write of %h offered at %s with rst_n %0.1f ns before cA for %0.2f ns, answered %s, taken %0.2f ns after rst_n fell; expected %h",
                     period_ns, reply[31:0], attr, ring_edge_name(offset), lead_ns, length_ns, outcome == "r" ? "refused" : "by a reply",
                     taken - fall, expected));
      expected = reply[6:0];
    end

    // the next burst carries the attributes read back
    attr_expected = expected;
    attr_other = expected;
    begin_program("burst after a write against a core reset");
    model_load(5'd9, 40'h0c000);
    model_fence(64'h4e7a_0100);
    run_own_program(20000);
  endtask

  // Writes of AXI_ATTR swept over the ring cycles around a core reset of the
  // minimum length, at the given clk period and at about 300 MHz, with rst_n
  // falling at sixteen points before the ring edge. Then a frame for the node
  // that comes during a longer reset must wait for its end while a frame for
  // another node passes.
  task automatic run_ring_refuse();
    real leads [16];
    real periods [2];
    logic [47:0] reply;
    int trial;
    leads = '{0.2, 0.5, 1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 1.6, 1.7, 2.5, 4.0, 6.0, 8.5, 9.5, 9.9};
    periods = '{period_ns, 10.0 / 3.0};
    ring_random_ready = 1'b0;
    ring_random_gaps = 1'b0;
    memory_mode = MODE_PROMPT;
    trial = 0;
    repeat (10) @(posedge ring_clk);
    foreach (periods[p]) begin
      int refused;
      int replied;
      period_ns = periods[p];
      wait_cycles(4);
      refused = 0;
      replied = 0;
      foreach (leads[l]) begin
        string outcomes;
        outcomes = "";
        for (int offset = -7; offset <= 6; offset++) begin
          byte outcome;
          refuse_trial(leads[l], offset, core_reset_min_ns(), 7'h40 | 7'(trial % 64), outcome);
          outcomes = {outcomes, string'(outcome)};
          refused += outcome == "r";
          replied += outcome == "w";
          trial++;
        end
        $display("ring_refuse: clk %0.4f ns, rst_n low %0.2f ns from %0.1f ns before cA, offers cA-7 to cA+6: %s",
                 period_ns, core_reset_min_ns(), leads[l], outcomes);
      end
      $display("ring_refuse: clk %0.4f ns: %0d writes refused and %0d answered", period_ns, refused, replied);
      if (refused == 0 || replied == 0)
        fail("ring_refuse: the sweep did not give both answers");

      // a frame for the node waits for the core reset, one for another node passes
      fork
        core_reset(100.0);
      join_none
      #(5.0 * RING_PERIOD_NS);
      ring_expect(frame(KIND_READ, 2, REG_STATUS, 32'h77), frame(KIND_READ, 1, REG_STATUS, 32'h77),
                  "read for another node in core reset");
      if (rst_n !== 1'b0)
        fail("ring_refuse: a frame for another node waited for the end of the core reset");
      ring.post(frame(KIND_WRITE, 0, REG_AXI_ATTR, 32'h2a));
      wait (rst_n === 1'b1);
      ring_next(reply, "write held back in core reset");
      if (ring.last_taken < core_reset_time + 100.0)
        fail("ring_refuse: a write for this node was taken while rst_n was low");
      if (reply !== frame(KIND_REPLY, 0, REG_AXI_ATTR, 32'h2a))
        fail($sformatf("ring_refuse: write held back in core reset gave %h", reply));
      attr_expected = 7'h2a;
      attr_other = 7'h2a;
      ring_check(REG_AXI_ATTR, 32'h2a, "AXI_ATTR written after core reset");
    end
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [47:0] reply;
    logic [6:0] attr;
    int issued;
    int taken;
    int refused;
    int replied;
    real access_start;
    real access_ns;
    realtime offered;
    string outcomes;
    ring_random_ready = 1'b1;

    // registers after reset
    ring_check(REG_ID, ID_VALUE, "ID");
    ring_check(REG_AXI_ATTR, 32'(ATTR_RESET), "AXI_ATTR");
    ring_check(REG_STATUS, 32'd0, "STATUS");
    ring_check(REG_ISSUED, 32'd0, "ISSUED");
    ring_check(8'h07, 32'd0, "an absent register");
    ring_check(8'hc3, 32'd0, "an absent register");
    ring_write(REG_ID, 32'hffff_ffff, ID_VALUE, "write of ID");
    ring_write(REG_ISSUED, 32'h0000_0100, 32'd0, "write of ISSUED");
    ring_write(8'h40, 32'h1234_5678, 32'd0, "write of an absent register");
    ring_pass_through();

    // frames back to back leave in the order they came
    ring.post(frame(KIND_READ, 0, REG_ID, 32'd0));
    ring.post(frame(KIND_WRITE, 3, REG_STATUS, 32'h0bad_cafe));
    ring.post(frame(KIND_READ, 0, REG_AXI_ATTR, 32'd0));
    ring.post(frame(KIND_REPLY, 9, REG_ISSUED, 32'h600d_f00d));
    ring_next(reply, "first of four frames");
    if (reply !== frame(KIND_REPLY, 0, REG_ID, ID_VALUE))
      fail($sformatf("ring: first of four frames gave %h", reply));
    ring_next(reply, "second of four frames");
    if (reply !== frame(KIND_WRITE, 2, REG_STATUS, 32'h0bad_cafe))
      fail($sformatf("ring: second of four frames gave %h", reply));
    ring_next(reply, "third of four frames");
    if (reply !== frame(KIND_REPLY, 0, REG_AXI_ATTR, 32'(ATTR_RESET)))
      fail($sformatf("ring: third of four frames gave %h", reply));
    ring_next(reply, "fourth of four frames");
    if (reply !== frame(KIND_REPLY, 9, REG_ISSUED, 32'h600d_f00d))
      fail($sformatf("ring: fourth of four frames gave %h", reply));

    // attributes on the bus, and error responses into STATUS
    set_attr(7'h5a);
    ring_check(REG_AXI_ATTR, 32'h5a, "AXI_ATTR");
    memory_mode = MODE_RANDOM;
    begin_program("status");
    model_load(5'd6, 40'h00800);
    model_index(5'd2, 5'd6, 8'h11);
    model_store(5'd2, 40'h1fc00);
    model_load(5'd4, 40'h40000);
    model_store(5'd2, 40'h20000);
    model_sad(5'd4, 5'd2, 1'b0, 64'h77);
    model_fence(64'h0123_4567_89ab_cdef);
    run_own_program(20000);
    ring_check(REG_STATUS, 32'd3, "STATUS after error responses");
    ring_write(REG_STATUS, 32'd0, 32'd3, "STATUS write of zeros");
    ring_write(REG_STATUS, 32'd1, 32'd2, "STATUS clear of bit 0");
    ring_write(REG_STATUS, 32'd2, 32'd0, "STATUS clear of bit 1");
    read_errors_cleared = read_errors;
    write_errors_cleared = write_errors;
    ring_check(REG_ISSUED, 32'(insn_count), "ISSUED after the program");
    issued = insn_count;
    set_attr(7'h25);
    run_case("ring_tail", 20000);
    issued += insn_count;
    build_short_program("attributes", 6'd9, 40'h00400);
    run_own_program(20000);
    issued += insn_count;
    ring_check(REG_ISSUED, 32'(issued), "ISSUED after three programs");

    // a write while the core is in reset waits, and a frame for another node passes
    fork
      core_reset(200.0);
    join_none
    #(60.0);
    ring_expect(frame(KIND_READ, 4, REG_STATUS, 32'h55), frame(KIND_READ, 3, REG_STATUS, 32'h55),
                "read for another node in core reset");
    if (rst_n !== 1'b0)
      fail("ring: a frame for another node waited for the end of the core reset");
    taken = ring_sent;
    ring.post(frame(KIND_WRITE, 0, REG_AXI_ATTR, 32'h4c));
    wait (rst_n === 1'b1);
    if (ring_sent != taken)
      fail("ring: a write for this node was taken while rst_n was low");
    ring_next(reply, "write held back in core reset");
    if (reply !== frame(KIND_REPLY, 0, REG_AXI_ATTR, 32'h4c))
      fail($sformatf("ring: write held back in core reset gave %h", reply));
    attr_expected = 7'h4c;
    attr_other = 7'h4c;
    ring_check(REG_AXI_ATTR, 32'h4c, "AXI_ATTR written after core reset");
    ring_check(REG_ISSUED, 32'd0, "ISSUED after core reset");

    // a write offered in the first ring cycle after the core reset
    core_reset(core_reset_min_ns() + 10.0);
    attr_other = 7'h31;
    ring_write(REG_AXI_ATTR, 32'h31, 32'h31, "write in the first ring cycle after core reset");
    attr_expected = 7'h31;
    ring_check(REG_AXI_ATTR, 32'h31, "AXI_ATTR after a write just after core reset");

    // length of an undisturbed access, from the frame taken to the reply
    taken = ring_sent;
    ring.post(frame(KIND_READ, 0, REG_ID, 32'd0));
    wait (ring_sent != taken);
    access_start = $realtime;
    ring_next(reply, "timed read");
    access_ns = $realtime - access_start;
    $display("ring: an access takes %0.1f ns from the frame taken to the reply", access_ns);

    // core reset in each phase of an access, in steps across both clocks
    outcomes = "";
    refused = 0;
    replied = 0;
    for (int step = 0; real'(step) * 3.7 < access_ns + 2.0 * RING_PERIOD_NS; step++) begin
      attr = 7'(step * 3 + 64);
      attr_other = attr;
      taken = ring_sent;
      ring.post(frame(KIND_WRITE, 0, REG_AXI_ATTR, 32'(attr)));
      wait (ring_sent != taken);
      #(real'(step) * 3.7);
      core_reset(core_reset_min_ns());
      while (ring.pending() == 0 && $realtime < core_reset_time + 1000.0)
        @(posedge ring_clk);
      offered = ring.pending() > 0 ? ring.offered() : $realtime;
      ring_next(reply, "write against a core reset");
      if (reply === frame(KIND_REPLY, 0, REG_AXI_ATTR, 32'(attr))) begin
        replied++;
        outcomes = {outcomes, "w"};
        if (offered > core_reset_time + REFUSE_AFTER_NS)
          fail($sformatf("ring: write answered %0.1f ns after rst_n fell, in the middle of its access, where a refusal is due",
                         offered - core_reset_time));
      end else if (reply[47:32] === {KIND_REFUSED, 6'd0, REG_AXI_ATTR}) begin
        refused++;
        outcomes = {outcomes, "r"};
        if (offered < core_reset_time)
          fail("ring: write refused before rst_n fell");
      end else begin
        fail($sformatf("ring: write with core reset %0.1f ns after it was taken gave %h", real'(step) * 3.7, reply));
      end
      attr_expected = ATTR_RESET;
      attr_other = ATTR_RESET;
      ring_check(REG_AXI_ATTR, 32'(ATTR_RESET), "AXI_ATTR after a write against a core reset");
    end
    $display("ring: writes against a core reset every 3.7 ns, w replied and r refused: %s", outcomes);
    if (refused == 0)
      fail("ring: no write was refused although core resets arrived during accesses");
    if (replied == 0)
      fail("ring: no write was answered although core resets arrived after accesses");

    // ring reset alone in the middle of an access
    for (int step = 0; step < 8; step++) begin
      logic [6:0] attr_before;
      attr_before = attr_expected;
      attr = 7'(step * 5 + 16);
      attr_other = attr;
      taken = ring_sent;
      ring.post(frame(KIND_WRITE, 0, REG_AXI_ATTR, 32'(attr)));
      wait (ring_sent != taken);

      // The first steps put the reset into the ring cycle in which the frame
      // was taken, while the request to the core is still rising.
      #(1.0 + real'(step) * 6.3);
      ring_rst_n = 1'b0;
      #(RING_RESET_MIN_NS);
      ring_rst_n = 1'b1;

      // The frame is lost without a reply, so the node must stay silent
      // while the core side finishes its half of the handshake.
      repeat (24) @(posedge ring_clk);
      while (ring.pending() > 0) begin
        reply = ring.take();
        if (reply !== frame(KIND_REPLY, 0, REG_AXI_ATTR, 32'(attr)))
          fail($sformatf("ring: write against a ring reset gave %h", reply));
      end
      ring_read(REG_AXI_ATTR, value);
      if (value !== 32'(attr) && value !== 32'(attr_before))
        fail($sformatf("ring: AXI_ATTR is %h after a write against a ring reset", value));
      attr_expected = value[6:0];
      attr_other = value[6:0];
      set_attr(7'(step + 1));
      ring_check(REG_AXI_ATTR, 32'(step + 1), "AXI_ATTR after a ring reset");
    end

    // normal service afterwards
    ring_pass_through();
    memory_mode = MODE_RANDOM;
    build_short_program("after ring resets", 6'd60, 40'h1f000);
    run_own_program(20000);
    ring_check(REG_ID, ID_VALUE, "ID at the end");
  endtask

  task automatic run_reset();
    int release_cycle;
    wait_cycles(200);

    // ring reset alone while a case runs
    start_chatter();
    memory_mode = MODE_RANDOM;
    load_case("hazards");
    start_program();
    wait_cycles(300);
    stop_chatter();
    ring_reset(RING_RESET_MIN_NS);
    start_chatter();
    finish_program(100000);
    stop_chatter();

    // core reset alone in mid-traffic, then an instruction and a fill at once
    load_case("hazards");
    start_program();
    wait_cycles(250);
    start_chatter();
    core_reset(core_reset_min_ns());
    release_cycle = cycle;
    together = 1'b1;
    run_case("reset_tail", 20000);
    $display("reset: the first instruction was taken at the %0d. edge after rst_n rose",
             first_accept_cycle - release_cycle);
    together = 1'b0;
    stop_chatter();

    // the same with a program of the bench's own
    load_case("hazards");
    start_program();
    wait_cycles(180);
    core_reset(core_reset_min_ns() + 4.0);
    together = 1'b1;
    build_short_program("first cycle after reset", 6'd40, 40'h08000);
    run_own_program(20000);
    together = 1'b0;

    // both at their minimum length
    load_case("hazards");
    start_program();
    wait_cycles(400);
    both_resets(core_reset_min_ns(), RING_RESET_MIN_NS);
    memory_mode = MODE_PROMPT;
    run_case("hazards", 100000);
    ring_check(REG_ID, ID_VALUE, "ID after both resets");
    ring_pass_through();
  endtask

  // Every case in turn, each with its own mix of gaps, ready and memory
  // behaviour, and a new AXI_ATTR before each.
  task automatic run_mixed();
    string names [10];
    names = '{"reset_tail", "random_1", "hazards", "axi_order", "starve", "ring_tail", "unaligned", "random_2",
              "backpressure", "workload"};
    ring_random_ready = 1'b1;
    ring_random_gaps = 1'b1;
    foreach (names[i]) begin
      logic [31:0] mix;
      mix = plan_draw();
      gaps = mix[0];
      ready_random = mix[1];
      memory_mode = mix[3:2];
      set_attr(7'(plan_draw()));
      if (mix[4])
        start_chatter();
      run_case(names[i], 150000);
    end
  endtask

  // any case alone, with plain ports, for looking into a failure
  task automatic run_named();
    string name;
    if (!$value$plusargs("case=%s", name))
      name = "workload";
    gaps = seed[0];
    ready_random = seed[1];
    memory_mode = seed[3:2];
    run_case(name, 150000);
  endtask

  // runs
  // Each run is a process of its own, started once the main sequence has
  // released the resets. The simulator builds each process as one function,
  // and a single process that held every run took it too long to compile.
  logic run_started = 1'b0;
  logic run_done = 1'b0;

  initial begin
    wait (run_started);
    if (test == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "random") begin
      run_random();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "unaligned") begin
      run_unaligned();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "hazards") begin
      run_hazards();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "backpressure") begin
      run_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "starve") begin
      run_starve();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "axi" || test == "axi_reset") begin
      if (test == "axi")
        run_axi();
      run_axi_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "ring" || test == "ring_refuse") begin
      if (test == "ring")
        run_ring();
      run_ring_refuse();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "reset" || test == "reset_ready" || test == "retain") begin
      if (test == "reset")
        run_reset();
      if (test != "retain")
        run_reset_ready();
      if (test != "reset_ready")
        run_retain();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "mixed") begin
      run_mixed();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test == "case") begin
      run_named();
      run_done = 1'b1;
    end
  end

  // main sequence
  initial begin
    vdsp_pkg::reset_applied = 1'b0;
    errors = 0;
    cycle = 0;
    driving = 1'b0;
    gaps = 1'b0;
    ready_random = 1'b0;
    together = 1'b0;
    quiet_check = 1'b1;
    hold_ready = 0;
    insn_index = 0;
    fill_index = 0;
    host_index = 0;
    res_index = 0;
    insn_count = 0;
    fill_count = 0;
    host_count = 0;
    res_count = 0;
    op_gap = 0;
    fill_gap = 0;
    fill_offer_cycle = 0;
    fill_wait_limit = 0;
    fill_wait_max = 0;
    accepted_since_reset = 0;
    known_since_reset = 0;
    read_errors_cleared = 0;
    write_errors_cleared = 0;
    first_accept_cycle = 0;
    op_ready_fell = 1'b0;
    rst_history = '1;
    reset_acted = 1'b0;
    live_before = 1'b0;
    host_res_waiting = 1'b0;
    res_waiting = 1'b0;
    host_res_before = '0;
    res_before = '0;
    core_resets = 0;
    core_reset_time = 0;
    chatter_on = 1'b0;
    chatter_idle = 1'b1;
    checks_live = 1'b0;
    memory_mode = MODE_PROMPT;
    memory_hold = 1'b0;
    attr_expected = ATTR_RESET;
    attr_other = ATTR_RESET;
    ring_random_ready = 1'b0;
    ring_random_gaps = 1'b0;
    case_name = "reset";
    for (int r = 0; r < 64; r++)
      for (int n = 0; n < 256; n++)
        window_model[r][n] = '0;
    for (int v = 0; v < 32; v++)
      for (int n = 0; n < 1024; n++)
        register_model[v][n] = '0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    host_op_valid = 1'b0;
    host_op_insn = '0;
    host_op_scalar = '0;
    host_res_ready = 1'b0;
    fill_valid = 1'b0;
    fill_row = '0;
    fill_half = 1'b0;
    fill_data = '0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = WATCHDOG_CYCLES;
    if (!$value$plusargs("lines=%d", lines_shown))
      lines_shown = 4;
    port_state = 64'h6a09_e667_f3bc_c909 ^ 64'(seed);
    plan_state = 64'hbb67_ae85_84ca_a73b ^ (64'(seed) << 17);
    $display("test %s, seed %0d, clk period %0.4f ns, ring_clk period %0.1f ns", test, seed, period_ns,
             RING_PERIOD_NS);

    // both resets from the start, once the clock process has read +period_ns
    wait (period_ns > 0.0);
    #(test == "reset" ? core_reset_min_ns() : 50.0);
    memory.set_seed(64'h3c6e_f372_fe94_f82b ^ 64'(seed));
    ring.set_seed(64'ha54f_f53a_5f1d_36f1 ^ 64'(seed));

    // Both synchronizers and the lanes' reset flip-flops have flushed their
    // start state by now, so the design's assertions may judge from here.
    vdsp_pkg::reset_applied = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles(8);

    run_started = 1'b1;
    if (!(test inside {"workload", "random", "unaligned", "hazards", "backpressure", "starve", "axi", "axi_reset",
                       "ring", "ring_refuse", "retain", "reset_ready", "reset", "mixed", "case"}))
      fail($sformatf("unknown test %s", test));
    else
      wait (run_done);
    finish_bench();
  end

endmodule
