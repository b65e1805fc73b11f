// Peak search over the stored scores, parabolic interpolation and the result word.
module toa_detect (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        coarse_start,
  input  logic        fine_start,
  input  logic [31:0] threshold,
  input  logic [2:0]  d,
  input  logic [5:0]  shift,

  output logic        coarse_done,     // pulse, with coarse_found and coarse_bin
  output logic        coarse_found,
  output logic [7:0]  coarse_bin,
  output logic        result_done,     // pulse, with result
  output logic [63:0] result,

  output logic        ram_en,
  output logic [7:0]  ram_addr,
  input  logic [63:0] ram_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    COARSE,
    COARSE_END,
    FINE,
    FINE_END,
    DIVIDE,
    FINISH
  } state_t;

  state_t state;
  logic [2:0] divide_count;
  logic       fine_last_seen;

  // READ SEQUENCE
  // Read data is registered once more before use, so a word reaches the compare stage
  // two cycles after its address and the end of a search waits for that.
  logic [6:0] word_count;
  logic       read_last;
  logic [1:0] data_valid_pipe;
  logic [1:0] data_last_pipe;
  logic       data_fine;
  logic [63:0] word;
  logic       word_valid;
  logic       word_last;
  logic       word_first;

  assign read_last = (state == COARSE) ? (word_count == 7'd127) : (word_count == 7'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      word_count <= '0;
      ram_en <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_en <= 1'b0;
      case (state)
        IDLE: begin
          word_count <= '0;
          if (coarse_start) begin
            state <= COARSE;
          end else if (fine_start) begin
            state <= FINE;
          end
        end
        COARSE,
        FINE: begin
          ram_en <= 1'b1;
          ram_addr <= (state == FINE) ? {3'b100, word_count[4:0]} : {1'b0, word_count};
          word_count <= word_count + 7'd1;
          if (read_last) begin
            state <= (state == FINE) ? FINE_END : COARSE_END;
          end
        end
        COARSE_END: begin
          if (coarse_done) begin
            state <= coarse_found ? IDLE : FINISH;
          end
        end
        FINE_END: begin
          if (fine_last_seen) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (divide_count == 3'd0) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_pipe <= '0;
      data_last_pipe <= '0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      data_valid_pipe <= {data_valid_pipe[0], (state == COARSE) || (state == FINE)};
      data_last_pipe <= {data_last_pipe[0], ((state == COARSE) || (state == FINE)) && read_last};
      word_valid <= data_valid_pipe[1];
      word_last <= data_last_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    word <= ram_rd_data;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      data_fine <= fine_start;
      word_first <= 1'b1;
    end else if (word_valid) begin
      word_first <= 1'b0;
    end
  end

  logic [31:0] even_score;
  logic [31:0] odd_score;

  assign even_score = word[31:0];
  assign odd_score = word[63:32];

  // COARSE PEAK
  // Two bins are judged a word: bin 2w-1 and bin 2w once the word of bins 2w, 2w+1 is in.
  // Bins 0 and 255 need the wrapped neighbours and are judged after the last word.
  logic [31:0] score_0;
  logic [31:0] score_1;
  logic [31:0] previous_1;           // score of bin 2w-1
  logic [31:0] previous_2;           // score of bin 2w-2
  logic [6:0]  word_index;
  logic        lower_peak;
  logic        upper_peak;
  logic        wrap_high_peak;       // bin 255
  logic        wrap_low_peak;        // bin 0
  logic        end_check;

  assign lower_peak = (previous_1 >= threshold) && (previous_1 > previous_2) && (previous_1 >= even_score);
  assign upper_peak = (even_score >= threshold) && (even_score > previous_1) && (even_score >= odd_score);
  assign wrap_high_peak = (previous_1 >= threshold) && (previous_1 > previous_2) && (previous_1 >= score_0);
  assign wrap_low_peak = (score_0 >= threshold) && (score_0 > previous_1) && (score_0 >= score_1);

  // The comparisons are registered before they are acted on, which adds a cycle to the
  // end of the search.
  logic       lower_hit;
  logic       upper_hit;
  logic [6:0] hit_index;
  logic       wrap_low_hit;
  logic       wrap_high_hit;
  logic       end_decide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_check <= 1'b0;
      end_decide <= 1'b0;
      coarse_done <= 1'b0;
    end else begin
      end_check <= word_valid && word_last && !data_fine;
      end_decide <= end_check;
      coarse_done <= end_decide;
    end
  end

  logic found_inside;
  logic [7:0] inside_bin;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      word_index <= '0;
    end else if (word_valid) begin
      word_index <= word_index + 7'd1;
    end
  end

  // previous_1 also serves the fine search as the left neighbour of an even bin.
  always_ff @(posedge clk) begin
    if (word_valid) begin
      previous_1 <= odd_score;
    end
    if (word_valid && !data_fine) begin
      previous_2 <= even_score;
      if (word_first) begin
        score_0 <= even_score;
        score_1 <= odd_score;
      end
    end
  end

  always_ff @(posedge clk) begin
    lower_hit <= word_valid && !data_fine && !word_first && lower_peak;
    upper_hit <= word_valid && !data_fine && !word_first && upper_peak;
    hit_index <= word_index;
    wrap_low_hit <= wrap_low_peak;
    wrap_high_hit <= wrap_high_peak;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      found_inside <= 1'b0;
      inside_bin <= '0;
    end else if (!found_inside && lower_hit) begin
      found_inside <= 1'b1;
      inside_bin <= {hit_index, 1'b0} - 8'd1;
    end else if (!found_inside && upper_hit) begin
      found_inside <= 1'b1;
      inside_bin <= {hit_index, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (end_decide) begin
      if (wrap_low_hit) begin
        coarse_found <= 1'b1;
        coarse_bin <= 8'd0;
      end else if (found_inside) begin
        coarse_found <= 1'b1;
        coarse_bin <= inside_bin;
      end else if (wrap_high_hit) begin
        coarse_found <= 1'b1;
        coarse_bin <= 8'd255;
      end else begin
        coarse_found <= 1'b0;
        coarse_bin <= 8'd0;
      end
    end
  end

  // FINE PEAK
  // The first maximum wins. Its left and right neighbours are kept for the interpolation,
  // the right one arriving with the next word when the maximum is an odd bin.
  logic [31:0] best;
  logic [31:0] best_left;
  logic [31:0] best_right;
  logic [5:0]  best_bin;
  logic        right_pending;
  logic        even_above;
  logic        odd_above_best;
  logic        odd_above_even;
  logic        odd_wins;
  logic        even_wins;

  assign even_above = even_score > best;
  assign odd_above_best = odd_score > best;
  assign odd_above_even = odd_score > even_score;
  assign odd_wins = even_above ? odd_above_even : odd_above_best;
  assign even_wins = even_above && !odd_wins;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      fine_last_seen <= 1'b0;
      right_pending <= 1'b0;
      best_bin <= '0;
    end else if (word_valid && data_fine) begin
      fine_last_seen <= word_last;
      if (word_first) begin
        best <= even_score;
        best_bin <= 6'd0;
        best_left <= '0;
        if (odd_above_even) begin
          best <= odd_score;
          best_bin <= 6'd1;
          best_left <= even_score;
          right_pending <= 1'b1;
        end else begin
          best_right <= odd_score;
          right_pending <= 1'b0;
        end
      end else if (odd_wins) begin
        best <= odd_score;
        best_bin <= {word_index[4:0], 1'b1};
        best_left <= even_score;
        right_pending <= 1'b1;
      end else if (even_wins) begin
        best <= even_score;
        best_bin <= {word_index[4:0], 1'b0};
        best_left <= previous_1;
        best_right <= odd_score;
        right_pending <= 1'b0;
      end else if (right_pending) begin
        best_right <= even_score;
        right_pending <= 1'b0;
      end
    end
  end

  // INTERPOLATION
  logic [33:0] denominator;             // 2 centre - left - right
  logic        flat;                   // zero denominator
  logic [33:0] remainder;
  logic [6:0]  quotient;
  logic        negative;
  logic        edge_bin;
  logic signed [33:0] difference;
  logic [32:0] difference_size;

  assign difference = $signed({2'b00, best_right}) - $signed({2'b00, best_left});
  assign difference_size = difference[33] ? 33'(-difference) : difference[32:0];
  assign edge_bin = (best_bin == 6'd0) || (best_bin == 6'd63);
  assign denominator = {1'b0, best, 1'b0} - {2'b00, best_left} - {2'b00, best_right};

  // The remainder is doubled after each step against a fixed divisor, so each step is one
  // compare and one subtract. Away from the edge bins |diff| <= den, so the remainder
  // stays below twice the divisor and fits 34 bits.
  logic [33:0] divisor;
  logic [33:0] reduced;

  assign reduced = (remainder >= divisor) ? remainder - divisor : remainder;

  always_ff @(posedge clk) begin
    if (state == FINE_END) begin
      divisor <= denominator;
      negative <= difference[33];
      remainder <= {1'b0, difference_size};
      quotient <= '0;
      divide_count <= 3'd6;
    end else if (state == DIVIDE) begin
      if (divide_count == 3'd6) begin
        flat <= (divisor == '0);
      end
      divide_count <= divide_count - 3'd1;
      quotient <= {quotient[5:0], remainder >= divisor};
      remainder <= {reduced[32:0], 1'b0};
    end
  end

  // RESULT WORD
  logic [5:0]  size;
  logic signed [6:0] fraction;
  logic [17:0] delay;

  assign size = 6'((7'(quotient) + 7'd1) >> 1);
  always_comb begin
    if (edge_bin || flat) begin
      fraction = '0;
    end else if (negative) begin
      fraction = -$signed({1'b0, size});
    end else if (size == 6'd32) begin
      fraction = 7'sd31;
    end else begin
      fraction = $signed({1'b0, size});
    end
  end

  assign delay = ({4'd0, coarse_bin - 8'd2, 6'd0} << 4) + {6'd0, best_bin, 6'd0} + {{11{fraction[6]}}, fraction};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_done <= 1'b0;
    end else begin
      result_done <= (state == FINISH);
    end
  end

  // The result word leaves the solver through the clamps, so it is reset to keep it known
  // after power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= '0;
    end else if (state == FINISH) begin
      result[17:0] <= coarse_found ? delay : 18'd0;
      result[25:18] <= coarse_found ? coarse_bin : 8'd0;
      result[31:26] <= coarse_found ? best_bin : 6'd0;
      result[34:32] <= d;
      result[35] <= coarse_found;
      result[39:36] <= 4'd0;
      result[45:40] <= shift;
      result[63:46] <= coarse_found ? best[31:14] : 18'd0;
    end
  end

endmodule
