// Sizes, formats and lane operation codes shared by the solver units.
package toa_pkg;

  // SIZING
  localparam int LANES = 4;
  localparam int MATRIX_SIZE = 16;

  // FORMATS
  localparam int DATA_WIDTH = 24;                // R, V and CSI operands, two's complement
  localparam int COEF_WIDTH = 18;                // rotation, phase and steering values
  localparam int COEF_FRACTION = 16;             // 1.0 = 2**16
  localparam int EIGEN_FRACTION = 22;            // 1.0 = 2**22 in V
  localparam int ACC_WIDTH = 48;
  localparam int WORD_WIDTH = 64;
  localparam int ADDR_WIDTH = 7;
  localparam int DIAG_WIDTH = 24;

  // ARRAY TIMING
  localparam int LANE_LATENCY = 4;               // issue cycle to result cycle

  // LANE OPERATIONS
  localparam logic [3:0] OP_NOP = 4'b0000;
  localparam logic [3:0] OP_MUL = 4'b0001;       // x * y
  localparam logic [3:0] OP_MUL_CONJ_X = 4'b0010;  // conj(x) * y
  localparam logic [3:0] OP_ROT = 4'b0100;       // y.re * x + y.im * z
  localparam logic [3:0] OP_ROT_CONJ = 4'b0101;  // conj(y.re * x + y.im * z)
  localparam logic [3:0] OP_MAC = 4'b1000;       // acc + x * y
  localparam logic [3:0] OP_MAC_CONJ = 4'b1001;  // acc + x * conj(y)
  localparam logic [3:0] OP_MAC_FIRST = 4'b1010;       // x * y
  localparam logic [3:0] OP_MAC_CONJ_FIRST = 4'b1011;  // x * conj(y)

  // ARRAY SOURCES
  localparam logic [1:0] SOURCE_COVARIANCE = 2'd0;
  localparam logic [1:0] SOURCE_JACOBI = 2'd1;
  localparam logic [1:0] SOURCE_SCAN = 2'd2;

endpackage
