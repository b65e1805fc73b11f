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
  localparam int PART_WIDTH = DATA_WIDTH + HALF;          // a 24 x 9 half fits 33 bits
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
  // The operation is decoded into its sign pattern beside them.
  logic                         negate_b;
  logic                         negate_c;
  logic                         negate_d;
  logic                         accumulate_product;
  logic                         first_product;
  logic                         valid_product;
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

  // sign pattern per operation
  always_ff @(posedge clk) begin
    negate_b <= 1'b0;
    negate_c <= 1'b0;
    negate_d <= 1'b0;
    case (op_operand)
      OP_MUL,
      OP_MAC,
      OP_MAC_FIRST: negate_b <= 1'b1;
      OP_MUL_CONJ_X: negate_c <= 1'b1;
      OP_MAC_CONJ,
      OP_MAC_CONJ_FIRST: negate_d <= 1'b1;
      OP_ROT_CONJ: begin
        negate_c <= 1'b1;
        negate_d <= 1'b1;
      end
      default: ;
    endcase
    accumulate_product <= op_operand[3];
    first_product <= op_operand[1];
    valid_product <= op_operand != OP_NOP;
  end

  always_ff @(posedge clk) begin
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
  // A negated product enters as its inverted halves and a constant (-p = ~p + 1 for each
  // half), so that each sum is one adder tree with the rounding bias.
  localparam logic signed [SUM_WIDTH-1:0] BIAS = SUM_WIDTH'(1 << (ROUND_SHIFT - 1));
  localparam logic signed [SUM_WIDTH-1:0] NEGATE_ONES = SUM_WIDTH'((1 << HALF) + 1);

  logic signed [SUM_WIDTH-1:0] term_b_low;
  logic signed [SUM_WIDTH-1:0] term_b_high;
  logic signed [SUM_WIDTH-1:0] term_c_low;
  logic signed [SUM_WIDTH-1:0] term_c_high;
  logic signed [SUM_WIDTH-1:0] term_d_low;
  logic signed [SUM_WIDTH-1:0] term_d_high;
  logic signed [SUM_WIDTH-1:0] constant_re;
  logic signed [SUM_WIDTH-1:0] constant_im;

  assign term_b_low = SUM_WIDTH'(b_low) ^ {SUM_WIDTH{negate_b}};
  assign term_b_high = SUM_WIDTH'(b_high) ^ {SUM_WIDTH{negate_b}};
  assign term_c_low = SUM_WIDTH'(c_low) ^ {SUM_WIDTH{negate_c}};
  assign term_c_high = SUM_WIDTH'(c_high) ^ {SUM_WIDTH{negate_c}};
  assign term_d_low = SUM_WIDTH'(d_low) ^ {SUM_WIDTH{negate_d}};
  assign term_d_high = SUM_WIDTH'(d_high) ^ {SUM_WIDTH{negate_d}};

  assign constant_re = (accumulate_product ? '0 : BIAS) + (negate_b ? NEGATE_ONES : '0);
  assign constant_im = (accumulate_product ? '0 : BIAS) + (negate_c ? NEGATE_ONES : '0) + (negate_d ? NEGATE_ONES : '0);

  logic                        accumulate_sum;
  logic                        first_sum;
  logic                        valid_sum;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  always_ff @(posedge clk) begin
    accumulate_sum <= accumulate_product;
    first_sum <= first_product;
    valid_sum <= valid_product;
    sum_re <= (SUM_WIDTH'(a_high) <<< HALF) + SUM_WIDTH'(a_low) + (term_b_high <<< HALF) + term_b_low + constant_re;
    sum_im <= (term_c_high <<< HALF) + term_c_low + (term_d_high <<< HALF) + term_d_low + constant_im;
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

  assign base_re = first_sum ? '0 : result_re;
  assign base_im = first_sum ? '0 : result_im;

  always_comb begin
    next_re = result_re;
    next_im = result_im;
    if (accumulate_sum) begin
      next_re = base_re + ACC_WIDTH'(sum_re);
      next_im = base_im + ACC_WIDTH'(sum_im);
    end else if (valid_sum) begin
      next_re = ACC_WIDTH'(saturate(sum_re));
      next_im = ACC_WIDTH'(saturate(sum_im));
    end
  end

  always_ff @(posedge clk) begin
    result_re <= next_re;
    result_im <= next_im;
    result_valid <= valid_sum;
  end

endmodule
