// Second broadcast stage and reset register at one lane's pins
module ctl_broadcast (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bc_valid,
  input  logic [2:0] bc_unit,
  input  logic [8:0] bc_func,
  input  logic [4:0] bc_vd,
  input  logic [4:0] bc_vs1,
  input  logic [4:0] bc_vs2,
  input  logic [1:0] bc_delay1,
  input  logic [1:0] bc_delay2,
  input  logic [2:0] bc_chunk,
  input  logic [7:0] bc_scalar,

  output logic       lane_rst_n,
  output logic       ctl_valid,
  output logic [2:0] ctl_unit,
  output logic [8:0] ctl_func,
  output logic [4:0] ctl_vd,
  output logic [4:0] ctl_vs1,
  output logic [4:0] ctl_vs2,
  output logic [1:0] ctl_delay1,
  output logic [1:0] ctl_delay2,
  output logic [2:0] ctl_chunk,
  output logic [7:0] ctl_scalar
);

  // lane reset, one cycle behind the core
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
      ctl_unit <= 3'd0;
      ctl_func <= 9'd0;
      ctl_vd <= 5'd0;
      ctl_vs1 <= 5'd0;
      ctl_vs2 <= 5'd0;
      ctl_delay1 <= 2'd0;
      ctl_delay2 <= 2'd0;
      ctl_chunk <= 3'd0;
    end else begin
      ctl_valid <= bc_valid;
      ctl_unit <= bc_unit;
      ctl_func <= bc_func;
      ctl_vd <= bc_vd;
      ctl_vs1 <= bc_vs1;
      ctl_vs2 <= bc_vs2;
      ctl_delay1 <= bc_delay1;
      ctl_delay2 <= bc_delay2;
      ctl_chunk <= bc_chunk;
    end
  end

  // scalar byte, read only with ctl_valid
  always_ff @(posedge clk) begin
    ctl_scalar <= bc_scalar;
  end

endmodule
