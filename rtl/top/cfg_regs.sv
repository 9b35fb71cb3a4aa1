// The configuration registers sit in the clk domain and are reached from the
// ring node by a four-phase request and acknowledge. An access is carried out
// once for each request that has been seen low since the core reset ended,
// and its read value is held until the next access.
module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,

  // ring node access
  input  logic        ring_request,
  input  logic        request_read,
  input  logic [7:0]  request_address,
  input  logic [6:0]  request_data,
  output logic        core_ack,
  output logic [31:0] read_value,

  // events
  input  logic        axi_read_error,
  input  logic        axi_write_error,
  input  logic        issued_pulse,

  // AXI attributes
  output logic [3:0]  cfg_axi_cache,
  output logic [2:0]  cfg_axi_prot
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_AXI_ATTR = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ISSUED = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h5644_5350;

  logic        request_seen;
  logic        armed;
  logic        access;
  logic        write_access;

  logic [6:0]  axi_attr;
  logic [1:0]  status;
  logic [31:0] issued;
  logic [6:0]  axi_attr_next;
  logic [1:0]  status_next;
  logic [1:0]  status_clear;
  logic [31:0] issued_next;

  // The request synchronizer has no reset, so that its first output after a
  // core reset is a real sample of the request and never a reset value that
  // looks like a request seen low.
  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(ring_request),
    .data_out(request_seen)
  );

  // handshake
  assign access = request_seen && armed;
  assign write_access = access && !request_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      core_ack <= 1'b0;
    end else if (access) begin
      armed <= 1'b0;
      core_ack <= 1'b1;
    end else if (!request_seen) begin
      armed <= 1'b1;
      core_ack <= 1'b0;
    end
  end

  // register updates
  assign axi_attr_next = write_access && request_address == ADDRESS_AXI_ATTR ? request_data : axi_attr;
  assign status_clear = write_access && request_address == ADDRESS_STATUS ? request_data[1:0] : 2'b00;
  assign status_next = (status & ~status_clear) | {axi_write_error, axi_read_error};
  assign issued_next = issued + 32'(issued_pulse);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_attr <= 7'h03;
      status <= 2'b00;
      issued <= 32'd0;
    end else begin
      axi_attr <= axi_attr_next;
      status <= status_next;
      issued <= issued_next;
    end
  end

  assign cfg_axi_cache = axi_attr[3:0];
  assign cfg_axi_prot = axi_attr[6:4];

  // read value after the access, held for the node
  always_ff @(posedge clk) begin
    if (access) begin
      case (request_address)
        ADDRESS_ID: read_value <= ID_VALUE;
        ADDRESS_AXI_ATTR: read_value <= {25'd0, axi_attr_next};
        ADDRESS_STATUS: read_value <= {30'd0, status_next};
        ADDRESS_ISSUED: read_value <= issued_next;
        default: read_value <= 32'd0;
      endcase
    end
  end

endmodule
