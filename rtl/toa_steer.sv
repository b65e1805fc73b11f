// Steering value generator: cos and sin of a 12-bit angle, five cycles from angle to value.
module toa_steer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        angle_valid,
  input  logic [11:0] angle,           // 4096 steps a turn
  output logic        value_valid,
  output logic [17:0] value_re,        // 1.0 = 2**16
  output logic [17:0] value_im
);

  // TABLE LOOKUP
  logic [33:0] high_next;              // cos, sin of angle[9:5] / 128 turn
  logic [18:0] low_next;               // 1 - cos, sin of angle[4:0] / 4096 turn

  always_comb begin
    case (angle[9:5])
      5'd0: high_next = {17'd65536, 17'd0};
      5'd1: high_next = {17'd65457, 17'd3216};
      5'd2: high_next = {17'd65220, 17'd6424};
      5'd3: high_next = {17'd64827, 17'd9616};
      5'd4: high_next = {17'd64277, 17'd12785};
      5'd5: high_next = {17'd63572, 17'd15924};
      5'd6: high_next = {17'd62714, 17'd19024};
      5'd7: high_next = {17'd61705, 17'd22078};
      5'd8: high_next = {17'd60547, 17'd25080};
      5'd9: high_next = {17'd59244, 17'd28020};
      5'd10: high_next = {17'd57798, 17'd30893};
      5'd11: high_next = {17'd56212, 17'd33692};
      5'd12: high_next = {17'd54491, 17'd36410};
      5'd13: high_next = {17'd52639, 17'd39040};
      5'd14: high_next = {17'd50660, 17'd41576};
      5'd15: high_next = {17'd48559, 17'd44011};
      5'd16: high_next = {17'd46341, 17'd46341};
      5'd17: high_next = {17'd44011, 17'd48559};
      5'd18: high_next = {17'd41576, 17'd50660};
      5'd19: high_next = {17'd39040, 17'd52639};
      5'd20: high_next = {17'd36410, 17'd54491};
      5'd21: high_next = {17'd33692, 17'd56212};
      5'd22: high_next = {17'd30893, 17'd57798};
      5'd23: high_next = {17'd28020, 17'd59244};
      5'd24: high_next = {17'd25080, 17'd60547};
      5'd25: high_next = {17'd22078, 17'd61705};
      5'd26: high_next = {17'd19024, 17'd62714};
      5'd27: high_next = {17'd15924, 17'd63572};
      5'd28: high_next = {17'd12785, 17'd64277};
      5'd29: high_next = {17'd9616, 17'd64827};
      5'd30: high_next = {17'd6424, 17'd65220};
      5'd31: high_next = {17'd3216, 17'd65457};
      default: high_next = '0;
    endcase
  end

  always_comb begin
    case (angle[4:0])
      5'd0: low_next = {7'd0, 12'd0};
      5'd1: low_next = {7'd0, 12'd101};
      5'd2: low_next = {7'd0, 12'd201};
      5'd3: low_next = {7'd1, 12'd302};
      5'd4: low_next = {7'd1, 12'd402};
      5'd5: low_next = {7'd2, 12'd503};
      5'd6: low_next = {7'd3, 12'd603};
      5'd7: low_next = {7'd4, 12'd704};
      5'd8: low_next = {7'd5, 12'd804};
      5'd9: low_next = {7'd6, 12'd905};
      5'd10: low_next = {7'd8, 12'd1005};
      5'd11: low_next = {7'd9, 12'd1106};
      5'd12: low_next = {7'd11, 12'd1206};
      5'd13: low_next = {7'd13, 12'd1307};
      5'd14: low_next = {7'd15, 12'd1407};
      5'd15: low_next = {7'd17, 12'd1508};
      5'd16: low_next = {7'd20, 12'd1608};
      5'd17: low_next = {7'd22, 12'd1709};
      5'd18: low_next = {7'd25, 12'd1809};
      5'd19: low_next = {7'd28, 12'd1910};
      5'd20: low_next = {7'd31, 12'd2010};
      5'd21: low_next = {7'd34, 12'd2111};
      5'd22: low_next = {7'd37, 12'd2211};
      5'd23: low_next = {7'd41, 12'd2312};
      5'd24: low_next = {7'd44, 12'd2412};
      5'd25: low_next = {7'd48, 12'd2513};
      5'd26: low_next = {7'd52, 12'd2613};
      5'd27: low_next = {7'd56, 12'd2714};
      5'd28: low_next = {7'd60, 12'd2814};
      5'd29: low_next = {7'd65, 12'd2914};
      5'd30: low_next = {7'd69, 12'd3015};
      5'd31: low_next = {7'd74, 12'd3115};
      default: low_next = '0;
    endcase
  end

  logic [16:0] high_cos;
  logic [16:0] high_sin;
  logic [6:0]  low_cos_drop;
  logic [11:0] low_sin;
  logic [1:0]  quadrant_1;

  always_ff @(posedge clk) begin
    high_cos <= high_next[33:17];
    high_sin <= high_next[16:0];
    low_cos_drop <= low_next[18:12];
    low_sin <= low_next[11:0];
    quadrant_1 <= angle[11:10];
  end

  // PRODUCTS
  // The low angle is below 1/128 turn, so its cosine is 1 less a 7-bit drop. Each
  // multiplier operand is split in two, so the partial products stay short.
  logic [19:0] cos_drop_high;          // high_cos * low_cos_drop[6:4]
  logic [20:0] cos_drop_low;           // high_cos * low_cos_drop[3:0]
  logic [19:0] sin_drop_high;
  logic [20:0] sin_drop_low;
  logic [22:0] cross_sin_high;         // high_sin * low_sin[11:6]
  logic [22:0] cross_sin_low;          // high_sin * low_sin[5:0]
  logic [22:0] cross_cos_high;         // high_cos * low_sin[11:6]
  logic [22:0] cross_cos_low;
  logic [16:0] high_cos_2;
  logic [16:0] high_sin_2;
  logic [1:0]  quadrant_2;

  always_ff @(posedge clk) begin
    cos_drop_high <= high_cos * low_cos_drop[6:4];
    cos_drop_low <= high_cos * low_cos_drop[3:0];
    sin_drop_high <= high_sin * low_cos_drop[6:4];
    sin_drop_low <= high_sin * low_cos_drop[3:0];
    cross_sin_high <= high_sin * low_sin[11:6];
    cross_sin_low <= high_sin * low_sin[5:0];
    cross_cos_high <= high_cos * low_sin[11:6];
    cross_cos_low <= high_cos * low_sin[5:0];
    high_cos_2 <= high_cos;
    high_sin_2 <= high_sin;
    quadrant_2 <= quadrant_1;
  end

  // PARTIAL SUMS
  logic [23:0] cos_drop;               // high_cos * low_cos_drop
  logic [23:0] sin_drop;
  logic [28:0] cross_sin;              // high_sin * low_sin
  logic [28:0] cross_cos;
  logic [16:0] high_cos_3;
  logic [16:0] high_sin_3;
  logic [1:0]  quadrant_3;

  always_ff @(posedge clk) begin
    cos_drop <= {cos_drop_high, 4'd0} + {3'd0, cos_drop_low};
    sin_drop <= {sin_drop_high, 4'd0} + {3'd0, sin_drop_low};
    cross_sin <= {cross_sin_high, 6'd0} + {6'd0, cross_sin_low};
    cross_cos <= {cross_cos_high, 6'd0} + {6'd0, cross_cos_low};
    high_cos_3 <= high_cos_2;
    high_sin_3 <= high_sin_2;
    quadrant_3 <= quadrant_2;
  end

  // SUM AND ROUND
  logic signed [34:0] cos_sum;
  logic signed [34:0] sin_sum;
  logic [17:0] cos_4;
  logic [17:0] sin_4;
  logic [1:0]  quadrant_4;

  assign cos_sum = $signed({2'b00, high_cos_3, 16'd0}) - $signed({11'd0, cos_drop}) - $signed({6'd0, cross_sin}) + 35'sd32768;
  assign sin_sum = $signed({2'b00, high_sin_3, 16'd0}) - $signed({11'd0, sin_drop}) + $signed({6'd0, cross_cos}) + 35'sd32768;

  always_ff @(posedge clk) begin
    cos_4 <= cos_sum[33:16];
    sin_4 <= sin_sum[33:16];
    quadrant_4 <= quadrant_3;
  end

  // QUADRANT
  always_ff @(posedge clk) begin
    case (quadrant_4)
      2'd0: begin
        value_re <= cos_4;
        value_im <= sin_4;
      end
      2'd1: begin
        value_re <= -sin_4;
        value_im <= cos_4;
      end
      2'd2: begin
        value_re <= -cos_4;
        value_im <= -sin_4;
      end
      default: begin
        value_re <= sin_4;
        value_im <= -cos_4;
      end
    endcase
  end

  // VALID
  logic [4:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], angle_valid};
    end
  end

  assign value_valid = valid_pipe[4];

endmodule
