`timescale 1ns/1ps

// AXI4 slave memory of 128 KB for the bench, with protocol and ordering checks
module axi_memory (
  input  logic         clk,
  input  logic         aresetn,
  input  logic         checks_on,
  input  logic [1:0]   mode,
  input  logic         hold,
  input  logic [6:0]   attr_expected,
  input  logic [6:0]   attr_other,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  output int           error_count,
  output int           write_beat,
  output int           read_beat,
  output int           bursts_written,
  output int           bursts_read,
  output int           read_errors,
  output int           write_errors
);

  localparam int LINES = 2048;
  localparam logic [39:0] LIMIT = 40'h20000;
  localparam logic [1:0] MODE_PROMPT = 2'd0;
  localparam logic [1:0] MODE_RANDOM = 2'd1;
  localparam logic [1:0] MODE_REORDER = 2'd2;
  localparam logic [1:0] MODE_SLOW = 2'd3;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [511:0] MISSING = {16{32'hdead_beef}};

  logic [511:0] memory [0:LINES-1];
  logic [511:0] expected [0:LINES-1];

  // bursts in flight
  logic [39:0]  write_address [$];
  logic [511:0] write_data [$];
  logic [39:0]  response_address [$];
  logic [511:0] response_data [$];
  int           response_due [$];
  logic [39:0]  read_address [$];

  int cycle;
  int address_count;
  int data_count;
  int response_count;
  int reads_open;
  logic [63:0] state;

  // previous edge, for the stability checks
  logic        checks_before;
  logic        aw_waiting;
  logic        w_waiting;
  logic        ar_waiting;
  logic [59:0]  aw_before;
  logic [576:0] w_before;
  logic [59:0]  ar_before;

  function automatic logic [31:0] draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  function automatic void set_seed(input logic [63:0] seed);
    state = seed | 64'h1;
  endfunction

  function automatic logic chance(input int percent);
    return (draw() % 100) < percent;
  endfunction

  task automatic report(input string text);
    error_count++;
    $display("BENCH FAIL: axi at cycle %0d: %s", cycle, text);
    $error("axi at cycle %0d: %s", cycle, text);
  endtask

  // images
  function automatic logic load_image(input string path);
    memory[LINES-1] = MISSING;
    $readmemh(path, memory);
    return memory[LINES-1] !== MISSING;
  endfunction

  function automatic logic load_expected(input string path);
    expected[LINES-1] = MISSING;
    $readmemh(path, expected);
    return expected[LINES-1] !== MISSING;
  endfunction

  function automatic void copy_to_expected();
    for (int i = 0; i < LINES; i++) expected[i] = memory[i];
  endfunction

  function automatic void set_line(input int line, input logic [511:0] value);
    memory[line] = value;
  endfunction

  function automatic void set_expected(input int line, input logic [511:0] value);
    expected[line] = value;
  endfunction

  function automatic logic [511:0] expected_line(input int line);
    return expected[line];
  endfunction

  function automatic int compare(input string label, input int shown);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < LINES; i++) begin
      if (memory[i] !== expected[i]) begin
        if (mismatches < shown) begin
          $display("memory %s: line %0d (address 0x%05h)", label, i, i * 64);
          $display("  expected %h", expected[i]);
          $display("  got      %h", memory[i]);
        end
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  function automatic logic in_range(input logic [39:0] address);
    return address < LIMIT;
  endfunction

  function automatic logic [10:0] line_index(input logic [39:0] address, input int beat);
    return address[16:6] + 11'(beat);
  endfunction

  function automatic logic attr_ok(input logic [3:0] cache, input logic [2:0] prot);
    return {prot, cache} == attr_expected || {prot, cache} == attr_other;
  endfunction

  initial begin
    error_count = 0;
    write_beat = 0;
    read_beat = 0;
    bursts_written = 0;
    bursts_read = 0;
    read_errors = 0;
    write_errors = 0;
    cycle = 0;
    address_count = 0;
    data_count = 0;
    response_count = 0;
    reads_open = 0;
    state = 64'h9e37_79b9_7f4a_7c15;
    checks_before = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_waiting = 1'b0;
    aw_before = '0;
    w_before = '0;
    ar_before = '0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = OKAY;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = OKAY;
    rlast = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      memory[i] = '0;
      expected[i] = '0;
    end
  end

  always @(posedge clk) begin
    logic aw_transfer;
    logic w_transfer;
    logic b_transfer;
    logic ar_transfer;
    logic r_transfer;
    logic [39:0] address;
    int writes_open;

    cycle++;
    aw_transfer = awvalid === 1'b1 && awready;
    w_transfer = wvalid === 1'b1 && wready;
    b_transfer = bvalid && bready === 1'b1;
    ar_transfer = arvalid === 1'b1 && arready;
    r_transfer = rvalid && rready === 1'b1;

    // master protocol
    // AXI4 has the valids low while ARESETn is low, so a valid that was
    // waiting before the reset may fall; the stability checks skip any edge
    // at which aresetn is low, and nothing waits across it.
    if (checks_on && checks_before && aresetn === 1'b1) begin
      if (aw_waiting && (awvalid !== 1'b1 || {awaddr, awlen, awsize, awburst, awcache, awprot} !== aw_before))
        report("write address dropped or changed before awready");
      if (w_waiting && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== w_before))
        report("write data dropped or changed before wready");
      if (ar_waiting && (arvalid !== 1'b1 || {araddr, arlen, arsize, arburst, arcache, arprot} !== ar_before))
        report("read address dropped or changed before arready");
    end
    if (checks_on && $isunknown({awvalid, wvalid, arvalid, bready, rready}))
      report("unknown valid or ready from the master");
    if (checks_on && {awlen, awsize, awburst, arlen, arsize, arburst, wstrb} !== {8'd15, 3'd6, 2'd1, 8'd15, 3'd6, 2'd1, 64'hffff_ffff_ffff_ffff})
      report($sformatf("burst fields not at their fixed values: awlen %0d awsize %0d awburst %0d arlen %0d arsize %0d arburst %0d wstrb %h",
                       awlen, awsize, awburst, arlen, arsize, arburst, wstrb));

    // loads and stores never overlap on the bus
    writes_open = (address_count > data_count ? address_count : data_count) - response_count;
    if (checks_on && aresetn) begin
      if (arvalid === 1'b1 && (writes_open > 0 || awvalid === 1'b1 || wvalid === 1'b1))
        report("read burst offered while a write burst is open");
      if ((awvalid === 1'b1 || wvalid === 1'b1) && reads_open > 0)
        report("write burst offered while a read burst is open");
    end

    if (!aresetn) begin
      write_address.delete();
      write_data.delete();
      response_address.delete();
      response_data.delete();
      response_due.delete();
      read_address.delete();
      address_count = 0;
      data_count = 0;
      response_count = 0;
      reads_open = 0;
      write_beat = 0;
      read_beat = 0;
      read_errors = 0;
      write_errors = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin

      // write address
      if (aw_transfer) begin
        if (awlen !== 8'd15 || awsize !== 3'd6 || awburst !== 2'd1)
          report($sformatf("write burst len %0d size %0d burst %0d", awlen, awsize, awburst));
        if (awaddr[9:0] !== 10'd0)
          report($sformatf("write address 0x%010h not a multiple of 1024", awaddr));
        if (!attr_ok(awcache, awprot))
          report($sformatf("awcache %h awprot %h against AXI_ATTR 0x%02h", awcache, awprot, attr_expected));
        write_address.push_back(awaddr);
        address_count++;
      end

      // write data
      if (w_transfer) begin
        if (wstrb !== '1)
          report($sformatf("wstrb %h", wstrb));
        if (wlast !== (write_beat == 15))
          report($sformatf("wlast %b on beat %0d", wlast, write_beat));
        if (write_beat == 0)
          data_count++;
        write_data.push_back(wdata);
        write_beat = write_beat == 15 ? 0 : write_beat + 1;
      end

      // a burst is complete once its address and all 16 beats are in
      while (write_address.size() > 0 && write_data.size() >= 16) begin
        int delay;
        address = write_address.pop_front();
        for (int beat = 0; beat < 16; beat++)
          response_data.push_back(write_data.pop_front());
        case (mode)
          MODE_PROMPT: delay = 0;
          MODE_RANDOM: delay = int'(draw() % 8);
          MODE_REORDER: delay = 40 + int'(draw() % 40);
          default: delay = int'(draw() % 16);
        endcase
        response_address.push_back(address);
        response_due.push_back(cycle + delay);
      end

      // write response; the data lands when the response is sent
      if (b_transfer) begin
        void'(response_address.pop_front());
        void'(response_due.pop_front());
        response_count++;
        bursts_written++;
        if (bresp != OKAY)
          write_errors++;
      end
      if ((!bvalid || b_transfer) && response_address.size() > 0 && response_due[0] <= cycle
          && (mode != MODE_RANDOM || chance(75)) && (mode != MODE_SLOW || chance(30))) begin
        address = response_address[0];
        for (int beat = 0; beat < 16; beat++) begin
          logic [511:0] beat_data;
          beat_data = response_data.pop_front();
          if (in_range(address))
            memory[line_index(address, beat)] = beat_data;
        end
        bvalid <= 1'b1;
        bresp <= in_range(address) ? OKAY : SLVERR;
      end else if (b_transfer) begin
        bvalid <= 1'b0;
        bresp <= mode == MODE_RANDOM ? 2'(draw()) : OKAY;
      end

      // read address
      if (ar_transfer) begin
        if (arlen !== 8'd15 || arsize !== 3'd6 || arburst !== 2'd1)
          report($sformatf("read burst len %0d size %0d burst %0d", arlen, arsize, arburst));
        if (araddr[9:0] !== 10'd0)
          report($sformatf("read address 0x%010h not a multiple of 1024", araddr));
        if (!attr_ok(arcache, arprot))
          report($sformatf("arcache %h arprot %h against AXI_ATTR 0x%02h", arcache, arprot, attr_expected));
        read_address.push_back(araddr);
        reads_open++;
      end

      // read data, errored bursts return zeros
      if (r_transfer) begin
        if (read_beat == 15) begin
          if (rresp != OKAY)
            read_errors++;
          void'(read_address.pop_front());
          read_beat = 0;
          reads_open--;
          bursts_read++;
        end else begin
          read_beat++;
        end
      end
      if ((!rvalid || r_transfer) && read_address.size() > 0
          && (mode != MODE_RANDOM || chance(75)) && (mode != MODE_SLOW || chance(25))) begin
        address = read_address[0];
        rvalid <= 1'b1;
        rdata <= in_range(address) ? memory[line_index(address, read_beat)] : '0;
        rresp <= in_range(address) ? OKAY : SLVERR;
        rlast <= read_beat == 15;
      end else if (r_transfer) begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
        if (mode == MODE_RANDOM) begin
          rdata <= {16{draw()}};
          rresp <= 2'(draw());
          rlast <= 1'(draw());
        end
      end

      // ready, all held low while hold is set
      if (hold) begin
        awready <= 1'b0;
        wready <= 1'b0;
        arready <= 1'b0;
      end else case (mode)
        MODE_PROMPT, MODE_REORDER: begin
          awready <= 1'b1;
          wready <= 1'b1;
          arready <= 1'b1;
        end
        MODE_RANDOM: begin
          awready <= chance(70);
          wready <= chance(75);
          arready <= chance(70);
        end
        default: begin
          awready <= chance(30);
          wready <= chance(20);
          arready <= chance(30);
        end
      endcase
    end

    // keep this edge for the next one
    checks_before = checks_on;
    aw_waiting = aresetn === 1'b1 && awvalid === 1'b1 && !aw_transfer;
    w_waiting = aresetn === 1'b1 && wvalid === 1'b1 && !w_transfer;
    ar_waiting = aresetn === 1'b1 && arvalid === 1'b1 && !ar_transfer;
    aw_before = {awaddr, awlen, awsize, awburst, awcache, awprot};
    w_before = {wdata, wstrb, wlast};
    ar_before = {araddr, arlen, arsize, arburst, arcache, arprot};
  end

endmodule
