// CORDIC pivot unit of the Jacobi rotations, with the diagonal register file.
module toa_pivot
  import toa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         load,
  input  logic signed [DATA_WIDTH-1:0] pivot_re,
  input  logic signed [DATA_WIDTH-1:0] pivot_im,
  input  logic [3:0]                   next_p,
  input  logic [3:0]                   next_q,

  output logic signed [COEF_WIDTH-1:0] phase_re,
  output logic signed [COEF_WIDTH-1:0] phase_im,
  output logic signed [COEF_WIDTH-1:0] cos_value,
  output logic signed [COEF_WIDTH-1:0] sin_value,
  output logic signed [COEF_WIDTH-1:0] sin_negative,

  input  logic                         diag_load_en,
  input  logic [3:0]                   diag_load_index,
  input  logic [DIAG_WIDTH-1:0]        diag_load_data,
  input  logic [3:0]                   diag_read_index,
  output logic [DIAG_WIDTH-1:0]        diag_read_data
);

  localparam int WIDTH = 24;                      // CORDIC datapath
  localparam int WIDE = 25;                       // pivot and delta before normalization
  localparam int NORMAL_BITS = 18;
  localparam int COEF_SHIFT = 6;
  localparam logic signed [WIDTH-1:0] START = 24'sd2547003;        // 2**22 / K
  localparam logic [16:0] GAIN = 17'd107922;                       // K * 2**16
  localparam logic [14:0] INVERSE_GAIN_SQUARED = 15'd24167;        // 2**16 / K**2
  localparam logic signed [DIAG_WIDTH-1:0] DIAG_LIMIT = {1'b0, {(DIAG_WIDTH-1){1'b1}}};
  localparam logic signed [COEF_WIDTH-1:0] ONE = COEF_WIDTH'(1 << COEF_FRACTION);

  function automatic logic signed [WIDTH-1:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0: return 24'sd823550;
      4'd1: return 24'sd486170;
      4'd2: return 24'sd256879;
      4'd3: return 24'sd130396;
      4'd4: return 24'sd65451;
      4'd5: return 24'sd32757;
      4'd6: return 24'sd16383;
      4'd7: return 24'sd8192;
      4'd8: return 24'sd4096;
      4'd9: return 24'sd2048;
      4'd10: return 24'sd1024;
      4'd11: return 24'sd512;
      4'd12: return 24'sd256;
      4'd13: return 24'sd128;
      4'd14: return 24'sd64;
      default: return 24'sd32;
    endcase
  endfunction

  // STEP CONTROL
  // active[k] is high in cycle k after the pivot register was loaded.
  logic [25:1] active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active <= '0;
    else
      active <= {active[24:1], load};
  end

  // DIAGONAL FILE
  // One write port. The new a is written in cycle 24 and the new b, which the next rotation's
  // prefetch does not read, in cycle 25. Loads come only while the unit is idle.
  logic signed [DIAG_WIDTH-1:0] diagonal [MATRIX_SIZE];
  logic signed [DIAG_WIDTH-1:0] new_a;
  logic signed [DIAG_WIDTH-1:0] new_b;
  logic [3:0]                   p_hold;
  logic [3:0]                   q_hold;
  logic                         diag_write_en;
  logic [3:0]                   diag_write_index;
  logic signed [DIAG_WIDTH-1:0] diag_write_data;

  always_comb begin
    diag_write_en = active[24] || active[25] || diag_load_en;
    diag_write_index = diag_load_index;
    diag_write_data = diag_load_data;
    if (active[24]) begin
      diag_write_index = p_hold;
      diag_write_data = new_a;
    end else if (active[25]) begin
      diag_write_index = q_hold;
      diag_write_data = new_b;
    end
  end

  always_ff @(posedge clk) begin
    if (diag_write_en)
      diagonal[diag_write_index] <= diag_write_data;
  end

  // DIAGONAL PREFETCH
  // The p side of the prefetch is also the registered read port, as the Jacobi unit gives
  // diag_read_index the row p while it runs and the read index while it is idle.
  logic signed [DIAG_WIDTH-1:0] a_next;
  logic signed [DIAG_WIDTH-1:0] b_next;
  logic signed [WIDE-1:0]       delta_next;

  always_ff @(posedge clk) begin
    a_next <= diagonal[diag_read_index];
    b_next <= diagonal[next_q];
    delta_next <= WIDE'(b_next) - WIDE'(a_next);
  end

  assign diag_read_data = a_next;

  // PIVOT REGISTER
  logic signed [DATA_WIDTH-1:0] g_re;
  logic signed [DATA_WIDTH-1:0] g_im;
  logic signed [DIAG_WIDTH-1:0] a_hold;
  logic signed [DIAG_WIDTH-1:0] b_hold;
  logic signed [WIDE-1:0]       delta;

  always_ff @(posedge clk) begin
    if (load) begin
      g_re <= pivot_re;
      g_im <= pivot_im;
      a_hold <= a_next;
      b_hold <= b_next;
      delta <= delta_next;
      p_hold <= next_p;
      q_hold <= next_q;
    end
  end

  // NORMALIZATION SHIFT AND QUADRANT
  function automatic logic [WIDE-1:0] magnitude_bits(input logic signed [WIDE-1:0] value);
    return value[WIDE-1] ? ~value : value;
  endfunction

  function automatic logic [4:0] bit_length(input logic [WIDE-1:0] value);
    logic [4:0] length;
    length = '0;
    for (int index = 0; index < WIDE; index++) begin
      if (value[index])
        length = 5'(index + 1);
    end
    return length;
  endfunction

  logic [WIDE-1:0]        ones;
  logic signed [5:0]      shift;
  logic signed [WIDE-1:0] quadrant_x;
  logic signed [WIDE-1:0] quadrant_y;
  logic [1:0]             start_select;
  logic                   negative;
  logic signed [WIDE-1:0] sum_ab;
  logic                   zero_pivot;

  assign ones = magnitude_bits(WIDE'(g_re)) | magnitude_bits(WIDE'(g_im)) | magnitude_bits(delta);

  always_ff @(posedge clk) begin
    if (active[1]) begin
      shift <= 6'(NORMAL_BITS) - 6'(bit_length(ones));
      negative <= delta[WIDE-1];
      sum_ab <= WIDE'(a_hold) + WIDE'(b_hold);
      zero_pivot <= g_re == '0 && g_im == '0;
      if (!g_re[DATA_WIDTH-1]) begin
        quadrant_x <= WIDE'(g_re);
        quadrant_y <= WIDE'(g_im);
        start_select <= 2'd0;
      end else if (!g_im[DATA_WIDTH-1]) begin
        quadrant_x <= WIDE'(g_im);
        quadrant_y <= -WIDE'(g_re);
        start_select <= 2'd1;
      end else begin
        quadrant_x <= -WIDE'(g_im);
        quadrant_y <= WIDE'(g_re);
        start_select <= 2'd2;
      end
    end
  end

  // NORMALIZATION
  function automatic logic signed [WIDTH-1:0] shift_signed(
    input logic signed [WIDE-1:0] value,
    input logic signed [5:0]      amount
  );
    logic signed [WIDE+NORMAL_BITS-1:0] wide;
    wide = (WIDE + NORMAL_BITS)'(value);
    if (amount[5])
      wide = wide >>> (-amount);
    else
      wide = wide <<< amount;
    return wide[WIDTH-1:0];
  endfunction

  logic signed [WIDTH-1:0] delta_normal;

  // MAIN CORDIC
  // Forty-five micro-rotations, two a cycle: the first vectoring (0-14), the second vectoring
  // (15-29) and the rotation by theta (30-44). The second vectoring starts from new inputs in the
  // middle of a cycle.
  localparam int STAGES = 2;
  localparam int MICRO = 15;                      // micro-rotations of each group

  typedef struct packed {
    logic [1:0] group;                            // 0 first vectoring, 1 second, 2 rotation, 3 idle
    logic [3:0] index;
    logic       begins_angle;
    logic       begins_rotation;
  } micro_t;

  function automatic micro_t micro_control(input logic [5:0] number);
    micro_t control;
    control.begins_angle = number == 6'(MICRO);
    control.begins_rotation = number == 6'(2 * MICRO);
    if (number < 6'(MICRO)) begin
      control.group = 2'd0;
      control.index = 4'(number);
    end else if (number < 6'(2 * MICRO)) begin
      control.group = 2'd1;
      control.index = 4'(number - 6'(MICRO));
    end else if (number < 6'(3 * MICRO)) begin
      control.group = 2'd2;
      control.index = 4'(number - 6'(2 * MICRO));
    end else begin
      control.group = 2'd3;
      control.index = '0;
    end
    return control;
  endfunction

  logic signed [WIDTH-1:0] engine_x;
  logic signed [WIDTH-1:0] engine_y;
  logic signed [WIDTH-1:0] engine_z;
  logic [5:0]              engine_number [STAGES];
  micro_t                  engine_control [STAGES];
  logic [3:0]              shift_x_index [STAGES];  // copies of the index, one a shifter
  logic [3:0]              shift_y_index [STAGES];
  logic signed [WIDTH-1:0] gain_x;
  logic signed [WIDTH-1:0] rho_scaled;

  logic signed [WIDTH-1:0] stage_x [STAGES+1];
  logic signed [WIDTH-1:0] stage_y [STAGES+1];
  logic signed [WIDTH-1:0] stage_z [STAGES+1];
  logic [STAGES-1:0]       stage_plus;

  always_comb begin
    stage_x[0] = engine_x;
    stage_y[0] = engine_y;
    stage_z[0] = engine_z;
    for (int stage = 0; stage < STAGES; stage++) begin
      micro_t                  control;
      logic signed [WIDTH-1:0] x_in;
      logic signed [WIDTH-1:0] y_in;
      logic signed [WIDTH-1:0] z_in;
      logic                    plus;
      control = engine_control[stage];
      x_in = stage_x[stage];
      y_in = stage_y[stage];
      z_in = stage_z[stage];
      // Stage s takes micro-rotations s, s + STAGES and so on, so each group begins in one stage only. The
      // other stage leaves its copy of the flag unread, which keeps that flag off its adders' path.
      if (control.begins_angle && stage == MICRO % STAGES) begin
        x_in = gain_x;
        y_in = stage_x[stage] <<< 1;
        z_in = '0;
      end else if (control.begins_rotation && stage == (2 * MICRO) % STAGES) begin
        x_in = START;
        y_in = '0;
        z_in = stage_z[stage] >>> 1;
      end
      if (control.group == 2'd2)
        plus = !z_in[WIDTH-1] ^ negative;
      else
        plus = y_in[WIDTH-1];
      stage_plus[stage] = plus;
      stage_x[stage+1] = x_in;
      stage_y[stage+1] = y_in;
      stage_z[stage+1] = z_in;
      if (control.group != 2'd3) begin
        stage_x[stage+1] = plus ? x_in - (y_in >>> shift_y_index[stage]) : x_in + (y_in >>> shift_y_index[stage]);
        stage_y[stage+1] = plus ? y_in + (x_in >>> shift_x_index[stage]) : y_in - (x_in >>> shift_x_index[stage]);
      end
      if (control.group == 2'd2)
        stage_z[stage+1] = z_in[WIDTH-1] ? z_in + arctangent(control.index) : z_in - arctangent(control.index);
      else if (control.group == 2'd1)
        stage_z[stage+1] = plus ? z_in - arctangent(control.index) : z_in + arctangent(control.index);
    end
  end

  always_ff @(posedge clk) begin
    if (active[2]) begin
      engine_x <= shift_signed(quadrant_x, shift);
      engine_y <= shift_signed(quadrant_y, shift);
      delta_normal <= shift_signed(delta, shift);
      for (int stage = 0; stage < STAGES; stage++) begin
        engine_number[stage] <= 6'(stage);
        engine_control[stage] <= micro_control(6'(stage));
        shift_x_index[stage] <= micro_control(6'(stage)).index;
        shift_y_index[stage] <= micro_control(6'(stage)).index;
      end
    end else begin
      engine_x <= stage_x[STAGES];
      engine_y <= stage_y[STAGES];
      engine_z <= stage_z[STAGES];
      for (int stage = 0; stage < STAGES; stage++) begin
        if (engine_control[stage].group != 2'd3) begin
          engine_number[stage] <= engine_number[stage] + 6'(STAGES);
          engine_control[stage] <= micro_control(engine_number[stage] + 6'(STAGES));
          shift_x_index[stage] <= micro_control(engine_number[stage] + 6'(STAGES)).index;
          shift_y_index[stage] <= micro_control(engine_number[stage] + 6'(STAGES)).index;
        end
      end
    end
  end

  // first vectoring directions, used by the same stage of the phase rotation one cycle later
  logic [STAGES-1:0]      phase_plus;
  logic [STAGES-1:0]      phase_active;
  logic [3:0]             phase_index [STAGES];

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      phase_plus[stage] <= stage_plus[stage];
      phase_index[stage] <= engine_control[stage].index;
      phase_active[stage] <= engine_control[stage].group == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (active[17])
      rho_scaled <= stage_x[2];
  end

  // GAIN ON DELTA
  // The constant product is split over two cycles, as X is needed only in cycle 10.
  logic [WIDTH-1:0] delta_magnitude;
  logic [29:0]      gain_part [3];
  logic [41:0]      gain_product;

  always_ff @(posedge clk) begin
    delta_magnitude <= delta_normal[WIDTH-1] ? -delta_normal : delta_normal;
    gain_part[0] <= 30'(delta_magnitude) * 30'(GAIN[5:0]);
    gain_part[1] <= 30'(delta_magnitude) * 30'(GAIN[11:6]);
    gain_part[2] <= 30'(delta_magnitude) * 30'(GAIN[16:12]);
    gain_product <= (42'(gain_part[2]) << 12) + (42'(gain_part[1]) << 6) + 42'(gain_part[0]);
    gain_x <= WIDTH'((gain_product + 42'(1 << 15)) >> 16);
  end

  // PHASE ROTATION
  logic signed [WIDTH-1:0] phase_x;
  logic signed [WIDTH-1:0] phase_y;
  logic signed [WIDTH-1:0] phase_stage_x [STAGES+1];
  logic signed [WIDTH-1:0] phase_stage_y [STAGES+1];

  always_comb begin
    phase_stage_x[0] = phase_x;
    phase_stage_y[0] = phase_y;
    for (int stage = 0; stage < STAGES; stage++) begin
      phase_stage_x[stage+1] = phase_stage_x[stage];
      phase_stage_y[stage+1] = phase_stage_y[stage];
      if (phase_active[stage]) begin
        if (phase_plus[stage]) begin
          phase_stage_x[stage+1] = phase_stage_x[stage] + (phase_stage_y[stage] >>> phase_index[stage]);
          phase_stage_y[stage+1] = phase_stage_y[stage] - (phase_stage_x[stage] >>> phase_index[stage]);
        end else begin
          phase_stage_x[stage+1] = phase_stage_x[stage] - (phase_stage_y[stage] >>> phase_index[stage]);
          phase_stage_y[stage+1] = phase_stage_y[stage] + (phase_stage_x[stage] >>> phase_index[stage]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active[3]) begin
      case (start_select)
        2'd0: begin
          phase_x <= START;
          phase_y <= '0;
        end
        2'd1: begin
          phase_x <= '0;
          phase_y <= START;
        end
        default: begin
          phase_x <= '0;
          phase_y <= -START;
        end
      endcase
    end else begin
      phase_x <= phase_stage_x[STAGES];
      phase_y <= phase_stage_y[STAGES];
    end
  end

  function automatic logic signed [COEF_WIDTH-1:0] round_coefficient(input logic signed [WIDTH-1:0] value);
    logic signed [WIDTH-1:0] biased;
    biased = value + WIDTH'(1 << (COEF_SHIFT - 1));
    return COEF_WIDTH'(biased >>> COEF_SHIFT);
  endfunction

  always_ff @(posedge clk) begin
    if (active[12]) begin
      phase_re <= zero_pivot ? ONE : round_coefficient(phase_x);
      phase_im <= zero_pivot ? '0 : round_coefficient(phase_y);
    end
  end

  // ROTATION COEFFICIENTS
  // The first rotation of the array is issued from the rounding adders directly, so the rounded
  // values are passed through in the cycle they are formed. A zero pivot is not rotated at all,
  // which keeps an all-zero covariance at V = identity.
  logic signed [COEF_WIDTH-1:0] cos_round;
  logic signed [COEF_WIDTH-1:0] sin_round;
  logic signed [COEF_WIDTH-1:0] sin_negative_round;
  logic signed [COEF_WIDTH-1:0] cos_hold;
  logic signed [COEF_WIDTH-1:0] sin_hold;
  logic signed [COEF_WIDTH-1:0] sin_negative_hold;

  // The last micro-rotation is the first stage's in cycle 25, so the rounding follows that stage.
  assign cos_round = zero_pivot ? ONE : round_coefficient(stage_x[1]);
  assign sin_round = zero_pivot ? '0 : round_coefficient(stage_y[1]);
  assign sin_negative_round = zero_pivot ? '0 : round_coefficient(-stage_y[1]);

  always_ff @(posedge clk) begin
    if (active[25]) begin
      cos_hold <= cos_round;
      sin_hold <= sin_round;
      sin_negative_hold <= sin_negative_round;
    end
  end

  assign cos_value = active[25] ? cos_round : cos_hold;
  assign sin_value = active[25] ? sin_round : sin_hold;
  assign sin_negative = active[25] ? sin_negative_round : sin_negative_hold;

  // DIAGONAL UPDATE
  logic [28:0]             rho_part [3];
  logic [38:0]             rho_product;
  logic signed [5:0]       rho_shift;              // copy of shift for the diagonal update
  logic signed [31:0]      rho_biased;             // rounding bias of the shift already added
  logic [33:0]             rho_bias;
  logic signed [31:0]      rho;
  logic signed [31:0]      total;
  logic signed [31:0]      half;
  logic signed [31:0]      other;

  always_ff @(posedge clk) begin
    if (active[2])
      rho_shift <= shift;
  end

  // The rounding bias of the shift back is added one stage early, with the product's own
  // rounding, to keep the adder off the shifter's path.
  assign rho_bias = rho_shift > 0 ? 34'(1) << (6'd15 + 6'(rho_shift)) : '0;

  function automatic logic signed [DIAG_WIDTH-1:0] saturate(input logic signed [31:0] value);
    if (value > 32'(DIAG_LIMIT))
      return DIAG_LIMIT;
    if (value < -32'(DIAG_LIMIT))
      return -DIAG_LIMIT;
    return value[DIAG_WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    rho_part[0] <= 29'(unsigned'(rho_scaled)) * 29'(INVERSE_GAIN_SQUARED[4:0]);
    rho_part[1] <= 29'(unsigned'(rho_scaled)) * 29'(INVERSE_GAIN_SQUARED[9:5]);
    rho_part[2] <= 29'(unsigned'(rho_scaled)) * 29'(INVERSE_GAIN_SQUARED[14:10]);
    rho_product <= (39'(rho_part[2]) << 10) + (39'(rho_part[1]) << 5) + 39'(rho_part[0]);
    rho_biased <= 32'((40'(rho_product) + 40'(1 << 15) + 40'(rho_bias)) >> 16);
    if (rho_shift > 0)
      rho <= rho_biased >>> rho_shift;
    else
      rho <= rho_biased <<< (-rho_shift);
    total <= negative ? 32'(sum_ab) + rho : 32'(sum_ab) - rho;
    half <= total >>> 1;
    other <= 32'(sum_ab) - (total >>> 1);
  end

  assign new_a = zero_pivot ? a_hold : saturate(half);
  assign new_b = zero_pivot ? b_hold : saturate(other);

`ifndef SYNTHESIS
  // CHECKS FROM THE FIRST RESET ON
  // The solver registers its reset, so for the first edge after power-up the unit runs from
  // its power-up state with no reset seen yet. The checks start once the reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // DIAGONAL WRITE CHECK
  logic signed [DIAG_WIDTH-1:0] new_b_before;

  always_ff @(posedge clk)
    new_b_before <= new_b;

  new_b_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    active[25] |-> new_b == new_b_before)
    else $error("new diagonal entry b changed before its write");

  load_while_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    diag_load_en |-> !active[24] && !active[25])
    else $error("diagonal load during an update");
`endif

endmodule
