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
    logic [3:0] row;             // lag, or i of a correction
    logic [3:0] column;          // j of a correction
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
      issue_tag.row = lag;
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
      issue_tag.row = row;
      issue_tag.column = column;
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

  function automatic logic [23:0] widen_data(input logic [11:0] value);
    widen_data = {{12{value[11]}}, value};
  endfunction

  function automatic logic [17:0] widen_coefficient(input logic [11:0] value);
    widen_coefficient = {{6{value[11]}}, value};
  endfunction

  // OPERANDS
  tag_t        data_tag;
  logic [23:0] a_tone [CHAINS][2];
  logic [23:0] previous_b_upper [CHAINS];
  logic [23:0] held [CHAINS][4];          // {field, outer}
  logic [23:0] stash_y [CHAINS];
  logic        stash_valid;
  logic        stash_last;
  logic [3:0]  stash_row;

  assign data_tag = tag_pipe[2];

  // The first entry of a row, j = i, reads exactly the tones that the rest of the row
  // holds, so they are kept from its reads and no separate reads are needed.
  logic held_load;

  assign held_load = (data_tag.row == data_tag.column);

  logic [LANES-1:0][3:0]  op_next;
  logic [23:0] x_next [CHAINS];
  logic        x_negate_next;
  logic [23:0] y_next [CHAINS];
  logic        capture_next;
  logic [3:0]  capture_row_next;
  logic [3:0]  capture_column_next;

  always_comb begin
    op_next = '0;
    x_negate_next = 1'b0;
    capture_next = 1'b0;
    capture_row_next = data_tag.row;
    capture_column_next = data_tag.column;
    for (int c = 0; c < CHAINS; c++) begin
      x_next[c] = a_tone[c][1];
      y_next[c] = stash_y[c];
    end
    if (data_tag.kind == READ_B) begin
      for (int c = 0; c < CHAINS; c++) begin
        x_next[c] = a_tone[c][0];
        y_next[c] = data_tag.odd_lag ? previous_b_upper[c] : tone_of(data_word, c, 1'b0);
        op_next[c] = data_tag.first ? OP_MAC_CONJ_FIRST : OP_MAC_CONJ;
      end
      capture_next = data_tag.last;
    end else if (data_tag.kind == READ_STREAM) begin
      for (int c = 0; c < CHAINS; c++) begin
        x_next[c] = held_load ? tone_of(data_word, c, data_tag.odd_tone) : held[c][{data_tag.field, data_tag.outer}];
        y_next[c] = tone_of(data_word, c, data_tag.odd_tone);
        op_next[c] = data_tag.first ? OP_MAC_CONJ_FIRST : OP_MAC_CONJ;
      end
      x_negate_next = !data_tag.outer;
      capture_next = data_tag.last;
    end else if (stash_valid) begin
      for (int c = 0; c < CHAINS; c++) begin
        op_next[c] = OP_MAC_CONJ;
      end
      capture_next = stash_last;
      capture_row_next = stash_row;
    end
  end

  always_ff @(posedge clk) begin
    case (data_tag.kind)
      READ_A: begin
        for (int c = 0; c < CHAINS; c++) begin
          a_tone[c][0] <= tone_of(data_word, c, 1'b0);
          a_tone[c][1] <= tone_of(data_word, c, 1'b1);
        end
      end
      READ_B,
      READ_PRIME: begin
        for (int c = 0; c < CHAINS; c++) begin
          previous_b_upper[c] <= tone_of(data_word, c, 1'b1);
        end
      end
      READ_STREAM: begin
        if (held_load) begin
          for (int c = 0; c < CHAINS; c++) begin
            held[c][{data_tag.field, data_tag.outer}] <= tone_of(data_word, c, data_tag.odd_tone);
          end
        end
      end
      default: begin
      end
    endcase
  end

  // The second product of a pair uses the upper tone of A, which stays in a_tone for one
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
    stash_row <= data_tag.row;
    for (int c = 0; c < CHAINS; c++) begin
      stash_y[c] <= data_tag.odd_lag ? tone_of(data_word, c, 1'b0) : tone_of(data_word, c, 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_op <= '0;
    end else begin
      cov_op <= op_next;
    end
  end

  // The subtracted term of a correction negates x, which needs the 24-bit width
  // because -2048 does not fit the 12-bit sample.
  always_ff @(posedge clk) begin
    cov_x_re <= '0;
    cov_x_im <= '0;
    cov_y_re <= '0;
    cov_y_im <= '0;
    for (int c = 0; c < CHAINS; c++) begin
      cov_x_re[c] <= x_negate_next ? 24'(-$signed(widen_data(x_next[c][11:0]))) : widen_data(x_next[c][11:0]);
      cov_x_im[c] <= x_negate_next ? 24'(-$signed(widen_data(x_next[c][23:12]))) : widen_data(x_next[c][23:12]);
      cov_y_re[c] <= widen_coefficient(y_next[c][11:0]);
      cov_y_im[c] <= widen_coefficient(y_next[c][23:12]);
    end
  end

  // LANE RESULTS
  logic [LANE_LATENCY:0] capture_pipe;
  logic                  capture_correction [LANE_LATENCY + 1];
  logic [3:0]            capture_row [LANE_LATENCY + 1];
  logic [3:0]            capture_column [LANE_LATENCY + 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pipe <= '0;
    end else begin
      capture_pipe <= {capture_pipe[LANE_LATENCY-1:0], capture_next};
    end
  end

  always_ff @(posedge clk) begin
    capture_row[0] <= capture_row_next;
    capture_column[0] <= capture_column_next;
    capture_correction[0] <= (data_tag.kind == READ_STREAM);
    for (int stage = 1; stage <= LANE_LATENCY; stage++) begin
      capture_row[stage] <= capture_row[stage - 1];
      capture_column[stage] <= capture_column[stage - 1];
      capture_correction[stage] <= capture_correction[stage - 1];
    end
  end

  // Stage 0 of capture_pipe is the operation cycle, so the result is in at stage LANE_LATENCY.
  logic               result_take;
  logic               sum_valid;
  logic               sum_correction;
  logic [3:0]         sum_row;
  logic [3:0]         sum_column;
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;

  assign result_take = capture_pipe[LANE_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= result_take;
    end
  end

  always_ff @(posedge clk) begin
    sum_re <= $signed(result_re[0][35:0]) + $signed(result_re[1][35:0]) + $signed(result_re[2][35:0]) + $signed(result_re[3][35:0]);
    sum_im <= $signed(result_im[0][35:0]) + $signed(result_im[1][35:0]) + $signed(result_im[2][35:0]) + $signed(result_im[3][35:0]);
    sum_correction <= capture_correction[LANE_LATENCY];
    sum_row <= capture_row[LANE_LATENCY];
    sum_column <= capture_column[LANE_LATENCY];
  end

  // SUM READS
  // Diagonal lag = j - i lies in bank lag mod 2. Position 0 is the first-row sum, kept at
  // an unused lower-triangle address with re in bank 0 and im in bank 1. Position p adds
  // the correction stored at {p, p + lag}. The first half of a diagonal is buffered, and
  // the second half writes each forward-backward sum to both of its mirrored positions.
  logic [3:0] sum_lag;
  logic [3:0] position;
  logic       sum_wait;           // second cycle of a pair write
  logic [3:0] diagonal_length_less_one;
  logic [3:0] half_length;

  assign diagonal_length_less_one = 4'd15 - sum_lag;
  assign half_length = 4'((5'd16 - {1'b0, sum_lag}) >> 1);
  assign sum_issue_end = (state == SUM) && !sum_wait && (sum_lag == 4'd15);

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

  typedef enum logic [1:0] {
    MODE_BUFFER,
    MODE_SINGLE,
    MODE_PAIR
  } sum_mode_t;

  logic      sum_issue;
  sum_mode_t issue_mode;

  assign sum_issue = (state == SUM) && !sum_wait;

  always_comb begin
    if (position < half_length) begin
      issue_mode = MODE_BUFFER;
    end else if (!diagonal_length_less_one[0] && (position == half_length)) begin
      issue_mode = MODE_SINGLE;
    end else begin
      issue_mode = MODE_PAIR;
    end
  end

  always_ff @(posedge clk) begin
    if (state != SUM) begin
      sum_lag <= '0;
      position <= '0;
      sum_wait <= 1'b0;
    end else if (sum_wait) begin
      sum_wait <= 1'b0;
    end else begin
      sum_wait <= (issue_mode == MODE_PAIR);
      if (position == diagonal_length_less_one) begin
        position <= '0;
        sum_lag <= sum_lag + 4'd1;
      end else begin
        position <= position + 4'd1;
      end
    end
  end

  // BANK READS
  logic [1:0]      normalize_read;
  logic [6:0]      normalize_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_rd_en <= '0;
    end else if (sum_issue) begin
      if (position == 4'd0) begin
        cov_rd_en <= 2'b11;
      end else begin
        cov_rd_en <= sum_lag[0] ? 2'b10 : 2'b01;
      end
    end else begin
      cov_rd_en <= normalize_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (sum_issue) begin
        cov_rd_addr[bank] <= (position == 4'd0)
            ? row_sum_address(sum_lag)
            : {position, 3'((position + sum_lag) >> 1)};
      end else begin
        cov_rd_addr[bank] <= normalize_address;
      end
    end
  end

  // PREFIX SUMS
  // Stage 0 has the read in flight, stage 1 has the word on cov_rd_data, which is
  // registered before the add to keep the bank's read time off the adder.
  logic            step_valid [3];
  sum_mode_t       step_mode [3];
  logic            step_start [3];
  logic            step_bank [2];
  logic [3:0]      step_position [3];
  logic [3:0]      step_mirror [3];
  logic [3:0]      step_lag [3];
  logic signed [34:0] running_re;
  logic signed [34:0] running_im;
  logic signed [34:0] buffer_re [8];
  logic signed [34:0] buffer_im [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        step_valid[stage] <= 1'b0;
      end
    end else begin
      step_valid[0] <= sum_issue;
      step_valid[1] <= step_valid[0];
      step_valid[2] <= step_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    step_mode[0] <= issue_mode;
    step_start[0] <= (position == 4'd0);
    step_bank[0] <= sum_lag[0];
    step_position[0] <= position;
    step_mirror[0] <= diagonal_length_less_one - position;
    step_lag[0] <= sum_lag;
    step_bank[1] <= step_bank[0];
    for (int stage = 1; stage < 3; stage++) begin
      step_mode[stage] <= step_mode[stage - 1];
      step_start[stage] <= step_start[stage - 1];
      step_position[stage] <= step_position[stage - 1];
      step_mirror[stage] <= step_mirror[stage - 1];
      step_lag[stage] <= step_lag[stage - 1];
    end
  end

  logic [63:0] step_word;
  logic signed [34:0] addend_re;
  logic signed [34:0] addend_im;

  assign step_word = step_bank[1] ? cov_rd_data[1] : cov_rd_data[0];

  always_ff @(posedge clk) begin
    if (step_start[1]) begin
      addend_re <= $signed(cov_rd_data[0][34:0]);
      addend_im <= $signed(cov_rd_data[1][34:0]);
    end else begin
      addend_re <= 35'($signed(step_word[31:0]));
      addend_im <= 35'($signed(step_word[63:32]));
    end
  end

  logic signed [34:0] next_re;
  logic signed [34:0] next_im;

  assign next_re = step_start[2] ? addend_re : running_re + addend_re;
  assign next_im = step_start[2] ? addend_im : running_im + addend_im;

  logic               accumulated_valid;
  sum_mode_t          accumulated_mode;
  logic [3:0]         accumulated_position;
  logic [3:0]         accumulated_mirror;
  logic [3:0]         accumulated_lag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulated_valid <= 1'b0;
    end else begin
      accumulated_valid <= step_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid[2]) begin
      running_re <= next_re;
      running_im <= next_im;
      if (step_mode[2] == MODE_BUFFER) begin
        buffer_re[step_position[2][2:0]] <= next_re;
        buffer_im[step_position[2][2:0]] <= next_im;
      end
    end
  end

  always_ff @(posedge clk) begin
    accumulated_mode <= step_mode[2];
    accumulated_position <= step_position[2];
    accumulated_mirror <= step_mirror[2];
    accumulated_lag <= step_lag[2];
  end

  // FORWARD-BACKWARD SUM
  logic               forward_valid;
  sum_mode_t          forward_mode;
  logic [3:0]         forward_position;
  logic [3:0]         forward_mirror;
  logic [3:0]         forward_lag;
  logic signed [35:0] forward_re;
  logic signed [35:0] forward_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= accumulated_valid && (accumulated_mode != MODE_BUFFER);
    end
  end

  always_ff @(posedge clk) begin
    forward_mode <= accumulated_mode;
    forward_position <= accumulated_position;
    forward_mirror <= accumulated_mirror;
    forward_lag <= accumulated_lag;
    if (accumulated_mode == MODE_SINGLE) begin
      forward_re <= 36'(running_re) + 36'(running_re);
      forward_im <= 36'(running_im) + 36'(running_im);
    end else begin
      forward_re <= 36'(running_re) + 36'(buffer_re[accumulated_mirror[2:0]]);
      forward_im <= 36'(running_im) + 36'(buffer_im[accumulated_mirror[2:0]]);
    end
  end

  // TEMPORARY WORDS
  // The shift is not known until the last sum, so each sum is stored exactly until a
  // component of 2^22 or more has been seen, and floor-shifted by 3 with bit 62 set from
  // then on. A set bit guarantees a final shift of at least 4, which keeps the rounding
  // exact. The bit length of the largest component is that of the OR of all of them.
  logic               store_valid;
  sum_mode_t          store_mode;
  logic [3:0]         store_position;
  logic [3:0]         store_mirror;
  logic [3:0]         store_lag;
  logic [33:0]        store_re;
  logic [33:0]        store_im;
  logic [34:0]        size_re;
  logic [34:0]        size_im;
  logic [34:0]        largest;
  logic               shifted_seen;
  logic               shifted_mode;
  logic [63:0]        temporary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_valid) begin
      store_mode <= forward_mode;
      store_position <= forward_position;
      store_mirror <= forward_mirror;
      store_lag <= forward_lag;
      store_re <= forward_re[33:0];
      store_im <= forward_im[33:0];
      size_re <= forward_re[35] ? 35'(-forward_re) : forward_re[34:0];
      size_im <= forward_im[35] ? 35'(-forward_im) : forward_im[34:0];
    end
  end

  assign shifted_mode = shifted_seen || (size_re[34:22] != '0) || (size_im[34:22] != '0);

  always_comb begin
    if (shifted_mode) begin
      temporary = {1'b0, 1'b1, store_im[33:3], store_re[33:3]};
    end else begin
      temporary = {1'b0, 1'b0, store_im[30:0], store_re[30:0]};
    end
  end

  // The mirror write of a pair follows one cycle later from the same store registers,
  // which hold because a pair is never followed by another sum in the next cycle.
  logic        pending_valid;

  function automatic logic [6:0] entry_address(input logic [3:0] i, input logic [3:0] lag_value);
    logic [4:0] j;
    j = {1'b0, i} + {1'b0, lag_value};
    entry_address = {i, j[3:1]};
  endfunction

  // WRITES
  // Row sums and corrections come from the lane results. A forward-backward sum goes to
  // position p first and to its mirror one cycle later. Normalization writes back in place.
  logic [1:0]       normalize_write;
  logic [6:0]       normalize_write_address;
  logic [1:0][63:0] normalize_word;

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
      if (sum_valid && !sum_correction) begin
        cov_wr_en <= 2'b11;
      end else if (sum_valid) begin
        cov_wr_en[sum_row[0] ^ sum_column[0]] <= 1'b1;
      end else if (store_valid) begin
        cov_wr_en[store_lag[0]] <= 1'b1;
        pending_valid <= (store_mode == MODE_PAIR);
      end else if (pending_valid) begin
        cov_wr_en[store_lag[0]] <= 1'b1;
      end else begin
        cov_wr_en <= normalize_write;
      end
    end
  end

  logic [4:0] correction_column;

  assign correction_column = {1'b0, sum_column} + 5'd1;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (sum_valid && !sum_correction) begin
        cov_wr_addr[bank] <= row_sum_address(sum_row);
        cov_wr_data[bank] <= (bank == 0) ? 64'($signed(sum_re)) : 64'($signed(sum_im));
      end else if (sum_valid) begin
        cov_wr_addr[bank] <= {sum_row + 4'd1, correction_column[3:1]};
        cov_wr_data[bank] <= {sum_im[31:0], sum_re[31:0]};
      end else if (store_valid) begin
        cov_wr_addr[bank] <= entry_address(store_position, store_lag);
        cov_wr_data[bank] <= temporary;
      end else if (pending_valid) begin
        cov_wr_addr[bank] <= entry_address(store_mirror, store_lag);
        cov_wr_data[bank] <= temporary;
      end else begin
        cov_wr_addr[bank] <= normalize_write_address;
        cov_wr_data[bank] <= normalize_word[bank];
      end
    end
  end

  // SHIFT
  logic [5:0] length;

  always_comb begin
    length = '0;
    for (int bit_index = 0; bit_index < 35; bit_index++) begin
      if (largest[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SUM_DRAIN) begin
      shift <= (length > 6'd19) ? length - 6'd19 : 6'd0;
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

  // The bank word is registered, the rounding constant is added in the next stage and
  // the shift follows in the stage after. Both constants are registered from the shift,
  // so the stored flag only selects one.
  logic [1:0]  round_valid [4];
  logic [6:0]  round_address [4];
  logic        round_diagonal [4];
  logic [3:0]  round_row [4];
  logic [1:0][62:0] round_word;
  logic [5:0]  shift_less_three;
  logic signed [32:0] half_exact;
  logic signed [32:0] half_shifted;

  assign normalize_write = round_valid[3];
  assign normalize_write_address = round_address[3];

  assign shift_less_three = shift - 6'd3;

  always_ff @(posedge clk) begin
    half_exact <= (shift == 6'd0) ? 33'sd0 : (33'sd1 <<< (shift - 6'd1));
    half_shifted <= (shift < 6'd4) ? 33'sd0 : (33'sd1 <<< (shift - 6'd4));
  end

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
    round_row[0] <= normalize_row;
    round_diagonal[0] <= (normalize_pair == normalize_row[3:1]) && normalize_active;
    for (int stage = 1; stage < 4; stage++) begin
      round_address[stage] <= round_address[stage - 1];
      round_row[stage] <= round_row[stage - 1];
      round_diagonal[stage] <= round_diagonal[stage - 1];
    end
    for (int bank = 0; bank < 2; bank++) begin
      round_word[bank] <= cov_rd_data[bank][62:0];
    end
  end

  logic [1:0][5:0]        round_amount;
  logic signed [1:0][32:0] round_re;
  logic signed [1:0][32:0] round_im;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      round_amount[bank] <= round_word[bank][62] ? shift_less_three : shift;
      round_re[bank] <= 33'($signed(round_word[bank][30:0])) + (round_word[bank][62] ? half_shifted : half_exact);
      round_im[bank] <= 33'($signed(round_word[bank][61:31])) + (round_word[bank][62] ? half_shifted : half_exact);
    end
  end

  logic [1:0][23:0] normalized_re;
  logic [1:0][23:0] normalized_im;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      normalized_re[bank] = 24'($signed(round_re[bank]) >>> round_amount[bank]);
      normalized_im[bank] = 24'($signed(round_im[bank]) >>> round_amount[bank]);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      normalize_word[bank] = {16'd0, normalized_im[bank], normalized_re[bank]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_load_en <= 1'b0;
    end else begin
      diag_load_en <= round_valid[3][0] && round_diagonal[3];
    end
  end

  always_ff @(posedge clk) begin
    diag_load_index <= round_row[3];
    diag_load_data <= normalized_re[0];
  end

  // IDENTITY
  // V = identity is written while the diagonal sums run, not during the accumulation,
  // so the eigenvector banks stay idle while the capture SRAMs and the array are busiest.
  logic [7:0] identity_count;
  logic [1:0] identity_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      identity_count <= 8'd128;
      eig_wr_en <= '0;
    end else begin
      eig_wr_en <= '0;
      if ((state == DRAIN) && (drain_count == 4'd0)) begin
        identity_count <= '0;
      end else if (!identity_count[7]) begin
        identity_count <= identity_count + 8'd1;
        eig_wr_en <= 2'b11;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      eig_wr_addr[bank] <= identity_count[6:0];
      identity_one[bank] <= ({identity_count[2:0], bank[0]} == identity_count[6:3]);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      eig_wr_data[bank] = {41'd0, identity_one[bank], 22'd0};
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

endmodule
