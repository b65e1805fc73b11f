// Covariance phase: smoothed sums on the array, forward-backward sum, normalization and packing.
module toa_cov
  import toa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,            // pulse, every write has completed
  output logic [5:0]  shift,           // normalization shift of the last job

  // CAPTURE SRAM READ PORT
  output logic         csi_rd_en,
  output logic [5:0]   csi_rd_addr,
  input  logic [255:0] csi_rd_data,

  // ARRAY
  output logic [LANES-1:0][3:0]  cov_op,
  output logic [LANES-1:0][23:0] cov_x_re,
  output logic [LANES-1:0][23:0] cov_x_im,
  output logic [LANES-1:0][17:0] cov_y_re,
  output logic [LANES-1:0][17:0] cov_y_im,
  input  logic [LANES-1:0][47:0] result_re,
  input  logic [LANES-1:0][47:0] result_im,

  // COVARIANCE BANKS
  output logic [1:0]       cov_rd_en,
  output logic [1:0][6:0]  cov_rd_addr,
  input  logic [1:0][63:0] cov_rd_data,
  output logic [1:0]       cov_wr_en,
  output logic [1:0][6:0]  cov_wr_addr,
  output logic [1:0][63:0] cov_wr_data,

  // EIGENVECTOR BANKS
  output logic [1:0]       eig_wr_en,
  output logic [1:0][6:0]  eig_wr_addr,
  output logic [1:0][63:0] eig_wr_data,

  // DIAGONAL FILE
  output logic        diag_load_en,
  output logic [3:0]  diag_load_index,
  output logic [23:0] diag_load_data
);

  localparam int CHAINS = 4;

  if (LANES < CHAINS) begin : g_lanes_check
    $error("the covariance takes one lane a receive chain and needs at least four lanes");
  end

  typedef enum logic [2:0] {
    IDLE,
    ROW,
    CORRECTION,
    DRAIN,
    SUM,
    SUM_DRAIN,
    NORMALIZE,
    FINISH
  } state_t;

  state_t state;
  logic [3:0] drain_count;
  logic       sum_issue_end;
  logic       normalize_issue_end;

  // READ TAGS
  typedef enum logic [2:0] {
    READ_NONE,
    READ_A,
    READ_B,
    READ_PRIME,
    READ_STREAM
  } read_kind_t;

  typedef struct packed {
    read_kind_t kind;
    logic       odd_tone;        // tone in the upper half of the word
    logic       odd_lag;
    logic       field;
    logic       outer;           // tone 49 + i or 49 + j
    logic       first;           // first product of a sum
    logic       last;            // last product of a sum
    logic       masked;          // second product of the pair is past snapshot 48
    logic       row_first;       // first entry of a correction row, j = i
    logic       row_odd;         // i of a correction is odd
  } tag_t;

  // ROW AND CORRECTION READ SEQUENCE
  logic [3:0] lag;
  logic       field;
  logic [4:0] pair;
  logic       second_read;       // B after A, or the priming read when pair is 31
  logic [3:0] row;
  logic [3:0] column;
  logic [2:0] read_step;
  tag_t       issue_tag;
  logic [5:0] issue_tone;
  logic       issue_field;
  logic       sequence_end;
  logic [4:0] lag_offset;

  assign lag_offset = 5'((lag + 4'd1) >> 1);

  always_comb begin
    issue_tag = '0;
    issue_tone = '0;
    issue_field = field;
    sequence_end = 1'b0;
    if (state == ROW) begin
      issue_tag.odd_lag = lag[0];
      issue_tag.field = field;
      issue_tag.first = (field == 1'b0) && (pair == 5'd0);
      issue_tag.last = (field == 1'b1) && (pair == 5'd24);
      issue_tag.masked = (pair == 5'd24);
      if (pair == 5'd31) begin
        issue_tag.kind = READ_PRIME;
        issue_tone = {lag_offset - 5'd1, 1'b0};
      end else if (!second_read) begin
        issue_tag.kind = READ_A;
        issue_tone = {pair, 1'b0};
      end else begin
        issue_tag.kind = READ_B;
        issue_tone = {pair + lag_offset, 1'b0};
        sequence_end = (lag == 4'd15) && (field == 1'b1) && (pair == 5'd24);
      end
    end else if (state == CORRECTION) begin
      issue_field = read_step[1];
      issue_tag.field = read_step[1];
      issue_tag.outer = !read_step[0];
      issue_tag.row_first = (row == column);
      issue_tag.row_odd = row[0];
      issue_tag.first = (read_step[1:0] == 2'd0);
      issue_tag.last = (read_step[1:0] == 2'd3);
      issue_tag.kind = READ_STREAM;
      issue_tone = read_step[0] ? {2'd0, column} : 6'(column + 6'd49);
      sequence_end = (row == 4'd14) && (read_step[1:0] == 2'd3);
      issue_tag.odd_tone = issue_tone[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      csi_rd_en <= 1'b0;
    end else begin
      csi_rd_en <= (state == ROW) || (state == CORRECTION);
      case (state)
        IDLE: begin
          if (start) begin
            state <= ROW;
          end
        end
        ROW: begin
          if (sequence_end) begin
            state <= CORRECTION;
          end
        end
        CORRECTION: begin
          if (sequence_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 4'd3) begin
            state <= SUM;
          end
        end
        SUM: begin
          if (sum_issue_end) begin
            state <= SUM_DRAIN;
          end
        end
        SUM_DRAIN: begin
          if (drain_count == 4'd7) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (normalize_issue_end) begin
            state <= FINISH;
          end
        end
        default: begin
          if (drain_count == 4'd4) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The address leaves the solver, so it is reset to keep it known after power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csi_rd_addr <= '0;
    end else begin
      csi_rd_addr <= {issue_field, issue_tone[5:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      lag <= '0;
      field <= 1'b0;
      pair <= '0;
      second_read <= 1'b0;
      row <= '0;
      column <= '0;
      read_step <= '0;
    end else if (state == ROW) begin
      if (pair == 5'd31) begin
        pair <= '0;
      end else if (!second_read) begin
        second_read <= 1'b1;
      end else begin
        second_read <= 1'b0;
        if (pair == 5'd24) begin
          field <= !field;
          if (field) begin
            lag <= lag + 4'd1;
          end
          // Odd lags start with a priming read of the word before the first B word.
          pair <= (field ? !lag[0] : lag[0]) ? 5'd31 : 5'd0;
        end else begin
          pair <= pair + 5'd1;
        end
      end
    end else if (state == CORRECTION) begin
      read_step <= read_step + 3'd1;
      if (read_step[1:0] == 2'd3) begin
        read_step <= '0;
        if (column == 4'd14) begin
          row <= row + 4'd1;
          column <= row + 4'd1;
        end else begin
          column <= column + 4'd1;
        end
      end
    end
  end

  // The read data returns two cycles after the address and is registered once more,
  // so a tag travels three stages before its data is in data_word.
  tag_t         tag_pipe [3];
  logic [255:0] data_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        tag_pipe[stage] <= '0;
      end
    end else begin
      tag_pipe[0] <= ((state == ROW) || (state == CORRECTION)) ? issue_tag : '0;
      tag_pipe[1] <= tag_pipe[0];
      tag_pipe[2] <= tag_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    data_word <= csi_rd_data;
  end

  function automatic logic [23:0] tone_of(input logic [255:0] word, input int chain, input logic upper);
    tone_of = upper ? word[64 * chain + 24 +: 24] : word[64 * chain +: 24];
  endfunction

  // OPERANDS
  // The row sums keep both tones of word A in slots 0 and 1, the upper tone of the last B word
  // in slot 2 and the second coefficient of a pair in slot 3. The corrections keep the four
  // tones of their row in the same registers by the half of the word they came from: field 0
  // in slots 0 (lower) and 1 (upper), field 1 in slots 3 (lower) and 2 (upper). So only
  // slot 3 chooses a half. The outer tone 49 + i is in the upper half when i is even.
  tag_t        data_tag;
  logic [23:0] operand [CHAINS][4];
  logic [3:0]  operand_load;
  logic        stash_upper;
  logic        stash_valid;
  logic        stash_last;

  assign data_tag = tag_pipe[2];

  // The first entry of a row, j = i, reads exactly the tones that the rest of the row
  // holds, so they are kept from its reads and no separate reads are needed.
  logic held_load;

  assign held_load = data_tag.row_first;

  function automatic logic [1:0] held_slot(input logic field_value, input logic upper);
    held_slot = {field_value, field_value ^ upper};
  endfunction

  always_comb begin
    operand_load = '0;
    case (data_tag.kind)
      READ_A: begin
        operand_load[1:0] = 2'b11;
      end
      READ_B: begin
        operand_load[3:2] = 2'b11;
      end
      READ_PRIME: begin
        operand_load[2] = 1'b1;
      end
      READ_STREAM: begin
        operand_load[held_slot(data_tag.field, data_tag.odd_tone)] = held_load;
      end
      default: begin
      end
    endcase
  end

  assign stash_upper = (data_tag.kind == READ_B) && !data_tag.odd_lag;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (operand_load[0]) begin
        operand[c][0] <= tone_of(data_word, c, 1'b0);
      end
      if (operand_load[1]) begin
        operand[c][1] <= tone_of(data_word, c, 1'b1);
      end
      if (operand_load[2]) begin
        operand[c][2] <= tone_of(data_word, c, 1'b1);
      end
      if (operand_load[3]) begin
        operand[c][3] <= tone_of(data_word, c, stash_upper);
      end
    end
  end

  logic        active_next;
  logic        first_next;
  logic [23:0] x_next [CHAINS];
  logic        negate_next;
  logic [23:0] y_next [CHAINS];
  logic        capture_next;

  always_comb begin
    active_next = 1'b0;
    first_next = 1'b0;
    negate_next = 1'b0;
    capture_next = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      x_next[c] = operand[c][1];
      y_next[c] = operand[c][3];
    end
    if (data_tag.kind == READ_B) begin
      for (int c = 0; c < CHAINS; c++) begin
        x_next[c] = operand[c][0];
        y_next[c] = data_tag.odd_lag ? operand[c][2] : tone_of(data_word, c, 1'b0);
      end
      active_next = 1'b1;
      first_next = data_tag.first;
      capture_next = data_tag.last;
    end else if (data_tag.kind == READ_STREAM) begin
      for (int c = 0; c < CHAINS; c++) begin
        x_next[c] = held_load ? tone_of(data_word, c, data_tag.odd_tone)
                              : operand[c][held_slot(data_tag.field, data_tag.outer ^ data_tag.row_odd)];
        y_next[c] = tone_of(data_word, c, data_tag.odd_tone);
      end
      active_next = 1'b1;
      first_next = data_tag.first;
      negate_next = !data_tag.outer;
      capture_next = data_tag.last;
    end else if (stash_valid) begin
      active_next = 1'b1;
      capture_next = stash_last;
    end
  end

  // The second product of a pair uses the upper tone of A, which stays in slot 1 for one
  // more cycle, and for an odd lag the lower tone of the B word just read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_valid <= 1'b0;
    end else begin
      stash_valid <= (data_tag.kind == READ_B) && !data_tag.masked;
    end
  end

  always_ff @(posedge clk) begin
    stash_last <= data_tag.last;
  end

  // Every chain's lane takes the same operation, so one set of flags drives all of them.
  logic op_active;
  logic op_first;
  logic op_negated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_active <= 1'b0;
      op_first <= 1'b0;
      op_negated <= 1'b0;
    end else begin
      op_active <= active_next;
      op_first <= active_next && first_next;
      op_negated <= active_next && negate_next;
    end
  end

  // The subtracted term of a correction, -x conj(y), is issued as x times (-re(y), im(y))
  // on the lane's plain multiply-accumulate, so only one component is negated. It needs
  // 13 bits because -(-2048) does not fit the 12-bit sample. A subtracted term never starts
  // its sum. The ports take the sign extension of the registers.
  logic [11:0] x_re [CHAINS];
  logic [11:0] x_im [CHAINS];
  logic [12:0] y_re [CHAINS];
  logic [11:0] y_im [CHAINS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      x_re[c] <= x_next[c][11:0];
      x_im[c] <= x_next[c][23:12];
      y_re[c] <= negate_next ? 13'(-$signed({y_next[c][11], y_next[c][11:0]})) : {y_next[c][11], y_next[c][11:0]};
      y_im[c] <= y_next[c][23:12];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_port
    if (lane < CHAINS) begin : g_chain
      assign cov_op[lane] = !op_active ? OP_NOP
                          : op_negated ? OP_MAC
                          : op_first ? OP_MAC_CONJ_FIRST : OP_MAC_CONJ;
      assign cov_x_re[lane] = 24'($signed(x_re[lane]));
      assign cov_x_im[lane] = 24'($signed(x_im[lane]));
      assign cov_y_re[lane] = 18'($signed(y_re[lane]));
      assign cov_y_im[lane] = 18'($signed(y_im[lane]));
    end else begin : g_idle
      assign cov_op[lane] = OP_NOP;
      assign cov_x_re[lane] = '0;
      assign cov_x_im[lane] = '0;
      assign cov_y_re[lane] = '0;
      assign cov_y_im[lane] = '0;
    end
  end

  // LANE RESULTS
  logic [LANE_LATENCY:0] capture_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pipe <= '0;
    end else begin
      capture_pipe <= {capture_pipe[LANE_LATENCY-1:0], capture_next};
    end
  end

  // Stage 0 of capture_pipe is the operation cycle, so the result is in at stage LANE_LATENCY.
  logic               result_take;
  logic               result_correction;
  logic [3:0]         result_row;
  logic [3:0]         result_column;
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;

  assign result_take = capture_pipe[LANE_LATENCY];

  // Results come in the order of their sums: the 16 row sums by lag, then the corrections
  // by row and column. So the entry of each is counted here rather than carried along.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      result_correction <= 1'b0;
      result_row <= '0;
      result_column <= '0;
    end else if (result_take) begin
      if (!result_correction) begin
        result_correction <= (result_row == 4'd15);
        result_row <= result_row + 4'd1;
      end else if (result_column == 4'd14) begin
        result_row <= result_row + 4'd1;
        result_column <= result_row + 4'd1;
      end else begin
        result_column <= result_column + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_re <= $signed(result_re[0][35:0]) + $signed(result_re[1][35:0]) + $signed(result_re[2][35:0]) + $signed(result_re[3][35:0]);
    sum_im <= $signed(result_im[0][35:0]) + $signed(result_im[1][35:0]) + $signed(result_im[2][35:0]) + $signed(result_im[3][35:0]);
  end

  // SUM READS
  // Diagonal lag = j - i lies in bank lag mod 2, with positions 0 to last = 15 - lag.
  // Position 0 is the first-row sum, kept at an unused lower-triangle address with re in
  // bank 0 and im in bank 1. Position p adds the correction stored at {p, p + lag}. The
  // inner half, positions 0 to middle = last / 2, builds the running sum R. The outer half
  // then steps the forward-backward sum F outwards, one mirrored pair every two cycles: it
  // adds the correction of the upper position, subtracts the one above the lower position,
  // and writes F to both. An odd diagonal writes 2R at its middle first, and an even one
  // starts the outer half from 2R plus the first upper correction.
  logic [3:0] sum_lag;
  logic       sum_outer;          // outer half of the diagonal
  logic [3:0] position;           // inner position, or upper position of the outer half
  logic       sum_wait;           // second cycle of an outer pair
  logic [3:0] last_position;
  logic [3:0] middle;
  logic [3:0] mirror;
  logic       middle_entry;       // odd diagonal, its middle entry is its own mirror
  logic       outer_start;        // first pair of an even diagonal

  assign last_position = 4'd15 - sum_lag;
  assign middle = {1'b0, last_position[3:1]};
  assign mirror = last_position - position;
  assign middle_entry = !sum_outer && !last_position[0] && (position == middle);
  assign outer_start = sum_outer && (mirror + 4'd1 == position);
  assign sum_issue_end = (state == SUM) && !sum_outer && (sum_lag == 4'd15);

  function automatic logic [6:0] row_sum_address(input logic [3:0] lag_value);
    row_sum_address = {2'b11, lag_value[3:2], 1'b0, lag_value[1:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (state != DRAIN && state != SUM_DRAIN && state != FINISH) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state != SUM) begin
      sum_lag <= '0;
      sum_outer <= 1'b0;
      position <= '0;
      sum_wait <= 1'b0;
    end else if (!sum_outer) begin
      if (position != middle) begin
        position <= position + 4'd1;
      end else if (last_position == 4'd0) begin
        position <= '0;
        sum_lag <= sum_lag + 4'd1;
      end else begin
        position <= position + 4'd1;
        sum_outer <= 1'b1;
      end
    end else if (!sum_wait) begin
      sum_wait <= 1'b1;
    end else begin
      sum_wait <= 1'b0;
      if (position == last_position) begin
        position <= '0;
        sum_outer <= 1'b0;
        sum_lag <= sum_lag + 4'd1;
      end else begin
        position <= position + 4'd1;
      end
    end
  end

  // The lower read of a pair fetches the word that the previous pair, or the middle entry,
  // writes next. The read reaches the bank at least one cycle before that write, so it
  // returns the correction. The first pair of an even diagonal has no lower read and is
  // final after its upper one.
  logic       sum_read;
  logic [3:0] read_position;

  assign read_position = sum_wait ? mirror + 4'd1 : position;
  assign sum_read = (state == SUM) && !(sum_wait && outer_start);

  // BANK READS
  logic [1:0]      normalize_read;
  logic [6:0]      normalize_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_rd_en <= '0;
    end else if (sum_read) begin
      if (read_position == 4'd0) begin
        cov_rd_en <= 2'b11;
      end else begin
        cov_rd_en <= sum_lag[0] ? 2'b10 : 2'b01;
      end
    end else begin
      cov_rd_en <= normalize_read;
    end
  end

  // Both banks always read one address, so a single register drives them.
  logic [6:0] read_address;

  always_ff @(posedge clk) begin
    if (state == SUM) begin
      read_address <= (read_position == 4'd0)
          ? row_sum_address(sum_lag)
          : {read_position, 3'((read_position + sum_lag) >> 1)};
    end else begin
      read_address <= normalize_address;
    end
  end

  assign cov_rd_addr[0] = read_address;
  assign cov_rd_addr[1] = read_address;

  // The bank words are registered once for both the sums and the normalization, to keep
  // the bank's read time off the adders.
  logic [1:0][63:0] bank_word;

  always_ff @(posedge clk) begin
    bank_word <= cov_rd_data;
  end

  // RUNNING AND FORWARD-BACKWARD SUMS
  // Stage 0 has the read in flight, stage 1 has the word on cov_rd_data and stage 2 in
  // bank_word, where it is added.
  logic            step_valid [3];
  logic            step_start [3];
  logic            step_twice [3];      // base is 2R
  logic            step_double [3];     // result is doubled, the middle entry 2R
  logic            step_subtract [3];
  logic            step_final [3];      // result is a forward-backward sum
  logic            step_bank [3];
  logic [3:0]      step_position [3];
  logic [3:0]      step_lag [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        step_valid[stage] <= 1'b0;
        step_final[stage] <= 1'b0;
      end
    end else begin
      step_valid[0] <= sum_read;
      step_final[0] <= (state == SUM) && (middle_entry || (sum_wait != outer_start));
      for (int stage = 1; stage < 3; stage++) begin
        step_valid[stage] <= step_valid[stage - 1];
        step_final[stage] <= step_final[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    step_start[0] <= !sum_outer && (position == 4'd0);
    step_twice[0] <= outer_start;
    step_double[0] <= middle_entry;
    step_subtract[0] <= sum_wait;
    step_bank[0] <= sum_lag[0];
    step_position[0] <= position;
    step_lag[0] <= sum_lag;
    for (int stage = 1; stage < 3; stage++) begin
      step_start[stage] <= step_start[stage - 1];
      step_twice[stage] <= step_twice[stage - 1];
      step_double[stage] <= step_double[stage - 1];
      step_subtract[stage] <= step_subtract[stage - 1];
      step_bank[stage] <= step_bank[stage - 1];
      step_position[stage] <= step_position[stage - 1];
      step_lag[stage] <= step_lag[stage - 1];
    end
  end

  logic [63:0]        step_word;
  logic signed [35:0] addend_re;
  logic signed [35:0] addend_im;
  logic signed [35:0] base_re;
  logic signed [35:0] base_im;
  logic signed [35:0] total_re;
  logic signed [35:0] total_im;
  logic signed [35:0] next_re;
  logic signed [35:0] next_im;
  logic signed [35:0] running_re;
  logic signed [35:0] running_im;

  assign step_word = step_bank[2] ? bank_word[1] : bank_word[0];

  always_comb begin
    if (step_start[2]) begin
      addend_re = 36'($signed(bank_word[0][34:0]));
      addend_im = 36'($signed(bank_word[1][34:0]));
      base_re = '0;
      base_im = '0;
    end else begin
      addend_re = 36'($signed(step_word[31:0]));
      addend_im = 36'($signed(step_word[63:32]));
      base_re = step_twice[2] ? running_re <<< 1 : running_re;
      base_im = step_twice[2] ? running_im <<< 1 : running_im;
    end
    total_re = base_re + (addend_re ^ {36{step_subtract[2]}}) + 36'(step_subtract[2]);
    total_im = base_im + (addend_im ^ {36{step_subtract[2]}}) + 36'(step_subtract[2]);
    next_re = step_double[2] ? total_re <<< 1 : total_re;
    next_im = step_double[2] ? total_im <<< 1 : total_im;
  end

  always_ff @(posedge clk) begin
    if (step_valid[2]) begin
      running_re <= next_re;
      running_im <= next_im;
    end
  end

  // TEMPORARY WORDS
  // The shift is not known until the last sum, so each sum is stored exactly until a
  // component of 2^22 or more has been seen, and floor-shifted by 3 with bit 62 set from
  // then on. A set bit guarantees a final shift of at least 4, which keeps the rounding
  // exact. The bit length of the largest component is that of the OR of all of them.
  // Only bits 19 and up of a magnitude can set the shift, so only those are formed: for a
  // negative v, |v| >> 19 is ~v >> 19, plus one when the low 19 bits of v are zero.
  logic               store_valid;
  logic [3:0]         store_mirror;
  logic [3:0]         store_lag;
  logic signed [35:0] store_re;
  logic signed [35:0] store_im;
  logic [15:0]        size_re;          // |re| >> 19
  logic [15:0]        size_im;
  logic [15:0]        largest;
  logic               shifted_seen;
  logic               shifted_mode;
  logic [63:0]        temporary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= step_final[2];
    end
  end

  always_ff @(posedge clk) begin
    if (step_final[2]) begin
      store_mirror <= 4'd15 - step_lag[2] - step_position[2];
      store_lag <= step_lag[2];
      store_re <= next_re;
      store_im <= next_im;
    end
  end

  function automatic logic [15:0] magnitude_high(input logic signed [35:0] value);
    magnitude_high = value[35] ? ~value[34:19] + 16'(value[18:0] == '0) : value[34:19];
  endfunction

  assign size_re = magnitude_high(store_re);
  assign size_im = magnitude_high(store_im);
  assign shifted_mode = shifted_seen || (size_re[15:3] != '0) || (size_im[15:3] != '0);

  always_comb begin
    if (shifted_mode) begin
      temporary = {1'b0, 1'b1, store_im[33:3], store_re[33:3]};
    end else begin
      temporary = {1'b0, 1'b0, store_im[30:0], store_re[30:0]};
    end
  end

  // The mirror write of a pair follows one cycle later from the same store registers,
  // which hold because the next sum is final two cycles later at the earliest.
  logic        pending_valid;

  function automatic logic [6:0] entry_address(input logic [3:0] i, input logic [3:0] lag_value);
    logic [4:0] j;
    j = {1'b0, i} + {1'b0, lag_value};
    entry_address = {i, j[3:1]};
  endfunction

  // WRITES
  // Row sums and corrections come from the lane results. A forward-backward sum goes to
  // position p first and to its mirror one cycle later. Normalization writes back in place.
  // The write data is formed in the cycle of the write from registers that hold through
  // it, so enable, address and source are registered one cycle ahead of the data.
  typedef enum logic [1:0] {
    WRITE_ROW,                    // re to bank 0, im to bank 1
    WRITE_CORRECTION,
    WRITE_TEMPORARY,
    WRITE_NORMALIZED
  } write_source_t;

  logic [1:0]       normalize_write;
  logic [6:0]       normalize_write_address;
  logic [1:0][63:0] normalize_word;
  write_source_t    write_source;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      largest <= '0;
      shifted_seen <= 1'b0;
    end else if (store_valid) begin
      largest <= largest | size_re | size_im;
      shifted_seen <= shifted_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_wr_en <= '0;
      pending_valid <= 1'b0;
    end else begin
      cov_wr_en <= '0;
      pending_valid <= 1'b0;
      if (result_take && !result_correction) begin
        cov_wr_en <= 2'b11;
      end else if (result_take) begin
        cov_wr_en[result_row[0] ^ result_column[0]] <= 1'b1;
      end else if (step_final[2]) begin
        cov_wr_en[step_lag[2][0]] <= 1'b1;
        pending_valid <= !step_double[2];
      end else if (pending_valid) begin
        cov_wr_en[store_lag[0]] <= 1'b1;
      end else begin
        cov_wr_en <= normalize_write;
      end
    end
  end

  logic [4:0] correction_column;

  assign correction_column = {1'b0, result_column} + 5'd1;

  // Both banks always write one address.
  logic [6:0] write_address;

  always_ff @(posedge clk) begin
    if (result_take && !result_correction) begin
      write_address <= row_sum_address(result_row);
      write_source <= WRITE_ROW;
    end else if (result_take) begin
      write_address <= {result_row + 4'd1, correction_column[3:1]};
      write_source <= WRITE_CORRECTION;
    end else if (step_final[2]) begin
      write_address <= entry_address(step_position[2], step_lag[2]);
      write_source <= WRITE_TEMPORARY;
    end else if (pending_valid) begin
      write_address <= entry_address(store_mirror, store_lag);
      write_source <= WRITE_TEMPORARY;
    end else begin
      write_address <= normalize_write_address;
      write_source <= WRITE_NORMALIZED;
    end
  end

  assign cov_wr_addr[0] = write_address;
  assign cov_wr_addr[1] = write_address;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      case (write_source)
        WRITE_ROW: cov_wr_data[bank] = (bank == 0) ? 64'($signed(sum_re)) : 64'($signed(sum_im));
        WRITE_CORRECTION: cov_wr_data[bank] = {sum_im[31:0], sum_re[31:0]};
        WRITE_TEMPORARY: cov_wr_data[bank] = temporary;
        default: cov_wr_data[bank] = normalize_word[bank];
      endcase
    end
  end

  // SHIFT
  // The shift is max(0, bitlen(m) - 19), which is the bit length of m >> 19.
  logic [5:0] length;

  always_comb begin
    length = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (largest[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SUM_DRAIN) begin
      shift <= length;
    end
  end

  // NORMALIZATION
  // Addresses {i, a} with a from i/2 to 7 hold every upper entry: bank b has column
  // 2a + ((i + b) mod 2), which is an entry when it is at least i.
  logic [3:0] normalize_row;
  logic [2:0] normalize_pair;
  logic       normalize_active;

  assign normalize_active = (state == NORMALIZE);
  assign normalize_issue_end = normalize_active && (normalize_row == 4'd15) && (normalize_pair == 3'd7);
  assign normalize_address = {normalize_row, normalize_pair};

  always_ff @(posedge clk) begin
    if (!normalize_active) begin
      normalize_row <= '0;
      normalize_pair <= '0;
    end else if (normalize_pair == 3'd7) begin
      normalize_row <= normalize_row + 4'd1;
      normalize_pair <= 3'((normalize_row + 4'd1) >> 1);
    end else begin
      normalize_pair <= normalize_pair + 3'd1;
    end
  end

  logic [1:0] entry_present;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      entry_present[bank] = ({normalize_pair, normalize_row[0] ^ bank[0]} >= normalize_row);
    end
  end

  assign normalize_read = normalize_active ? entry_present : 2'b00;

  // Stage 2 shifts the bank word right by one place less than the final shift, and stage 3
  // drops the last bit and adds it back as a carry, which is the rounding (v + 2^(s-1)) >> s.
  // A word with the stored flag set takes a shift of 3 less.
  logic [1:0]  round_valid [4];
  logic [6:0]  round_address [4];
  logic        round_diagonal [4];
  logic [4:0]  shift_less_three;

  assign normalize_write = round_valid[2];
  assign normalize_write_address = round_address[2];

  assign shift_less_three = 5'(shift - 6'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        round_valid[stage] <= '0;
      end
    end else begin
      round_valid[0] <= normalize_read;
      for (int stage = 1; stage < 4; stage++) begin
        round_valid[stage] <= round_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    round_address[0] <= normalize_address;
    round_diagonal[0] <= (normalize_pair == normalize_row[3:1]) && normalize_active;
    for (int stage = 1; stage < 4; stage++) begin
      round_address[stage] <= round_address[stage - 1];
      round_diagonal[stage] <= round_diagonal[stage - 1];
    end
  end

  // The largest component has at most 35 bits, so the shift is at most 16 and its low
  // five bits are the whole amount.
  logic [1:0][4:0]  round_amount;
  logic [1:0][24:0] scaled_re;
  logic [1:0][24:0] scaled_im;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      round_amount[bank] = bank_word[bank][62] ? shift_less_three : shift[4:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      scaled_re[bank] <= 25'($signed({bank_word[bank][30:0], 1'b0}) >>> round_amount[bank]);
      scaled_im[bank] <= 25'($signed({bank_word[bank][61:31], 1'b0}) >>> round_amount[bank]);
    end
  end

  logic [1:0][23:0] normalized_re;
  logic [1:0][23:0] normalized_im;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      normalized_re[bank] = scaled_re[bank][24:1] + 24'(scaled_re[bank][0]);
      normalized_im[bank] = scaled_im[bank][24:1] + 24'(scaled_im[bank][0]);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      normalize_word[bank] = {16'd0, normalized_im[bank], normalized_re[bank]};
    end
  end

  // Diagonal entries are in bank 0. The file takes them in the cycle of their write.
  assign diag_load_en = round_valid[3][0] && round_diagonal[3];
  assign diag_load_index = round_address[3][6:3];
  assign diag_load_data = normalized_re[0];

  // IDENTITY
  // V = identity is written while the diagonal sums run, not during the accumulation,
  // so the eigenvector banks stay idle while the capture SRAMs and the array are busiest.
  // The count is the address, and it stops at 128.
  logic [7:0] identity_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      identity_count <= 8'd128;
    end else if ((state == DRAIN) && (drain_count == 4'd0)) begin
      identity_count <= '0;
    end else if (!identity_count[7]) begin
      identity_count <= identity_count + 8'd1;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      eig_wr_en[bank] = !identity_count[7];
      eig_wr_addr[bank] = identity_count[6:0];
      eig_wr_data[bank] = {41'd0, ({identity_count[2:0], bank[0]} == identity_count[6:3]), 22'd0};
    end
  end

  // DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (state == FINISH) && (drain_count == 4'd4);
    end
  end

`ifndef SYNTHESIS
  // CHECKS FROM THE FIRST RESET ON
  // The solver registers its reset, so for the first edge after power-up the unit runs from
  // its power-up state with no reset seen yet. The checks start once the reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // BANK PORT CHECK
  // Both ports of a bank take their enable and address from these registers at the same
  // edge, with no register between. No read may meet a write of its word at that edge, so that
  // no result depends on what the register file returns then. At the nearest, the lower read
  // of an outer pair comes one cycle before its word's write.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port_check
    bank_read_apart_from_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      cov_rd_en[bank] && cov_wr_en[bank] |-> cov_rd_addr[bank] != cov_wr_addr[bank])
      else $error("covariance bank %0d read and written at word %0d in one cycle", bank,
              $sampled(cov_wr_addr[bank]));
  end

  // BANK WORD ORDER CHECK
  // A shadow of both banks counts the unit's writes to each word since the job's start, taken
  // from the write ports alone. A word's first write is its first-row sum or correction and its
  // second the forward-backward sum, except in row 0, which has no correction. The sums must
  // read a word of rows 1 to 15 after exactly one write, and normalization an entry right after
  // its forward-backward sum. The phase of a read is the unit's state when the read reaches the
  // bank, so that a read that comes a few cycles late is still judged by its own phase.
  logic [1:0] word_writes [2][128];
  logic       sum_reading;
  logic       normalize_reading;

  assign sum_reading = (state == SUM) || (state == SUM_DRAIN);
  assign normalize_reading = (state == NORMALIZE) || (state == FINISH);

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n || start) begin
        for (int address = 0; address < 128; address++)
          word_writes[bank][address] <= '0;
      end else if (cov_wr_en[bank] && word_writes[bank][cov_wr_addr[bank]] != 2'd3) begin
        word_writes[bank][cov_wr_addr[bank]] <= word_writes[bank][cov_wr_addr[bank]] + 2'd1;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_order_check
    logic [1:0] writes_before;
    logic       first_row;

    assign writes_before = word_writes[bank][cov_rd_addr[bank]];
    assign first_row = cov_rd_addr[bank][6:3] == 4'd0;

    bank_sum_read_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      cov_rd_en[bank] && sum_reading |-> !first_row && writes_before == 2'd1)
      else $error("covariance bank %0d word %0d read out of order by the sums, after %0d of its writes", bank,
              $sampled(cov_rd_addr[bank]), $sampled(writes_before));

    bank_other_read_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      cov_rd_en[bank] && !sum_reading |-> normalize_reading && writes_before == (first_row ? 2'd1 : 2'd2))
      else $error("covariance bank %0d word %0d read out of order outside the sums, after %0d of its writes",
              bank, $sampled(cov_rd_addr[bank]), $sampled(writes_before));
  end
`endif

endmodule
