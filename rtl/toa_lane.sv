// One complex multiply-accumulate lane of the solver array.
module toa_lane
  import toa_pkg::*;
(
  input  logic                  clk,
  input  logic [3:0]            op,
  input  logic [DATA_WIDTH-1:0] x_re,
  input  logic [DATA_WIDTH-1:0] x_im,
  input  logic [COEF_WIDTH-1:0] y_re,
  input  logic [COEF_WIDTH-1:0] y_im,
  input  logic [DATA_WIDTH-1:0] z_re,
  input  logic [DATA_WIDTH-1:0] z_im,
  output logic [ACC_WIDTH-1:0]  result_re,
  output logic [ACC_WIDTH-1:0]  result_im,
  output logic                  result_valid
);

  localparam int HALF = COEF_WIDTH / 2;                  // coefficient split for the product stage
  localparam int PART_WIDTH = DATA_WIDTH + HALF + 1;
  localparam int SUM_WIDTH = DATA_WIDTH + COEF_WIDTH + 1;
  localparam int ROUND_SHIFT = COEF_FRACTION;
  localparam logic signed [DATA_WIDTH-1:0] LIMIT = {1'b0, {(DATA_WIDTH-1){1'b1}}};

  // OPERAND STAGE
  logic [3:0]                   op_operand;
  logic signed [DATA_WIDTH-1:0] factor_a;
  logic signed [DATA_WIDTH-1:0] factor_b;
  logic signed [DATA_WIDTH-1:0] factor_c;
  logic signed [DATA_WIDTH-1:0] factor_d;
  logic signed [COEF_WIDTH-1:0] coef_re;
  logic signed [COEF_WIDTH-1:0] coef_im;
  logic                         rotation;

  assign rotation = op[3:2] == 2'b01;

  always_ff @(posedge clk) begin
    op_operand <= op;
    factor_a <= x_re;
    factor_b <= rotation ? z_re : x_im;
    factor_c <= x_im;
    factor_d <= rotation ? z_im : x_re;
    coef_re <= y_re;
    coef_im <= y_im;
  end

  // PARTIAL PRODUCTS
  // Each 24 x 18 product is taken as two 24 x 9 halves here and summed in the next stage.
  logic [3:0]                   op_product;
  logic signed [PART_WIDTH-1:0] a_low;
  logic signed [PART_WIDTH-1:0] a_high;
  logic signed [PART_WIDTH-1:0] b_low;
  logic signed [PART_WIDTH-1:0] b_high;
  logic signed [PART_WIDTH-1:0] c_low;
  logic signed [PART_WIDTH-1:0] c_high;
  logic signed [PART_WIDTH-1:0] d_low;
  logic signed [PART_WIDTH-1:0] d_high;

  function automatic logic signed [PART_WIDTH-1:0] low_product(
    input logic signed [DATA_WIDTH-1:0] data,
    input logic [HALF-1:0]              low
  );
    return data * $signed({1'b0, low});
  endfunction

  function automatic logic signed [PART_WIDTH-1:0] high_product(
    input logic signed [DATA_WIDTH-1:0] data,
    input logic signed [HALF-1:0]       high
  );
    return data * high;
  endfunction

  always_ff @(posedge clk) begin
    op_product <= op_operand;
    a_low <= low_product(factor_a, coef_re[HALF-1:0]);
    a_high <= high_product(factor_a, coef_re[COEF_WIDTH-1:HALF]);
    b_low <= low_product(factor_b, coef_im[HALF-1:0]);
    b_high <= high_product(factor_b, coef_im[COEF_WIDTH-1:HALF]);
    c_low <= low_product(factor_c, coef_re[HALF-1:0]);
    c_high <= high_product(factor_c, coef_re[COEF_WIDTH-1:HALF]);
    d_low <= low_product(factor_d, coef_im[HALF-1:0]);
    d_high <= high_product(factor_d, coef_im[COEF_WIDTH-1:HALF]);
  end

  // PRODUCT SUMS
  logic signed [SUM_WIDTH-1:0] product_a;
  logic signed [SUM_WIDTH-1:0] product_b;
  logic signed [SUM_WIDTH-1:0] product_c;
  logic signed [SUM_WIDTH-1:0] product_d;
  logic signed [SUM_WIDTH-1:0] round_bias;
  logic                        negate_b;
  logic                        negate_c;
  logic                        negate_d;
  logic                        rounded;

  assign product_a = (SUM_WIDTH'(a_high) <<< HALF) + SUM_WIDTH'(a_low);
  assign product_b = (SUM_WIDTH'(b_high) <<< HALF) + SUM_WIDTH'(b_low);
  assign product_c = (SUM_WIDTH'(c_high) <<< HALF) + SUM_WIDTH'(c_low);
  assign product_d = (SUM_WIDTH'(d_high) <<< HALF) + SUM_WIDTH'(d_low);

  // sign pattern per operation
  always_comb begin
    negate_b = 1'b0;
    negate_c = 1'b0;
    negate_d = 1'b0;
    case (op_product)
      OP_MUL,
      OP_MAC,
      OP_MAC_FIRST: negate_b = 1'b1;
      OP_MUL_CONJ_X: negate_c = 1'b1;
      OP_MAC_CONJ,
      OP_MAC_CONJ_FIRST: negate_d = 1'b1;
      OP_ROT_CONJ: begin
        negate_c = 1'b1;
        negate_d = 1'b1;
      end
      default: ;
    endcase
  end

  assign rounded = op_product[3] == 1'b0;
  assign round_bias = rounded ? SUM_WIDTH'(1 << (ROUND_SHIFT - 1)) : '0;

  logic [3:0]                  op_sum;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  always_ff @(posedge clk) begin
    op_sum <= op_product;
    sum_re <= product_a + (negate_b ? -product_b : product_b) + round_bias;
    sum_im <= (negate_c ? -product_c : product_c) + (negate_d ? -product_d : product_d) + round_bias;
  end

  // RESULT
  function automatic logic signed [DATA_WIDTH-1:0] saturate(input logic signed [SUM_WIDTH-1:0] total);
    logic signed [SUM_WIDTH-ROUND_SHIFT-1:0] shifted;
    shifted = (SUM_WIDTH - ROUND_SHIFT)'(total >>> ROUND_SHIFT);
    if (shifted > (SUM_WIDTH - ROUND_SHIFT)'(LIMIT))
      return LIMIT;
    if (shifted < -(SUM_WIDTH - ROUND_SHIFT)'(LIMIT))
      return -LIMIT;
    return shifted[DATA_WIDTH-1:0];
  endfunction

  logic signed [ACC_WIDTH-1:0] next_re;
  logic signed [ACC_WIDTH-1:0] next_im;
  logic signed [ACC_WIDTH-1:0] base_re;
  logic signed [ACC_WIDTH-1:0] base_im;

  assign base_re = op_sum[1] ? '0 : result_re;
  assign base_im = op_sum[1] ? '0 : result_im;

  always_comb begin
    next_re = result_re;
    next_im = result_im;
    if (op_sum[3]) begin
      next_re = base_re + ACC_WIDTH'(sum_re);
      next_im = base_im + ACC_WIDTH'(sum_im);
    end else if (op_sum != OP_NOP) begin
      next_re = ACC_WIDTH'(saturate(sum_re));
      next_im = ACC_WIDTH'(saturate(sum_im));
    end
  end

  always_ff @(posedge clk) begin
    result_re <= next_re;
    result_im <= next_im;
    result_valid <= op_sum != OP_NOP;
  end

endmodule
