// Reset check from an unknown start: no control output may be unknown
`timescale 1ns / 1ps
module reset_xcheck_tb;

  localparam real CLK_PERIOD = 0.8695;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.1;
  localparam real RESET_LENGTH = 30.0;
  localparam int CHECK_CYCLES = 1200;
  localparam int LANES = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic host_op_ready;
  logic host_res_valid;
  logic [63:0] host_res_data;
  logic fill_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic axi_awvalid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bready;
  logic axi_arvalid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rready;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [19:0] scan_out;

  // The data inputs stay unknown throughout, and the valids stay low, so a
  // control output that follows data it should ignore shows here.
  vdsp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .host_op_valid(1'b0),
    .host_op_ready(host_op_ready),
    .host_op_insn('x),
    .host_op_scalar('x),
    .host_res_valid(host_res_valid),
    .host_res_ready(1'b1),
    .host_res_data(host_res_data),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_row('x),
    .fill_half(1'bx),
    .fill_data('x),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_bresp('x),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rdata('x),
    .axi_rresp('x),
    .axi_rlast(1'bx),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data('x),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // lane pins
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_ctl_valid;
  logic [LANES-1:0][2:0] lane_ctl_unit;
  assign lane_rst_n = {dut.u_lane3.rst_n, dut.u_lane2.rst_n, dut.u_lane1.rst_n, dut.u_lane0.rst_n};
  assign lane_ctl_valid = {dut.u_lane3.ctl_valid, dut.u_lane2.ctl_valid, dut.u_lane1.ctl_valid,
                           dut.u_lane0.ctl_valid};
  assign lane_ctl_unit = {dut.u_lane3.ctl_unit, dut.u_lane2.ctl_unit, dut.u_lane1.ctl_unit,
                          dut.u_lane0.ctl_unit};

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Both resets are low from power-up for their minimum length.
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  int core_edges_in_reset = 0;
  int ring_edges_in_reset = 0;
  int core_cycles = 0;
  int checks = 0;
  int unknowns = 0;
  int not_low = 0;

  task automatic report(input string name, input string kind);
    if (unknowns + not_low <= 20) begin
      $display("%0.3f ns: %s is %s", $realtime, name, kind);
    end
  endtask

  task automatic known(input string name, input logic [2:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      report(name, "unknown");
    end
  endtask

  task automatic low_in_reset(input string name, input logic value);
    if (!rst_n && value !== 1'b0) begin
      not_low++;
      report(name, "not low in reset");
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_in_reset++;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges_in_reset++;
    end
  end

  // The outputs that the interface holds low in reset are checked from edge
  // A+2, and the lanes' pins one edge later. Every control output must be
  // known once the reset is released. Values are read half a period after
  // each edge.
  always @(negedge clk) begin
    if (core_edges_in_reset >= 3) begin
      low_in_reset("host_op_ready", host_op_ready);
      low_in_reset("host_res_valid", host_res_valid);
      low_in_reset("fill_ready", fill_ready);
      low_in_reset("res_valid", res_valid);
      low_in_reset("axi_awvalid", axi_awvalid);
      low_in_reset("axi_wvalid", axi_wvalid);
      low_in_reset("axi_arvalid", axi_arvalid);
      low_in_reset("axi_bready", axi_bready);
      low_in_reset("axi_rready", axi_rready);
    end
    if (core_edges_in_reset >= 4) begin
      for (int lane = 0; lane < LANES; lane++) begin
        known($sformatf("u_lane%0d.rst_n", lane), lane_rst_n[lane]);
      end
    end
    if (rst_n) begin
      known("host_op_ready", host_op_ready);
      known("host_res_valid", host_res_valid);
      known("fill_ready", fill_ready);
      known("res_valid", res_valid);
      known("axi_awvalid", axi_awvalid);
      known("axi_wvalid", axi_wvalid);
      if (axi_wvalid === 1'b1) begin
        known("axi_wlast", axi_wlast);
      end
      known("axi_bready", axi_bready);
      known("axi_arvalid", axi_arvalid);
      known("axi_rready", axi_rready);
      for (int lane = 0; lane < LANES; lane++) begin
        known($sformatf("u_lane%0d.ctl_valid", lane), lane_ctl_valid[lane]);
        if (lane_ctl_valid[lane] === 1'b1) begin
          known($sformatf("u_lane%0d.ctl_unit", lane), lane_ctl_unit[lane]);
        end
      end
      core_cycles++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_edges_in_reset >= 3) begin
      known("ring_in_ready", ring_in_ready);
      known("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        known("ring_out_data[47:46]", ring_out_data[47:46]);
      end
    end
  end

  initial begin
    wait (core_cycles == CHECK_CYCLES);
    if (core_edges_in_reset < 3 || ring_edges_in_reset < 3) begin
      $error("reset xcheck: the resets spanned %0d core and %0d ring edges", core_edges_in_reset,
             ring_edges_in_reset);
    end else if (unknowns + not_low > 0) begin
      $error("reset xcheck: %0d unknown values and %0d outputs not low in reset, in %0d checks", unknowns,
             not_low, checks);
    end else begin
      $display("reset xcheck: passed, %0d checks over %0d cycles after reset, none unknown", checks,
               core_cycles);
    end
    $finish;
  end

endmodule
