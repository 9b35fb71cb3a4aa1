// Cluny-VDSP shared sizes, encodings and pipeline offsets
package vdsp_pkg;

  // sizes
  localparam int LANE_BYTES = 32;
  localparam int LANES = 4;
  localparam int LANE_BITS = 8 * LANE_BYTES;
  localparam int CHUNK_BYTES = LANES * LANE_BYTES;
  localparam int CHUNKS = 1024 / CHUNK_BYTES;
  localparam int REGS = 32;
  localparam int BANKS = 4;
  localparam int ACC_BITS = 24;
  localparam int SAD_LANE_BITS = 13;
  localparam int SAD_BITS = 18;
  localparam int QUEUE_DEPTH = 8;
  localparam int ADDR_BITS = 40;
  localparam int WINDOW_ROWS = 64;

  // instruction fields
  localparam int OPCODE_MSB = 31;
  localparam int OPCODE_LSB = 27;
  localparam int VD_LSB = 22;
  localparam int VS1_LSB = 17;
  localparam int VS2_LSB = 12;
  localparam int FUNC_BITS = 12;

  // opcodes
  localparam logic [4:0] OP_ALU_VV = 5'h01;
  localparam logic [4:0] OP_ALU_VS = 5'h02;
  localparam logic [4:0] OP_MAC_VV = 5'h03;
  localparam logic [4:0] OP_MAC_VS = 5'h04;
  localparam logic [4:0] OP_READOUT = 5'h05;
  localparam logic [4:0] OP_SAD = 5'h06;
  localparam logic [4:0] OP_SHUFFLE = 5'h07;
  localparam logic [4:0] OP_SLIDE = 5'h08;
  localparam logic [4:0] OP_WINDOW_LOAD = 5'h09;
  localparam logic [4:0] OP_LOAD = 5'h0a;
  localparam logic [4:0] OP_STORE = 5'h0b;
  localparam logic [4:0] OP_FENCE = 5'h0c;

  // ALU functions, func[3:0]
  localparam logic [3:0] ALU_ADD = 4'd0;
  localparam logic [3:0] ALU_SUB = 4'd1;
  localparam logic [3:0] ALU_MIN = 4'd2;
  localparam logic [3:0] ALU_MAX = 4'd3;
  localparam logic [3:0] ALU_AVG = 4'd4;
  localparam logic [3:0] ALU_ABSDIFF = 4'd5;
  localparam logic [3:0] ALU_AND = 4'd6;
  localparam logic [3:0] ALU_OR = 4'd7;
  localparam logic [3:0] ALU_XOR = 4'd8;
  localparam logic [3:0] ALU_SHL = 4'd9;
  localparam logic [3:0] ALU_SHR = 4'd10;
  localparam logic [3:0] ALU_INDEX = 4'd11;
  localparam logic [3:0] ALU_MOVE = 4'd12;

  // lane unit codes on ctl_unit
  localparam logic [2:0] UNIT_ALU = 3'd0;
  localparam logic [2:0] UNIT_MAC = 3'd1;
  localparam logic [2:0] UNIT_READOUT = 3'd2;
  localparam logic [2:0] UNIT_SAD = 3'd3;
  localparam logic [2:0] UNIT_SHUFFLE = 3'd4;
  localparam logic [2:0] UNIT_WINDOW_LOAD = 3'd5;
  localparam logic [2:0] UNIT_AXI_LOAD = 3'd6;
  localparam logic [2:0] UNIT_AXI_STORE = 3'd7;

  // pipeline offsets, in cycles after the issue decision cycle
  localparam int LANE_CTL_OFFSET = 3;
  localparam int READ_OFFSET = 4;
  localparam int WRITE_OFFSET_ALU = 7;
  localparam int WRITE_OFFSET_MAC = 7;
  localparam int WRITE_OFFSET_READOUT = 7;
  localparam int WRITE_OFFSET_SHUFFLE = 9;
  localparam int WRITE_OFFSET_LOAD = 7;
  localparam int LOAD_PIN_OFFSET = 6;
  localparam int STORE_PIN_OFFSET = 6;
  localparam int SAD_PIN_OFFSET = 9;
  localparam int WINDOW_ADDRESS_OFFSET = 1;
  localparam int MAX_READ_DELAY = 3;
  localparam int AXI_WAIT_LIMIT = 16;
  localparam int FILL_WAIT_LIMIT = 16;

  // The assertions judge nothing while this is low. A bench that starts the
  // design from a random state clears it at time zero and sets it once the
  // first reset has reached every register, since the reset synchronizers
  // themselves start random. Only assertions read it, so synthesis drops it
  // along with them.
  bit reset_applied = 1'b1;

endpackage
