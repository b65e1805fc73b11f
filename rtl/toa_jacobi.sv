// Jacobi eigensolver control: rotation order, column caches and operand streaming to the array.
module toa_jacobi
  import toa_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               start,
  output logic                               busy,
  output logic                               done,

  output logic [1:0]                         cov_rd_en,
  output logic [1:0][ADDR_WIDTH-1:0]         cov_rd_addr,
  input  logic [1:0][WORD_WIDTH-1:0]         cov_rd_data,
  output logic [1:0]                         cov_wr_en,
  output logic [1:0][ADDR_WIDTH-1:0]         cov_wr_addr,
  output logic [1:0][WORD_WIDTH-1:0]         cov_wr_data,

  output logic [1:0]                         eig_rd_en,
  output logic [1:0][ADDR_WIDTH-1:0]         eig_rd_addr,
  input  logic [1:0][WORD_WIDTH-1:0]         eig_rd_data,
  output logic [1:0]                         eig_wr_en,
  output logic [1:0][ADDR_WIDTH-1:0]         eig_wr_addr,
  output logic [1:0][WORD_WIDTH-1:0]         eig_wr_data,

  output logic [LANES-1:0][3:0]              jac_op,
  output logic [LANES-1:0][DATA_WIDTH-1:0]   jac_x_re,
  output logic [LANES-1:0][DATA_WIDTH-1:0]   jac_x_im,
  output logic [LANES-1:0][COEF_WIDTH-1:0]   jac_y_re,
  output logic [LANES-1:0][COEF_WIDTH-1:0]   jac_y_im,
  output logic [LANES-1:0][DATA_WIDTH-1:0]   jac_z_re,
  output logic [LANES-1:0][DATA_WIDTH-1:0]   jac_z_im,
  input  logic [LANES-1:0][ACC_WIDTH-1:0]    result_re,
  input  logic [LANES-1:0][ACC_WIDTH-1:0]    result_im,
  input  logic [LANES-1:0]                   result_valid,

  input  logic                               diag_load_en,
  input  logic [3:0]                         diag_load_index,
  input  logic [DIAG_WIDTH-1:0]              diag_load_data,
  input  logic [3:0]                         diag_read_index,
  output logic [DIAG_WIDTH-1:0]              diag_read_data
);

  // SCHEDULE
  // Offsets count from the cycle that loads the pivot register. Every lane handles one entry of
  // the rotation per position of three cycles: phase product, then the two real rotations.
  localparam int ENTRIES = 2 * MATRIX_SIZE - 2;
  localparam int POSITIONS_BY_LANES = (ENTRIES + LANES - 1) / LANES;
  localparam int POSITIONS = POSITIONS_BY_LANES > 8 ? POSITIONS_BY_LANES : 8;
  localparam int PIVOT_PERIOD = 30;              // first rotated element back in the pivot register
  localparam int PERIOD = 3 * POSITIONS > PIVOT_PERIOD ? 3 * POSITIONS : PIVOT_PERIOD;
  localparam int READ_DELAY = 12;                // read engine first active in cycle 13
  localparam int MUL_DELAY = 17;                 // phase product operands loaded in cycle 18
  localparam int ROT_DELAY = 24;                 // rotation operands loaded in cycle 25
  localparam int DRAIN_CYCLES = 3 * POSITIONS + 32;
  localparam int LOAD_CYCLES = 11;
  localparam int WRITE_BACK_CYCLES = 8;
  localparam int PIVOT_LOOP_LIMIT = 32;
  localparam int COUNT_WIDTH = 8;

  // V rows held by the lanes after the two R streams; with three lanes the R lanes also take
  // the rows from V_SPLIT on.
  localparam int V_SPLIT = LANES == 3 ? 10 : MATRIX_SIZE;
  localparam int V_LANES = LANES - 2;

  function automatic int v_count(input int lane);
    int base;
    int extra;
    base = V_SPLIT / V_LANES;
    extra = V_SPLIT % V_LANES;
    return base + ((lane - 2) < extra ? 1 : 0);
  endfunction

  function automatic int v_start(input int lane);
    int base;
    int extra;
    base = V_SPLIT / V_LANES;
    extra = V_SPLIT % V_LANES;
    return (lane - 2) * base + ((lane - 2) < extra ? (lane - 2) : extra);
  endfunction

  // lanes that can hold R rows, and lanes that can hold V rows
  function automatic bit holds_r(input int lane);
    return lane < 2;
  endfunction

  function automatic bit holds_v(input int lane);
    return lane >= 2 || LANES == 3;
  endfunction

  // ENTRY OF A LANE AND POSITION
  // {valid, from R, row k}. Lane 0 takes the R rows of bank 1 from q+1 on, lane 1 those of
  // bank 0 from q+2 on, both in steps of two rows and around the end, skipping row p.
  function automatic logic [5:0] entry(
    input int         lane,
    input logic [3:0] p,
    input logic [3:0] q,
    input logic [3:0] position
  );
    logic       skip_odd;
    logic       skip_even;
    logic [3:0] count_odd;
    logic [3:0] count_even;
    logic [3:0] skip_index;
    logic [3:0] index;
    logic [3:0] row;
    skip_odd = p[0] != q[0];
    skip_even = p[0] == q[0];
    count_odd = skip_odd ? 4'd7 : 4'd8;
    count_even = skip_even ? 4'd6 : 4'd7;
    if (lane == 0) begin
      skip_index = (p - q - 4'd1) >> 1;
      index = position + ((skip_odd && position >= skip_index) ? 4'd1 : 4'd0);
      row = q + 4'd1 + (index << 1);
      if (position < count_odd)
        return {1'b1, 1'b1, row};
      if (LANES == 3)
        return {1'b1, 1'b0, 4'(V_SPLIT) + position - count_odd};
      return '0;
    end
    if (lane == 1) begin
      skip_index = (p - q - 4'd2) >> 1;
      index = position + ((skip_even && position >= skip_index) ? 4'd1 : 4'd0);
      row = q + 4'd2 + (index << 1);
      if (position < count_even)
        return {1'b1, 1'b1, row};
      if (LANES == 3)
        return {1'b1, 1'b0, 4'(V_SPLIT) + 4'(POSITIONS) - count_odd + position - count_even};
      return '0;
    end
    if (32'(position) < v_count(lane))
      return {1'b1, 1'b0, 4'(v_start(lane)) + position};
    return '0;
  endfunction


  // packed upper entry {min, max} of R
  function automatic logic [ADDR_WIDTH-1:0] r_address(input logic [3:0] row, input logic [3:0] column);
    if (row < column)
      return {row, column[3:1]};
    return {column, row[3:1]};
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] v_address(input logic [2:0] row_pair, input logic [3:0] column);
    return {column, row_pair};
  endfunction

  function automatic logic [2*DATA_WIDTH-1:0] pack(
    input logic [DATA_WIDTH-1:0] re,
    input logic [DATA_WIDTH-1:0] im
  );
    return {im, re};
  endfunction

  // CONTROL
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ROTATE,
    WRITE_BACK,
    FINISH
  } state_t;

  state_t                 state;
  logic [1:0]             sweep;
  logic [3:0]             row_p;
  logic [3:0]             launch_q;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] launch_timer;
  logic                   launching;
  logic                   launch;

  assign launch = state == ROTATE && launching && launch_timer == '0;

  // The write-back of a row runs in the first cycles of the next row's load, and the last row
  // of the phase writes back alone.
  logic [3:0]             back_p;
  logic                   back_active;
  logic                   writing_back;

  assign writing_back = back_active && count < COUNT_WIDTH'(WRITE_BACK_CYCLES) && (state == LOAD || state == WRITE_BACK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      sweep <= '0;
      row_p <= '0;
      launch_q <= '0;
      count <= '0;
      launch_timer <= '0;
      launching <= 1'b0;
      back_active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      count <= count + 1'b1;
      case (state)
        IDLE: begin
          back_active <= 1'b0;
          if (start) begin
            state <= LOAD;
            sweep <= '0;
            row_p <= '0;
            launch_q <= 4'd1;
            count <= '0;
          end
        end
        LOAD: begin
          if (count == COUNT_WIDTH'(LOAD_CYCLES - 1)) begin
            state <= ROTATE;
            launching <= 1'b1;
            launch_timer <= '0;
            back_active <= 1'b0;
          end
        end
        ROTATE: begin
          if (launch) begin
            launch_timer <= COUNT_WIDTH'(PERIOD - 1);
            count <= '0;
            if (launch_q == 4'(MATRIX_SIZE - 1))
              launching <= 1'b0;
            else
              launch_q <= launch_q + 4'd1;
          end else if (launching) begin
            launch_timer <= launch_timer - 1'b1;
          end else if (count == COUNT_WIDTH'(DRAIN_CYCLES - 2)) begin
            count <= '0;
            back_active <= 1'b1;
            back_p <= row_p;
            if (row_p == 4'(MATRIX_SIZE - 2)) begin
              row_p <= '0;
              launch_q <= 4'd1;
              sweep <= sweep + 1'b1;
              state <= sweep == 2'd3 ? WRITE_BACK : LOAD;
            end else begin
              row_p <= row_p + 4'd1;
              launch_q <= row_p + 4'd2;
              state <= LOAD;
            end
          end
        end
        WRITE_BACK: begin
          if (count == COUNT_WIDTH'(WRITE_BACK_CYCLES - 1))
            state <= FINISH;
        end
        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

  // ENGINE STARTS
  logic [ROT_DELAY:1] launch_delay;
  logic [3:0]         launched_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      launch_delay <= '0;
    else
      launch_delay <= {launch_delay[ROT_DELAY-1:1], launch};
    if (launch)
      launched_q <= launch_q;
  end

  typedef struct packed {
    logic       active;
    logic [3:0] q;
    logic [3:0] position;
    logic [1:0] phase;
  } engine_t;

  engine_t read_engine;
  engine_t mul_engine;
  engine_t rot_engine;

  function automatic engine_t advance(input engine_t engine, input logic begin_now, input logic [3:0] q);
    engine_t next;
    next = engine;
    if (begin_now) begin
      next.active = 1'b1;
      next.q = q;
      next.position = '0;
      next.phase = '0;
    end else if (engine.active) begin
      if (engine.phase == 2'd2) begin
        next.phase = '0;
        next.position = engine.position + 4'd1;
        if (engine.position == 4'(POSITIONS - 1))
          next.active = 1'b0;
      end else begin
        next.phase = engine.phase + 2'd1;
      end
    end
    return next;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_engine <= '0;
      mul_engine <= '0;
      rot_engine <= '0;
    end else begin
      read_engine <= advance(read_engine, launch_delay[READ_DELAY], launched_q);
      mul_engine <= advance(mul_engine, launch_delay[MUL_DELAY], launched_q);
      rot_engine <= advance(rot_engine, launch_delay[ROT_DELAY], launched_q);
    end
  end

  // LANE ENTRIES PER ENGINE
  logic [LANES-1:0]      read_valid;
  logic [LANES-1:0]      read_r;
  logic [LANES-1:0][3:0] read_row;
  logic [LANES-1:0]      read_bank;
  logic [LANES-1:0][1:0] read_rank;
  logic [LANES-1:0]      mul_valid;
  logic [LANES-1:0]      mul_r;
  logic [LANES-1:0][3:0] mul_row;
  logic [LANES-1:0]      rot_valid;
  logic [LANES-1:0]      rot_r;
  logic [LANES-1:0][3:0] rot_row;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      {read_valid[lane], read_r[lane], read_row[lane]} = entry(lane, row_p, read_engine.q, read_engine.position);
      {mul_valid[lane], mul_r[lane], mul_row[lane]} = entry(lane, row_p, mul_engine.q, mul_engine.position);
      {rot_valid[lane], rot_r[lane], rot_row[lane]} = entry(lane, row_p, rot_engine.q, rot_engine.position);
      read_bank[lane] = read_r[lane] ? read_row[lane][0] ^ read_engine.q[0] : read_row[lane][0];
    end
    // reads of one bank in a position are spread over the three cycles of that position
    for (int lane = 0; lane < LANES; lane++) begin
      read_rank[lane] = '0;
      for (int other = 0; other < lane; other++) begin
        if (read_valid[other] && read_r[other] == read_r[lane] && read_bank[other] == read_bank[lane])
          read_rank[lane] = read_rank[lane] + 2'd1;
      end
    end
  end

  // SRAM READS
  logic [1:0][$clog2(LANES)-1:0] cov_read_lane [2];
  logic [1:0][$clog2(LANES)-1:0] eig_read_lane [2];
  logic [1:0]                    cov_read_tag [2];
  logic [1:0]                    eig_read_tag [2];
  logic [1:0]                    load_cov_tag [2];
  logic [1:0]                    load_eig_tag [2];
  logic [1:0][3:0]               load_row [2];
  logic [1:0]                    load_conj [2];
  logic [2:0]                    load_step;
  logic                          load_reading;

  assign load_step = count[2:0];
  assign load_reading = state == LOAD && count < COUNT_WIDTH'(8);

  always_ff @(posedge clk) begin
    cov_rd_en <= '0;
    eig_rd_en <= '0;
    cov_read_tag[0] <= '0;
    eig_read_tag[0] <= '0;
    load_cov_tag[0] <= '0;
    load_eig_tag[0] <= '0;
    if (load_reading) begin
      for (int bank = 0; bank < 2; bank++) begin
        logic [3:0] row;
        row = {load_step, 1'b0} + 4'(bank ^ row_p[0]);
        if (row != row_p && !(back_active && row == back_p)) begin
          cov_rd_en[bank] <= 1'b1;
          cov_rd_addr[bank] <= r_address(row, row_p);
          load_cov_tag[0][bank] <= 1'b1;
        end
        eig_rd_en[bank] <= 1'b1;
        eig_rd_addr[bank] <= v_address(load_step, row_p);
        load_eig_tag[0][bank] <= 1'b1;
      end
    end else if (read_engine.active) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (read_valid[lane] && read_rank[lane] == read_engine.phase) begin
          if (read_r[lane]) begin
            cov_rd_en[read_bank[lane]] <= 1'b1;
            cov_rd_addr[read_bank[lane]] <= r_address(read_row[lane], read_engine.q);
            cov_read_tag[0][read_bank[lane]] <= 1'b1;
          end else begin
            eig_rd_en[read_bank[lane]] <= 1'b1;
            eig_rd_addr[read_bank[lane]] <= v_address(read_row[lane][3:1], read_engine.q);
            eig_read_tag[0][read_bank[lane]] <= 1'b1;
          end
        end
      end
    end
    cov_read_tag[1] <= cov_read_tag[0];
    eig_read_tag[1] <= eig_read_tag[0];
    load_cov_tag[1] <= load_cov_tag[0];
    load_eig_tag[1] <= load_eig_tag[0];
    if (!rst_n) begin
      cov_rd_en <= '0;
      eig_rd_en <= '0;
      for (int stage = 0; stage < 2; stage++) begin
        cov_read_tag[stage] <= '0;
        eig_read_tag[stage] <= '0;
        load_cov_tag[stage] <= '0;
        load_eig_tag[stage] <= '0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_engine.active && read_valid[lane] && read_rank[lane] == read_engine.phase) begin
        if (read_r[lane])
          cov_read_lane[0][read_bank[lane]] <= $clog2(LANES)'(lane);
        else
          eig_read_lane[0][read_bank[lane]] <= $clog2(LANES)'(lane);
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      load_row[0][bank] <= {load_step, 1'b0} + 4'(bank ^ row_p[0]);
      load_conj[0][bank] <= {load_step, 1'b0} + 4'(bank ^ row_p[0]) > row_p;
    end
    cov_read_lane[1] <= cov_read_lane[0];
    eig_read_lane[1] <= eig_read_lane[0];
    load_row[1] <= load_row[0];
    load_conj[1] <= load_conj[0];
  end

  // WORDS FOR THE PHASE PRODUCT
  // Read data arrives two cycles after the enable was loaded.
  logic [LANES-1:0][DATA_WIDTH-1:0] word_re;
  logic [LANES-1:0][DATA_WIDTH-1:0] word_im;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (cov_read_tag[1][bank]) begin
        word_re[cov_read_lane[1][bank]] <= cov_rd_data[bank][DATA_WIDTH-1:0];
        word_im[cov_read_lane[1][bank]] <= cov_rd_data[bank][2*DATA_WIDTH-1:DATA_WIDTH];
      end
      if (eig_read_tag[1][bank]) begin
        word_re[eig_read_lane[1][bank]] <= eig_rd_data[bank][DATA_WIDTH-1:0];
        word_im[eig_read_lane[1][bank]] <= eig_rd_data[bank][2*DATA_WIDTH-1:DATA_WIDTH];
      end
    end
  end

  // CACHE LOAD STAGE
  logic [1:0][2*DATA_WIDTH-1:0] load_cov_word;
  logic [1:0][2*DATA_WIDTH-1:0] load_eig_word;
  logic [1:0]                   load_cov_valid;
  logic [1:0][3:0]              load_cov_row;
  logic [1:0]                   load_cov_conj;
  logic [3:0]                   load_eig_base;
  logic                         load_eig_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_eig_valid <= 1'b0;
      load_cov_valid <= '0;
    end else begin
      load_eig_valid <= load_eig_tag[1][0];
      load_cov_valid <= load_cov_tag[1];
    end
    load_eig_base <= {load_row[1][0][3:1], 1'b0};
    for (int bank = 0; bank < 2; bank++) begin
      load_cov_row[bank] <= load_row[1][bank];
      load_cov_conj[bank] <= load_conj[1][bank];
      load_cov_word[bank] <= cov_rd_data[bank][2*DATA_WIDTH-1:0];
      load_eig_word[bank] <= eig_rd_data[bank][2*DATA_WIDTH-1:0];
    end
  end

  // COLUMN P CACHES
  logic [MATRIX_SIZE-1:0][DATA_WIDTH-1:0] cache_r_re;
  logic [MATRIX_SIZE-1:0][DATA_WIDTH-1:0] cache_r_im;
  logic [MATRIX_SIZE-1:0][DATA_WIDTH-1:0] cache_v_re;
  logic [MATRIX_SIZE-1:0][DATA_WIDTH-1:0] cache_v_im;

  // RESULT TAGS
  // A tag follows each operation from the operand registers to the lane result.
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_MUL = 2'd1;
  localparam logic [1:0] KIND_ROTATE_P = 2'd2;
  localparam logic [1:0] KIND_ROTATE_Q = 2'd3;

  typedef struct packed {
    logic [1:0]            kind;
    logic                  from_r;
    logic [3:0]            row;
    logic                  bank;
    logic [ADDR_WIDTH-1:0] address;
    logic                  first;
  } tag_t;

  tag_t [LANES-1:0] tag [LANE_LATENCY+1];

  logic [LANES-1:0][DATA_WIDTH-1:0] product_re;
  logic [LANES-1:0][DATA_WIDTH-1:0] product_im;

  // OPERANDS
  // The phase products of a rotation can outlast the pivot unit's phase register when the
  // array sets the period, so the phase factor is held for the whole product window.
  logic signed [COEF_WIDTH-1:0] phase_re;
  logic signed [COEF_WIDTH-1:0] phase_im;
  logic signed [COEF_WIDTH-1:0] mul_phase_re;
  logic signed [COEF_WIDTH-1:0] mul_phase_im;
  logic signed [COEF_WIDTH-1:0] cos_value;
  logic signed [COEF_WIDTH-1:0] sin_value;
  logic signed [COEF_WIDTH-1:0] sin_negative;

  always_ff @(posedge clk) begin
    if (launch_delay[MUL_DELAY]) begin
      mul_phase_re <= phase_re;
      mul_phase_im <= phase_im;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic lower;
      tag[0][lane] <= '0;
      if (mul_engine.active && mul_engine.phase == 2'd0 && mul_valid[lane]) begin
        lower = mul_r[lane] && mul_row[lane] > mul_engine.q;
        jac_op[lane] <= lower ? OP_MUL_CONJ_X : OP_MUL;
        jac_x_re[lane] <= word_re[lane];
        jac_x_im[lane] <= word_im[lane];
        jac_y_re[lane] <= mul_phase_re;
        jac_y_im[lane] <= mul_phase_im;
        tag[0][lane].kind <= KIND_MUL;
      end else if (rot_engine.active && rot_engine.phase != 2'd2 && rot_valid[lane]) begin
        lower = rot_r[lane] && rot_row[lane] > rot_engine.q;
        if (holds_r(lane) && (rot_r[lane] || !holds_v(lane))) begin
          jac_x_re[lane] <= cache_r_re[rot_row[lane]];
          jac_x_im[lane] <= cache_r_im[rot_row[lane]];
        end else begin
          jac_x_re[lane] <= cache_v_re[rot_row[lane]];
          jac_x_im[lane] <= cache_v_im[rot_row[lane]];
        end
        jac_z_re[lane] <= product_re[lane];
        jac_z_im[lane] <= product_im[lane];
        tag[0][lane].from_r <= rot_r[lane];
        tag[0][lane].row <= rot_row[lane];
        tag[0][lane].bank <= rot_r[lane] ? rot_row[lane][0] ^ rot_engine.q[0] : rot_row[lane][0];
        tag[0][lane].address <= rot_r[lane] ? r_address(rot_row[lane], rot_engine.q) : v_address(rot_row[lane][3:1], rot_engine.q);
        tag[0][lane].first <= lane == 0 && rot_engine.position == '0 && rot_engine.phase == 2'd0;
        if (rot_engine.phase == 2'd0) begin
          jac_op[lane] <= OP_ROT;
          jac_y_re[lane] <= cos_value;
          jac_y_im[lane] <= sin_negative;
          tag[0][lane].kind <= KIND_ROTATE_P;
        end else begin
          jac_op[lane] <= lower ? OP_ROT_CONJ : OP_ROT;
          jac_y_re[lane] <= sin_value;
          jac_y_im[lane] <= cos_value;
          tag[0][lane].kind <= KIND_ROTATE_Q;
        end
      end else begin
        jac_op[lane] <= OP_NOP;
      end
    end
    for (int stage = 1; stage <= LANE_LATENCY; stage++)
      tag[stage] <= tag[stage-1];
    if (!rst_n) begin
      jac_op <= '0;
      for (int stage = 0; stage <= LANE_LATENCY; stage++)
        tag[stage] <= '0;
    end
  end

  // RESULTS
  tag_t [LANES-1:0] arriving;
  assign arriving = tag[LANE_LATENCY];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (arriving[lane].kind == KIND_MUL) begin
        product_re[lane] <= result_re[lane][DATA_WIDTH-1:0];
        product_im[lane] <= result_im[lane][DATA_WIDTH-1:0];
      end
    end
  end

  // pivot of the next rotation, forwarded in the cycle its rotated value arrives
  logic signed [DATA_WIDTH-1:0] pivot_re;
  logic signed [DATA_WIDTH-1:0] pivot_im;

  always_comb begin
    pivot_re = cache_r_re[launch_q];
    pivot_im = cache_r_im[launch_q];
    for (int lane = 0; lane < LANES; lane++) begin
      if (holds_r(lane) && arriving[lane].kind == KIND_ROTATE_P && arriving[lane].from_r
          && arriving[lane].row == launch_q) begin
        pivot_re = result_re[lane][DATA_WIDTH-1:0];
        pivot_im = result_im[lane][DATA_WIDTH-1:0];
      end
    end
  end

  // WRITE BACK ORDER
  logic [1:0][3:0] back_row;
  assign back_row[0] = {count[2:0], 1'b0} + 4'(back_p[0]);
  assign back_row[1] = {count[2:0], 1'b0} + 4'(!back_p[0]);

  always_ff @(posedge clk) begin
    // column p load, two rows a bank pair a cycle
    if (load_eig_valid) begin
      for (int bank = 0; bank < 2; bank++) begin
        cache_v_re[load_eig_base + 4'(bank)] <= load_eig_word[bank][DATA_WIDTH-1:0];
        cache_v_im[load_eig_base + 4'(bank)] <= load_eig_word[bank][2*DATA_WIDTH-1:DATA_WIDTH];
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (load_cov_valid[bank]) begin
        cache_r_re[load_cov_row[bank]] <= load_cov_word[bank][DATA_WIDTH-1:0];
        if (load_cov_conj[bank])
          cache_r_im[load_cov_row[bank]] <= -load_cov_word[bank][2*DATA_WIDTH-1:DATA_WIDTH];
        else
          cache_r_im[load_cov_row[bank]] <= load_cov_word[bank][2*DATA_WIDTH-1:DATA_WIDTH];
      end
    end

    // rotated column p entries
    for (int lane = 0; lane < LANES; lane++) begin
      if (holds_r(lane) && arriving[lane].kind == KIND_ROTATE_P && arriving[lane].from_r) begin
        cache_r_re[arriving[lane].row] <= result_re[lane][DATA_WIDTH-1:0];
        cache_r_im[arriving[lane].row] <= result_im[lane][DATA_WIDTH-1:0];
      end
      if (holds_v(lane) && arriving[lane].kind == KIND_ROTATE_P && !arriving[lane].from_r) begin
        cache_v_re[arriving[lane].row] <= result_re[lane][DATA_WIDTH-1:0];
        cache_v_im[arriving[lane].row] <= result_im[lane][DATA_WIDTH-1:0];
      end
    end

    // The word shared by the old and the new column is not read: the new column takes it
    // from the old cache, where its conjugate waits to be written back.
    if (state == LOAD && back_active && count == COUNT_WIDTH'(LOAD_CYCLES - 1)) begin
      cache_r_re[back_p] <= cache_r_re[row_p];
      cache_r_im[back_p] <= -cache_r_im[row_p];
    end

    // the pivot entry is zero once its rotation has started
    if (launch) begin
      cache_r_re[launch_q] <= '0;
      cache_r_im[launch_q] <= '0;
    end
  end

  // SRAM WRITES
  logic [LANES-1:0]                 pending;
  logic [LANES-1:0][1:0]            pending_delay;
  logic [LANES-1:0]                 pending_r;
  logic [LANES-1:0]                 pending_bank;
  logic [LANES-1:0][ADDR_WIDTH-1:0] pending_address;
  logic [LANES-1:0][2*DATA_WIDTH-1:0] pending_word;
  logic [LANES-1:0][1:0]            write_rank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_rank[lane] = '0;
      for (int other = 0; other < lane; other++) begin
        if (arriving[other].kind == KIND_ROTATE_Q && arriving[other].from_r == arriving[lane].from_r
            && arriving[other].bank == arriving[lane].bank)
          write_rank[lane] = write_rank[lane] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (arriving[lane].kind == KIND_ROTATE_Q) begin
        pending_delay[lane] <= write_rank[lane];
        pending_r[lane] <= arriving[lane].from_r;
        pending_bank[lane] <= arriving[lane].bank;
        pending_address[lane] <= arriving[lane].address;
        pending_word[lane] <= pack(result_re[lane][DATA_WIDTH-1:0], result_im[lane][DATA_WIDTH-1:0]);
      end else if (pending[lane]) begin
        pending_delay[lane] <= pending_delay[lane] - 2'd1;
      end
    end
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (arriving[lane].kind == KIND_ROTATE_Q)
          pending[lane] <= 1'b1;
        else if (pending[lane] && pending_delay[lane] == '0)
          pending[lane] <= 1'b0;
      end
    end
  end

  // rows 2w and 2w+1 of the pair being written back, each sent to its bank
  logic [1:0][DATA_WIDTH-1:0] back_pair_re;
  logic [1:0][DATA_WIDTH-1:0] back_pair_im;

  assign back_pair_re[0] = cache_r_re[{count[2:0], 1'b0}];
  assign back_pair_re[1] = cache_r_re[{count[2:0], 1'b1}];
  assign back_pair_im[0] = cache_r_im[{count[2:0], 1'b0}];
  assign back_pair_im[1] = cache_r_im[{count[2:0], 1'b1}];

  // The top 16 bits of a word are zero and are not registered.
  logic [1:0][2*DATA_WIDTH-1:0] cov_word;
  logic [1:0][2*DATA_WIDTH-1:0] eig_word;

  assign cov_wr_data[0] = {16'b0, cov_word[0]};
  assign cov_wr_data[1] = {16'b0, cov_word[1]};
  assign eig_wr_data[0] = {16'b0, eig_word[0]};
  assign eig_wr_data[1] = {16'b0, eig_word[1]};

  // Only the enables are reset, so that reset stays off the data paths.
  always_ff @(posedge clk) begin
    cov_wr_en <= '0;
    eig_wr_en <= '0;
    if (writing_back) begin
      for (int bank = 0; bank < 2; bank++) begin
        logic [3:0] row;
        row = back_row[bank];
        if (row != back_p) begin
          cov_wr_en[bank] <= 1'b1;
          cov_wr_addr[bank] <= r_address(row, back_p);
          if (row > back_p)
            cov_word[bank] <= pack(back_pair_re[row[0]], -back_pair_im[row[0]]);
          else
            cov_word[bank] <= pack(back_pair_re[row[0]], back_pair_im[row[0]]);
        end
        eig_wr_en[bank] <= 1'b1;
        eig_wr_addr[bank] <= v_address(count[2:0], back_p);
        eig_word[bank] <= pack(cache_v_re[{count[2:0], 1'(bank)}], cache_v_im[{count[2:0], 1'(bank)}]);
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pending[lane] && pending_delay[lane] == '0) begin
          if (holds_r(lane) && pending_r[lane]) begin
            cov_wr_en[pending_bank[lane]] <= 1'b1;
            cov_wr_addr[pending_bank[lane]] <= pending_address[lane];
            cov_word[pending_bank[lane]] <= pending_word[lane];
          end
          if (holds_v(lane) && !pending_r[lane]) begin
            eig_wr_en[pending_bank[lane]] <= 1'b1;
            eig_wr_addr[pending_bank[lane]] <= pending_address[lane];
            eig_word[pending_bank[lane]] <= pending_word[lane];
          end
        end
      end
    end
    if (!rst_n) begin
      cov_wr_en <= '0;
      eig_wr_en <= '0;
    end
  end

  // PIVOT UNIT
  toa_pivot u_pivot (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (launch),
    .pivot_re        (pivot_re),
    .pivot_im        (pivot_im),
    .next_p          (row_p),
    .next_q          (launch_q),
    .phase_re        (phase_re),
    .phase_im        (phase_im),
    .cos_value       (cos_value),
    .sin_value       (sin_value),
    .sin_negative    (sin_negative),
    .diag_load_en    (diag_load_en),
    .diag_load_index (diag_load_index),
    .diag_load_data  (diag_load_data),
    .diag_read_index (diag_read_index),
    .diag_read_data  (diag_read_data)
  );

`ifndef SYNTHESIS
  // PIVOT LOOP CHECK
  // Counts the cycles from the pivot register load to the first rotated element of the same
  // rotation, both cycles included.
  logic       first_write;
  logic       loop_open;
  logic [5:0] loop_cycles;

  assign first_write = arriving[0].kind == KIND_ROTATE_P && arriving[0].first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_open <= 1'b0;
      loop_cycles <= '0;
    end else if (launch) begin
      loop_open <= 1'b1;
      loop_cycles <= 6'd1;
    end else if (first_write) begin
      loop_open <= 1'b0;
    end else if (loop_open) begin
      loop_cycles <= loop_cycles + 6'd1;
    end
  end

  pivot_loop_closed: assert property (@(posedge clk) disable iff (!rst_n)
    first_write |-> loop_open && loop_cycles + 6'd1 <= 6'(PIVOT_LOOP_LIMIT))
    else $error("pivot loop longer than %0d cycles or unmatched", PIVOT_LOOP_LIMIT);

  // the next launch may come in the cycle that closes the loop
  pivot_loop_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    loop_open && !first_write |-> loop_cycles < 6'(PIVOT_LOOP_LIMIT) && !launch)
    else $error("pivot loop open for %0d cycles", loop_cycles);

  // READ AFTER PENDING WRITE CHECK
  // A word is pending from the read that starts its update to the write that ends it. No read
  // may find its word pending, not even in the cycle of that write.
  logic [127:0] cov_pending [2];
  logic [127:0] eig_pending [2];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int bank = 0; bank < 2; bank++) begin
        cov_pending[bank] <= '0;
        eig_pending[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (cov_wr_en[bank])
          cov_pending[bank][cov_wr_addr[bank]] <= 1'b0;
        if (eig_wr_en[bank])
          eig_pending[bank][eig_wr_addr[bank]] <= 1'b0;
        if (cov_rd_en[bank])
          cov_pending[bank][cov_rd_addr[bank]] <= 1'b1;
        if (eig_rd_en[bank])
          eig_pending[bank][eig_rd_addr[bank]] <= 1'b1;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_pending_check
    cov_read_not_pending: assert property (@(posedge clk) disable iff (!rst_n)
      cov_rd_en[bank] |-> !cov_pending[bank][cov_rd_addr[bank]])
      else $error("covariance bank %0d read of word %0d with its write pending", bank, cov_rd_addr[bank]);
    eig_read_not_pending: assert property (@(posedge clk) disable iff (!rst_n)
      eig_rd_en[bank] |-> !eig_pending[bank][eig_rd_addr[bank]])
      else $error("eigenvector bank %0d read of word %0d with its write pending", bank, eig_rd_addr[bank]);
  end

  // every tagged operation has a result
  for (genvar lane = 0; lane < LANES; lane++) begin : g_result_check
    result_in_time: assert property (@(posedge clk) disable iff (!rst_n)
      arriving[lane].kind != KIND_NONE |-> result_valid[lane])
      else $error("lane %0d result missing", lane);
  end
`endif

endmodule
