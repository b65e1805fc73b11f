// Lanes of the solver array and their operand source selection.
module toa_array
  import toa_pkg::*;
(
  input  logic                                clk,
  input  logic [1:0]                          source,

  input  logic [LANES-1:0][3:0]               cov_op,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]    cov_x_re,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]    cov_x_im,
  input  logic [LANES-1:0][COEF_WIDTH-1:0]    cov_y_re,
  input  logic [LANES-1:0][COEF_WIDTH-1:0]    cov_y_im,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]    cov_z_re,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]    cov_z_im,

  input  logic [LANES-1:0][3:0]               jac_op,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]    jac_x_re,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]    jac_x_im,
  input  logic [LANES-1:0][COEF_WIDTH-1:0]    jac_y_re,
  input  logic [LANES-1:0][COEF_WIDTH-1:0]    jac_y_im,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]    jac_z_re,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]    jac_z_im,

  input  logic [LANES-1:0][3:0]               scan_op,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]    scan_x_re,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]    scan_x_im,
  input  logic [LANES-1:0][COEF_WIDTH-1:0]    scan_y_re,
  input  logic [LANES-1:0][COEF_WIDTH-1:0]    scan_y_im,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]    scan_z_re,
  input  logic [LANES-1:0][DATA_WIDTH-1:0]    scan_z_im,

  output logic [LANES-1:0][ACC_WIDTH-1:0]     result_re,
  output logic [LANES-1:0][ACC_WIDTH-1:0]     result_im,
  output logic [LANES-1:0]                    result_valid
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // SOURCE SELECTION
    logic [3:0]            op;
    logic [DATA_WIDTH-1:0] x_re;
    logic [DATA_WIDTH-1:0] x_im;
    logic [COEF_WIDTH-1:0] y_re;
    logic [COEF_WIDTH-1:0] y_im;
    logic [DATA_WIDTH-1:0] z_re;
    logic [DATA_WIDTH-1:0] z_im;

    always_comb begin
      op = OP_NOP;
      x_re = cov_x_re[lane];
      x_im = cov_x_im[lane];
      y_re = cov_y_re[lane];
      y_im = cov_y_im[lane];
      z_re = cov_z_re[lane];
      z_im = cov_z_im[lane];
      case (source)
        SOURCE_COVARIANCE: op = cov_op[lane];
        SOURCE_JACOBI: begin
          op = jac_op[lane];
          x_re = jac_x_re[lane];
          x_im = jac_x_im[lane];
          y_re = jac_y_re[lane];
          y_im = jac_y_im[lane];
          z_re = jac_z_re[lane];
          z_im = jac_z_im[lane];
        end
        SOURCE_SCAN: begin
          op = scan_op[lane];
          x_re = scan_x_re[lane];
          x_im = scan_x_im[lane];
          y_re = scan_y_re[lane];
          y_im = scan_y_im[lane];
          z_re = scan_z_re[lane];
          z_im = scan_z_im[lane];
        end
        default: ;
      endcase
    end

    toa_lane u_lane (
      .clk          (clk),
      .op           (op),
      .x_re         (x_re),
      .x_im         (x_im),
      .y_re         (y_re),
      .y_im         (y_im),
      .z_re         (z_re),
      .z_im         (z_im),
      .result_re    (result_re[lane]),
      .result_im    (result_im[lane]),
      .result_valid (result_valid[lane])
    );

  end

endmodule
