// Lane record types
package lane_pkg;

  // operation in the lane input flip-flops and its delayed copies
  typedef struct packed {
    logic       valid;
    logic [2:0] unit;
    logic [8:0] func;
    logic [4:0] vd;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic [1:0] delay1;
    logic [1:0] delay2;
    logic [2:0] chunk;
    logic [7:0] scalar;
  } operation_t;

  // one chunk of a register in the vector file
  typedef struct packed {
    logic       valid;
    logic [4:0] vreg;
    logic [2:0] chunk;
  } access_t;

  // one chunk of an instruction at a unit's compute stage
  typedef struct packed {
    logic       valid;
    logic [2:0] chunk;
    logic [4:0] vd;
    logic [8:0] func;
    logic [7:0] scalar;
  } step_t;

endpackage
