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
  // The arrival engine repeats the rotation engine as its results come back from the lanes.
  localparam int ARRIVE_DELAY = ROT_DELAY + LANE_LATENCY + 1;

  logic [ARRIVE_DELAY:1] launch_delay;
  logic [3:0]            launched_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      launch_delay <= '0;
    else
      launch_delay <= {launch_delay[ARRIVE_DELAY-1:1], launch};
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
  engine_t rot_next;
  engine_t arrive_engine;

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

  assign rot_next = advance(rot_engine, launch_delay[ROT_DELAY], launched_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_engine <= '0;
      mul_engine <= '0;
      rot_engine <= '0;
      arrive_engine <= '0;
    end else begin
      read_engine <= advance(read_engine, launch_delay[READ_DELAY], launched_q);
      mul_engine <= advance(mul_engine, launch_delay[MUL_DELAY], launched_q);
      rot_engine <= rot_next;
      arrive_engine <= advance(arrive_engine, launch_delay[ARRIVE_DELAY], launched_q);
    end
  end

  // LANE ENTRIES PER ENGINE
  // The rotation entries are registered from the engine's next state, so that the cache read
  // ports start from flops.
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
  logic [LANES-1:0]      arrive_valid;
  logic [LANES-1:0]      arrive_r;
  logic [LANES-1:0][3:0] arrive_row;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      {rot_valid[lane], rot_r[lane], rot_row[lane]} <= entry(lane, row_p, rot_next.q, rot_next.position);
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      {read_valid[lane], read_r[lane], read_row[lane]} = entry(lane, row_p, read_engine.q, read_engine.position);
      {mul_valid[lane], mul_r[lane], mul_row[lane]} = entry(lane, row_p, mul_engine.q, mul_engine.position);
      {arrive_valid[lane], arrive_r[lane], arrive_row[lane]} = entry(lane, row_p, arrive_engine.q, arrive_engine.position);
      read_bank[lane] = read_r[lane] ? 1'(lane == 0) : read_row[lane][0];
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
  logic [LANES-1:0]              lane_read [2];       // the lane's word is on its way
  logic [LANES-1:0]              lane_read_r [2];
  logic [LANES-1:0]              lane_read_bank [2];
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
    lane_read[0] <= '0;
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
          lane_read[0][lane] <= 1'b1;
          if (read_r[lane]) begin
            cov_rd_en[read_bank[lane]] <= 1'b1;
            cov_rd_addr[read_bank[lane]] <= r_address(read_row[lane], read_engine.q);
          end else begin
            eig_rd_en[read_bank[lane]] <= 1'b1;
            eig_rd_addr[read_bank[lane]] <= v_address(read_row[lane][3:1], read_engine.q);
          end
        end
      end
    end
    lane_read[1] <= lane_read[0];
    load_cov_tag[1] <= load_cov_tag[0];
    load_eig_tag[1] <= load_eig_tag[0];
    if (!rst_n) begin
      cov_rd_en <= '0;
      eig_rd_en <= '0;
      for (int stage = 0; stage < 2; stage++) begin
        lane_read[stage] <= '0;
        load_cov_tag[stage] <= '0;
        load_eig_tag[stage] <= '0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read_r[0][lane] <= read_r[lane];
      lane_read_bank[0][lane] <= read_bank[lane];
    end
    for (int bank = 0; bank < 2; bank++) begin
      load_row[0][bank] <= {load_step, 1'b0} + 4'(bank ^ row_p[0]);
      load_conj[0][bank] <= {load_step, 1'b0} + 4'(bank ^ row_p[0]) > row_p;
    end
    lane_read_r[1] <= lane_read_r[0];
    lane_read_bank[1] <= lane_read_bank[0];
    load_row[1] <= load_row[0];
    load_conj[1] <= load_conj[0];
  end

  // WORDS FOR THE PHASE PRODUCT
  // Read data arrives two cycles after the enable was loaded. An R lane always reads the same
  // covariance bank.
  logic [LANES-1:0][DATA_WIDTH-1:0] word_re;
  logic [LANES-1:0][DATA_WIDTH-1:0] word_im;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_read[1][lane]) begin
        if (holds_r(lane) && (lane_read_r[1][lane] || !holds_v(lane))) begin
          word_re[lane] <= cov_rd_data[1'(lane == 0)][DATA_WIDTH-1:0];
          word_im[lane] <= cov_rd_data[1'(lane == 0)][2*DATA_WIDTH-1:DATA_WIDTH];
        end else begin
          word_re[lane] <= eig_rd_data[lane_read_bank[1][lane]][DATA_WIDTH-1:0];
          word_im[lane] <= eig_rd_data[lane_read_bank[1][lane]][2*DATA_WIDTH-1:DATA_WIDTH];
        end
      end
    end
  end

  // CACHE LOAD STAGE
  // R words are registered before their conjugation. V words go into the cache as they are read.
  logic [1:0][2*DATA_WIDTH-1:0] load_cov_word;
  logic [1:0]                   load_cov_valid;
  logic [1:0][3:0]              load_cov_row;
  logic [1:0]                   load_cov_conj;

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_cov_valid <= '0;
    else
      load_cov_valid <= load_cov_tag[1];
    for (int bank = 0; bank < 2; bank++) begin
      load_cov_row[bank] <= load_row[1][bank];
      load_cov_conj[bank] <= load_conj[1][bank];
      load_cov_word[bank] <= cov_rd_data[bank][2*DATA_WIDTH-1:0];
    end
  end

  // COLUMN P CACHES
  logic [MATRIX_SIZE-1:0][DATA_WIDTH-1:0] cache_r_re;
  logic [MATRIX_SIZE-1:0][DATA_WIDTH-1:0] cache_r_im;
  logic [MATRIX_SIZE-1:0][DATA_WIDTH-1:0] cache_v_re;
  logic [MATRIX_SIZE-1:0][DATA_WIDTH-1:0] cache_v_im;

  // V ports, one for each lane that can hold V rows (at least two, for the load banks)
  localparam int V_PORTS = LANES == 3 ? 3 : LANES - 2;

  function automatic int v_lane(input int port);
    return LANES == 3 ? port : port + 2;
  endfunction

  function automatic int v_port(input int lane);
    return LANES == 3 ? lane : lane - 2;
  endfunction

  // RESULT ARRIVALS
  // Results are matched to their operations by the arrival engine, and phase products by a
  // delayed copy of the product slots.
  logic [LANE_LATENCY:0]            product_slot;
  logic [LANES-1:0]                 arrive_p;
  logic [LANES-1:0]                 arrive_q;
  logic [LANES-1:0]                 arrive_bank;
  logic [LANES-1:0][ADDR_WIDTH-1:0] arrive_address;
  logic                             arrive_first;

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_slot <= '0;
    else
      product_slot <= {product_slot[LANE_LATENCY-1:0], mul_engine.active && mul_engine.phase == 2'd0};
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      arrive_p[lane] = arrive_engine.active && arrive_engine.phase == 2'd0 && arrive_valid[lane];
      arrive_q[lane] = arrive_engine.active && arrive_engine.phase == 2'd1 && arrive_valid[lane];
      arrive_bank[lane] = arrive_r[lane] ? 1'(lane == 0) : arrive_row[lane][0];
      if (arrive_r[lane])
        arrive_address[lane] = r_address(arrive_row[lane], arrive_engine.q);
      else
        arrive_address[lane] = v_address(arrive_row[lane][3:1], arrive_engine.q);
    end
    arrive_first = arrive_p[0] && arrive_engine.position == '0;
  end

  logic [LANES-1:0][DATA_WIDTH-1:0] product_re;
  logic [LANES-1:0][DATA_WIDTH-1:0] product_im;

  always_ff @(posedge clk) begin
    if (product_slot[LANE_LATENCY]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        product_re[lane] <= result_re[lane][DATA_WIDTH-1:0];
        product_im[lane] <= result_im[lane][DATA_WIDTH-1:0];
      end
    end
  end

  // ROW CHANGE
  // The word shared by the old and the new column is not loaded. The new column's entry of the
  // old p is copied, conjugated, from the finished old cache in the cycle the row changes.
  // The row change and write-back flags are registered a cycle ahead, as they steer the cache
  // read ports.
  logic       row_change;
  logic       writing_back;
  logic [3:0] row_p_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_change <= 1'b0;
      writing_back <= 1'b0;
    end else begin
      row_change <= state == ROTATE && !launching && count == COUNT_WIDTH'(DRAIN_CYCLES - 3);
      writing_back <= row_change || (writing_back && count[2:0] != 3'(WRITE_BACK_CYCLES - 1));
    end
  end

  assign row_p_next = row_p == 4'(MATRIX_SIZE - 2) ? '0 : row_p + 4'd1;

  // WRITE BACK ORDER
  logic [1:0][3:0] back_row;
  assign back_row[0] = {count[2:0], back_p[0]};
  assign back_row[1] = {count[2:0], !back_p[0]};

  // CACHE READ PORTS
  // R port b serves lane b and V port k the k-th lane that holds V rows. Between rotation
  // operations they read the write-back pairs, and R port 0 also the copied entry at a row
  // change and the pivot of a row's first rotation.
  logic                            rotating;
  logic [1:0][3:0]                 r_read_row;
  logic [1:0][DATA_WIDTH-1:0]      r_read_re;
  logic [1:0][DATA_WIDTH-1:0]      r_read_im;
  logic [V_PORTS-1:0][3:0]         v_read_row;
  logic [V_PORTS-1:0][DATA_WIDTH-1:0] v_read_re;
  logic [V_PORTS-1:0][DATA_WIDTH-1:0] v_read_im;

  assign rotating = rot_engine.active && rot_engine.phase != 2'd2;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      if (writing_back)
        r_read_row[port] = back_row[port];
      else
        r_read_row[port] = rot_row[port];
    end
    if (row_change)
      r_read_row[0] = row_p_next;
    else if (!writing_back && !rotating)
      r_read_row[0] = launch_q;
    for (int port = 0; port < V_PORTS; port++) begin
      if (port < 2 && writing_back)
        v_read_row[port] = {count[2:0], 1'(port)};
      else
        v_read_row[port] = rot_row[v_lane(port)];
    end
    for (int port = 0; port < 2; port++) begin
      r_read_re[port] = cache_r_re[r_read_row[port]];
      r_read_im[port] = cache_r_im[r_read_row[port]];
    end
    for (int port = 0; port < V_PORTS; port++) begin
      v_read_re[port] = cache_v_re[v_read_row[port]];
      v_read_im[port] = cache_v_im[v_read_row[port]];
    end
  end

  // OPERANDS
  // The pivot unit's phase register is loaded in cycle 12 of each rotation. Where the phase
  // products outlast it (at 3 lanes), the phase factor is held for the whole product window.
  // Every lane issuing in a cycle takes the same coefficient, so one register drives them all.
  localparam int PHASE_CYCLE = 12;
  localparam bit HOLD_PHASE = MUL_DELAY + 1 + 3 * (POSITIONS - 1) > PERIOD + PHASE_CYCLE;

  logic signed [COEF_WIDTH-1:0] phase_re;
  logic signed [COEF_WIDTH-1:0] phase_im;
  logic signed [COEF_WIDTH-1:0] mul_phase_re;
  logic signed [COEF_WIDTH-1:0] mul_phase_im;
  logic signed [COEF_WIDTH-1:0] cos_value;
  logic signed [COEF_WIDTH-1:0] sin_value;
  logic signed [COEF_WIDTH-1:0] sin_negative;
  logic [COEF_WIDTH-1:0]        coef_re;
  logic [COEF_WIDTH-1:0]        coef_im;

  if (HOLD_PHASE) begin : g_hold_phase
    logic signed [COEF_WIDTH-1:0] held_re;
    logic signed [COEF_WIDTH-1:0] held_im;

    always_ff @(posedge clk) begin
      if (launch_delay[MUL_DELAY]) begin
        held_re <= phase_re;
        held_im <= phase_im;
      end
    end

    assign mul_phase_re = held_re;
    assign mul_phase_im = held_im;
  end else begin : g_direct_phase
    assign mul_phase_re = phase_re;
    assign mul_phase_im = phase_im;
  end

  always_ff @(posedge clk) begin
    if (rotating) begin
      coef_re <= rot_engine.phase == 2'd0 ? cos_value : sin_value;
      coef_im <= rot_engine.phase == 2'd0 ? sin_negative : cos_value;
    end else if (mul_engine.active && mul_engine.phase == 2'd0) begin
      coef_re <= mul_phase_re;
      coef_im <= mul_phase_im;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      jac_y_re[lane] = coef_re;
      jac_y_im[lane] = coef_im;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic lower;
      if (mul_engine.active && mul_engine.phase == 2'd0 && mul_valid[lane]) begin
        lower = mul_r[lane] && mul_row[lane] > mul_engine.q;
        jac_op[lane] <= lower ? OP_MUL_CONJ_X : OP_MUL;
        jac_x_re[lane] <= word_re[lane];
        jac_x_im[lane] <= word_im[lane];
      end else if (rotating && rot_valid[lane]) begin
        lower = rot_r[lane] && rot_row[lane] > rot_engine.q;
        if (holds_r(lane) && (rot_r[lane] || !holds_v(lane))) begin
          jac_x_re[lane] <= r_read_re[lane % 2];
          jac_x_im[lane] <= r_read_im[lane % 2];
        end else begin
          jac_x_re[lane] <= v_read_re[v_port(lane)];
          jac_x_im[lane] <= v_read_im[v_port(lane)];
        end
        jac_z_re[lane] <= product_re[lane];
        jac_z_im[lane] <= product_im[lane];
        if (rot_engine.phase == 2'd0)
          jac_op[lane] <= OP_ROT;
        else
          jac_op[lane] <= lower ? OP_ROT_CONJ : OP_ROT;
      end else begin
        jac_op[lane] <= OP_NOP;
      end
    end
    if (!rst_n)
      jac_op <= '0;
  end

  // pivot of the next rotation, forwarded in the cycle its rotated value arrives
  logic signed [DATA_WIDTH-1:0] pivot_re;
  logic signed [DATA_WIDTH-1:0] pivot_im;

  always_comb begin
    pivot_re = r_read_re[0];
    pivot_im = r_read_im[0];
    for (int lane = 0; lane < 2; lane++) begin
      if (arrive_p[lane] && arrive_r[lane] && arrive_row[lane] == launch_q) begin
        pivot_re = result_re[lane][DATA_WIDTH-1:0];
        pivot_im = result_im[lane][DATA_WIDTH-1:0];
      end
    end
  end

  // CACHE WRITE PORTS
  // R has one port for the even rows and one for the odd rows. The two load banks, and the
  // two R lanes, always write rows of opposite parity. The copy at a row change takes its port
  // alone, and the zeroed pivot entry replaces lane 0's rotated value of the same row.
  // V has one port for each V lane, and the load banks use the first two.
  logic [1:0][DATA_WIDTH-1:0]         load_cov_re;
  logic [1:0][DATA_WIDTH-1:0]         load_cov_im;
  logic [1:0]                         r_write_en;
  logic [1:0][2:0]                    r_write_pair;
  logic [1:0][DATA_WIDTH-1:0]         r_write_re;
  logic [1:0][DATA_WIDTH-1:0]         r_write_im;
  logic [V_PORTS-1:0]                 v_write_en;
  logic [V_PORTS-1:0][3:0]            v_write_row;
  logic [V_PORTS-1:0][DATA_WIDTH-1:0] v_write_re;
  logic [V_PORTS-1:0][DATA_WIDTH-1:0] v_write_im;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      load_cov_re[bank] = load_cov_word[bank][DATA_WIDTH-1:0];
      if (load_cov_conj[bank])
        load_cov_im[bank] = -load_cov_word[bank][2*DATA_WIDTH-1:DATA_WIDTH];
      else
        load_cov_im[bank] = load_cov_word[bank][2*DATA_WIDTH-1:DATA_WIDTH];
    end

    for (int parity = 0; parity < 2; parity++) begin
      r_write_en[parity] = 1'b0;
      r_write_pair[parity] = load_cov_row[0][3:1];
      r_write_re[parity] = load_cov_re[0];
      r_write_im[parity] = load_cov_im[0];
      for (int bank = 0; bank < 2; bank++) begin
        if (load_cov_valid[bank] && load_cov_row[bank][0] == 1'(parity)) begin
          r_write_en[parity] = 1'b1;
          r_write_pair[parity] = load_cov_row[bank][3:1];
          r_write_re[parity] = load_cov_re[bank];
          r_write_im[parity] = load_cov_im[bank];
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (arrive_p[lane] && arrive_r[lane] && arrive_row[lane][0] == 1'(parity)) begin
          r_write_en[parity] = 1'b1;
          r_write_pair[parity] = arrive_row[lane][3:1];
          r_write_re[parity] = result_re[lane][DATA_WIDTH-1:0];
          r_write_im[parity] = result_im[lane][DATA_WIDTH-1:0];
        end
      end
      if (row_change && row_p[0] == 1'(parity)) begin
        r_write_en[parity] = 1'b1;
        r_write_pair[parity] = row_p[3:1];
        r_write_re[parity] = r_read_re[0];
        r_write_im[parity] = -r_read_im[0];
      end
      if (launch && launch_q[0] == 1'(parity)) begin
        r_write_en[parity] = 1'b1;
        r_write_pair[parity] = launch_q[3:1];
        r_write_re[parity] = '0;
        r_write_im[parity] = '0;
      end
    end

    for (int port = 0; port < V_PORTS; port++) begin
      v_write_en[port] = port < 2 && load_eig_tag[1][0];
      v_write_row[port] = {load_row[1][0][3:1], 1'(port)};
      v_write_re[port] = eig_rd_data[port % 2][DATA_WIDTH-1:0];
      v_write_im[port] = eig_rd_data[port % 2][2*DATA_WIDTH-1:DATA_WIDTH];
      if (arrive_p[v_lane(port)] && !arrive_r[v_lane(port)]) begin
        v_write_en[port] = 1'b1;
        v_write_row[port] = arrive_row[v_lane(port)];
        v_write_re[port] = result_re[v_lane(port)][DATA_WIDTH-1:0];
        v_write_im[port] = result_im[v_lane(port)][DATA_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < MATRIX_SIZE; row++) begin
      if (r_write_en[row % 2] && r_write_pair[row % 2] == 3'(row / 2)) begin
        cache_r_re[row] <= r_write_re[row % 2];
        cache_r_im[row] <= r_write_im[row % 2];
      end
      for (int port = 0; port < V_PORTS; port++) begin
        if (v_write_en[port] && v_write_row[port] == 4'(row)) begin
          cache_v_re[row] <= v_write_re[port];
          cache_v_im[row] <= v_write_im[port];
        end
      end
    end
  end

  // SRAM WRITES
  // A rotated word is written to its bank as it arrives. Lanes that meet on a bank wait one
  // cycle for each lane before them, and only lanes that can meet another one have a waiting
  // register.
  function automatic bit may_wait(input int lane);
    bit shared;
    shared = 1'b0;
    for (int other = 0; other < lane; other++) begin
      if (holds_v(other) && holds_v(lane))
        shared = 1'b1;
    end
    return shared;
  endfunction

  logic [LANES-1:0]                   pending;
  logic [LANES-1:0][1:0]              pending_delay;
  logic [LANES-1:0]                   pending_r;
  logic [LANES-1:0]                   pending_bank;
  logic [LANES-1:0][ADDR_WIDTH-1:0]   pending_address;
  logic [LANES-1:0][2*DATA_WIDTH-1:0] pending_word;
  logic [LANES-1:0][1:0]              write_rank;
  logic [LANES-1:0]                   write_now;
  logic [LANES-1:0]                   write_pending;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_rank[lane] = '0;
      for (int other = 0; other < lane; other++) begin
        if (arrive_q[other] && arrive_r[other] == arrive_r[lane] && arrive_bank[other] == arrive_bank[lane])
          write_rank[lane] = write_rank[lane] + 2'd1;
      end
      write_now[lane] = arrive_q[lane] && (!may_wait(lane) || write_rank[lane] == '0);
      write_pending[lane] = may_wait(lane) && pending[lane] && pending_delay[lane] == '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (may_wait(lane)) begin
        if (arrive_q[lane]) begin
          pending_delay[lane] <= write_rank[lane] - 2'd1;
          pending_r[lane] <= arrive_r[lane];
          pending_bank[lane] <= arrive_bank[lane];
          pending_address[lane] <= arrive_address[lane];
          pending_word[lane] <= pack(result_re[lane][DATA_WIDTH-1:0], result_im[lane][DATA_WIDTH-1:0]);
        end else if (pending[lane]) begin
          pending_delay[lane] <= pending_delay[lane] - 2'd1;
        end
      end else begin
        pending_delay[lane] <= '0;
        pending_r[lane] <= 1'b0;
        pending_bank[lane] <= 1'b0;
        pending_address[lane] <= '0;
        pending_word[lane] <= '0;
      end
    end
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (may_wait(lane) && arrive_q[lane] && write_rank[lane] != '0)
          pending[lane] <= 1'b1;
        else if (pending[lane] && pending_delay[lane] == '0)
          pending[lane] <= 1'b0;
      end
    end
  end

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
            cov_word[bank] <= pack(r_read_re[bank], -r_read_im[bank]);
          else
            cov_word[bank] <= pack(r_read_re[bank], r_read_im[bank]);
        end
        eig_wr_en[bank] <= 1'b1;
        eig_wr_addr[bank] <= v_address(count[2:0], back_p);
        eig_word[bank] <= pack(v_read_re[bank], v_read_im[bank]);
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_now[lane]) begin
          if (holds_r(lane) && arrive_r[lane]) begin
            cov_wr_en[arrive_bank[lane]] <= 1'b1;
            cov_wr_addr[arrive_bank[lane]] <= arrive_address[lane];
            cov_word[arrive_bank[lane]] <= pack(result_re[lane][DATA_WIDTH-1:0], result_im[lane][DATA_WIDTH-1:0]);
          end
          if (holds_v(lane) && !arrive_r[lane]) begin
            eig_wr_en[arrive_bank[lane]] <= 1'b1;
            eig_wr_addr[arrive_bank[lane]] <= arrive_address[lane];
            eig_word[arrive_bank[lane]] <= pack(result_re[lane][DATA_WIDTH-1:0], result_im[lane][DATA_WIDTH-1:0]);
          end
        end else if (write_pending[lane]) begin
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
  // The diagonal read port prefetches R[p][p] while the unit runs.
  logic [3:0] pivot_read_index;

  assign pivot_read_index = state == IDLE ? diag_read_index : row_p;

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
    .diag_read_index (pivot_read_index),
    .diag_read_data  (diag_read_data)
  );

`ifndef SYNTHESIS
  // CHECKS FROM THE FIRST RESET ON
  // The solver registers its reset, so for the first edge after power-up the unit runs from
  // its power-up state with no reset seen yet. The checks start once the reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // PIVOT LOOP CHECK
  // Counts the cycles from the pivot register load to the first rotated element of the same
  // rotation, both cycles included.
  logic       first_write;
  logic       loop_open;
  logic [5:0] loop_cycles;

  assign first_write = arrive_first;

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

  pivot_loop_closed: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    first_write |-> loop_open && loop_cycles + 6'd1 <= 6'(PIVOT_LOOP_LIMIT))
    else $error("pivot loop longer than %0d cycles or unmatched", PIVOT_LOOP_LIMIT);

  // the next launch may come in the cycle that closes the loop
  pivot_loop_bounded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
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
    cov_read_not_pending: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      cov_rd_en[bank] |-> !cov_pending[bank][cov_rd_addr[bank]])
      else $error("covariance bank %0d read of word %0d with its write pending", bank, cov_rd_addr[bank]);
    eig_read_not_pending: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      eig_rd_en[bank] |-> !eig_pending[bank][eig_rd_addr[bank]])
      else $error("eigenvector bank %0d read of word %0d with its write pending", bank, eig_rd_addr[bank]);
  end

  // every issued operation has a result
  logic [LANES-1:0] issued [LANE_LATENCY];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      issued[0][lane] <= jac_op[lane] != OP_NOP;
    for (int stage = 1; stage < LANE_LATENCY; stage++)
      issued[stage] <= issued[stage-1];
    if (!rst_n) begin
      for (int stage = 0; stage < LANE_LATENCY; stage++)
        issued[stage] <= '0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_result_check
    result_in_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      issued[LANE_LATENCY-1][lane] |-> result_valid[lane])
      else $error("lane %0d result missing", lane);
  end

  // R LANE BANKS
  // Lane 0 holds the R rows of bank 1 and lane 1 those of bank 0, so their banks are constants.
  for (genvar lane = 0; lane < 2; lane++) begin : g_bank_check
    r_read_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      read_engine.active && read_valid[lane] && read_r[lane] |-> (read_row[lane][0] ^ read_engine.q[0]) == 1'(lane == 0))
      else $error("lane %0d reads R row %0d outside its bank", lane, read_row[lane]);
    r_write_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      arrive_q[lane] && arrive_r[lane] |-> (arrive_row[lane][0] ^ arrive_engine.q[0]) == 1'(lane == 0))
      else $error("lane %0d writes R row %0d outside its bank", lane, arrive_row[lane]);
  end

  // EARLY FLAGS
  row_change_in_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    row_change == (state == ROTATE && !launching && count == COUNT_WIDTH'(DRAIN_CYCLES - 2)))
    else $error("row change flag out of step");

  writing_back_in_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    writing_back == (back_active && count < COUNT_WIDTH'(WRITE_BACK_CYCLES) && (state == LOAD || state == WRITE_BACK)))
    else $error("write-back flag out of step");

  // lanes without a waiting register never meet another lane on a bank
  for (genvar lane = 0; lane < LANES; lane++) begin : g_wait_check
    if (!may_wait(lane)) begin : g_alone
      write_alone: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        arrive_q[lane] |-> write_rank[lane] == '0)
        else $error("lane %0d meets another lane on a bank", lane);
    end
  end

  // phase products and rotations take the lanes in different cycles
  mul_apart_from_rotation: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(mul_engine.active && mul_engine.phase == 2'd0 && rotating))
    else $error("phase product and rotation issued in one cycle");

  // CACHE PORT CHECK
  // R port 0 drops lane 0's value when the pivot entry is zeroed, and the copy at a row change
  // takes the port alone.
  cache_zero_same_row: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    launch && arrive_p[0] && arrive_r[0] |-> arrive_row[0] == launch_q)
    else $error("pivot entry zeroed while lane 0 writes row %0d", arrive_row[0]);

  cache_copy_alone: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    row_change |-> load_cov_valid == '0 && !(arrive_p[0] && arrive_r[0]) && !(arrive_p[1] && arrive_r[1]) && !launch)
    else $error("cache write at the row change");

  cache_load_parity: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    load_cov_valid == 2'b11 |-> load_cov_row[0][0] != load_cov_row[1][0])
    else $error("both load banks write rows of one parity");

  cache_lane_parity: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    arrive_p[0] && arrive_r[0] && arrive_p[1] && arrive_r[1] |-> arrive_row[0][0] != arrive_row[1][0])
    else $error("both R lanes write rows of one parity");

  cache_load_alone: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    load_cov_valid != '0 |-> !arrive_p[0] && !arrive_p[1] && !launch)
    else $error("cache load meets a rotated write");

  // CACHE READ PORT CHECK
  // A read port carries one access a cycle: a lane's rotation operand, the write-back pair, the
  // copy at a row change or the pivot of a row's first rotation. Ports 0 and 1 are the R ports,
  // the others the V ports.
  localparam int READ_PORTS = 2 + V_PORTS;

  logic [READ_PORTS-1:0][3:0] read_users;          // pivot, copy, write-back, rotation
  logic [READ_PORTS-1:0][3:0] read_port_row;
  logic                       pivot_forwarded;

  always_comb begin
    pivot_forwarded = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (arrive_p[lane] && arrive_r[lane] && arrive_row[lane] == launch_q)
        pivot_forwarded = 1'b1;
    end

    read_users = '0;
    for (int port = 0; port < 2; port++) begin
      read_port_row[port] = r_read_row[port];
      read_users[port][0] = rotating && rot_valid[port] && (rot_r[port] || !holds_v(port));
      read_users[port][1] = writing_back && back_row[port] != back_p;
    end
    read_users[0][2] = row_change;
    read_users[0][3] = launch && !pivot_forwarded;

    for (int port = 0; port < V_PORTS; port++) begin
      int lane;
      lane = v_lane(port);
      read_port_row[2 + port] = v_read_row[port];
      read_users[2 + port][0] = rotating && rot_valid[lane] && !(holds_r(lane) && (rot_r[lane] || !holds_v(lane)));
      read_users[2 + port][1] = port < 2 && writing_back;
    end
  end

  for (genvar port = 0; port < READ_PORTS; port++) begin : g_read_port_check
    cache_read_one_access: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      $onehot0(read_users[port]))
      else $error("%s cache read port %0d on row %0d for accesses %b (pivot, copy, write-back, rotation)",
                  port < 2 ? "R" : "V", port < 2 ? port : port - 2, $sampled(read_port_row[port]),
                  $sampled(read_users[port]));
  end

  // CACHE READ ROW CHECK
  // Each access's row is rebuilt from the requests that the access serves, never from the
  // signals that steer the port. A rotation operand is the row of the column-q word that its
  // lane read from a bank, 12 - r cycles before rotation p is issued and 13 - r before rotation
  // q, with r the rank on a shared bank as in the schedule. A write-back read is the row of the
  // bank word that its data is written to in the next cycle. The copy reads the column after
  // the one loaded last, and a pivot from the cache is q, counted in launch order from that
  // column. Rotation and write-back rows are compared a cycle after the read, when the lane
  // operation or the bank write shows what took the data.
  typedef struct packed {
    logic       valid;
    logic       r;
    logic       known;            // the word is an entry of column q in its bank
    logic [3:0] row;
  } fetch_t;

  localparam int FETCH_AGES = 13;

  // {known, row} of the stored word at address in bank, against a column
  function automatic logic [4:0] r_row_of(input logic [ADDR_WIDTH-1:0] address, input logic bank,
                                          input logic [3:0] column);
    logic [3:0] row;
    if (address[6:3] == column) begin
      row = {address[2:0], bank ^ column[0]};
      return {row > column, row};
    end
    row = address[6:3];
    return {row < column && address[2:0] == column[3:1] && (row[0] ^ column[0]) == bank, row};
  endfunction

  // LANE FETCHES
  // An R word names q only together with its row, so q is taken from the V words. The first V
  // lane reads row 0 in the cycle of the R lanes' first reads, so every R read finds its q.
  logic [3:0]                         fetch_q;
  logic [3:0]                         fetch_q_held;
  fetch_t [LANES-1:0]                 fetch_now;
  fetch_t [LANES-1:0][FETCH_AGES-1:0] fetched;          // index a: a + 1 cycles ago

  always_comb begin
    fetch_q = fetch_q_held;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_read[0][lane] && !lane_read_r[0][lane])
        fetch_q = eig_rd_addr[lane_read_bank[0][lane]][6:3];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] decoded;
      logic       bank;
      bank = lane_read_bank[0][lane];
      decoded = r_row_of(cov_rd_addr[bank], bank, fetch_q);
      fetch_now[lane] = '0;
      if (lane_read[0][lane] && lane_read_r[0][lane])
        fetch_now[lane] = {1'b1, 1'b1, decoded};
      else if (lane_read[0][lane])
        fetch_now[lane] = {1'b1, 1'b0, 1'b1, eig_rd_addr[bank][2:0], bank};
    end
  end

  always_ff @(posedge clk) begin
    fetch_q_held <= fetch_q;
    for (int lane = 0; lane < LANES; lane++) begin
      fetched[lane][0] <= fetch_now[lane];
      for (int age = 1; age < FETCH_AGES; age++)
        fetched[lane][age] <= fetched[lane][age - 1];
    end
    if (!rst_n)
      fetched <= '0;
  end

  // PORT ROWS ONE CYCLE BACK
  logic [READ_PORTS-1:0][3:0] port_row_before;
  logic [LANES-1:0]           rotation_before;
  logic                       write_back_before;

  always_ff @(posedge clk) begin
    port_row_before <= read_port_row;
    write_back_before <= writing_back && rst_n;
    for (int lane = 0; lane < LANES; lane++)
      rotation_before[lane] <= rst_n && (jac_op[lane] == OP_ROT || jac_op[lane] == OP_ROT_CONJ);
  end

  // ROTATION OPERANDS
  // A rotation that follows one in the cycle before is rotation q of the same entry.
  logic [LANES-1:0]      rotation_issued;
  logic [LANES-1:0]      rotation_found;
  logic [LANES-1:0]      rotation_known;
  logic [LANES-1:0][3:0] rotation_wanted;
  logic [LANES-1:0][2:0] rotation_port;            // R ports 0 and 1, V port k at 2 + k
  logic [LANES-1:0][3:0] rotation_port_row;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      int first_age;
      rotation_issued[lane] = jac_op[lane] == OP_ROT || jac_op[lane] == OP_ROT_CONJ;
      first_age = rotation_before[lane] ? 10 : 9;
      rotation_found[lane] = 1'b0;
      rotation_known[lane] = 1'b0;
      rotation_wanted[lane] = '0;
      rotation_port[lane] = '0;
      for (int age = first_age; age < first_age + 3; age++) begin
        if (fetched[lane][age].valid) begin
          rotation_found[lane] = 1'b1;
          rotation_known[lane] = fetched[lane][age].known;
          rotation_wanted[lane] = fetched[lane][age].row;
          rotation_port[lane] = fetched[lane][age].r ? 3'(lane % 2) : 3'(2 + v_port(lane));
        end
      end
      rotation_port_row[lane] = port_row_before[rotation_port[lane]];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rotation_row_check
    cache_rotation_fetched: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      rotation_issued[lane] |-> rotation_found[lane] && rotation_known[lane])
      else $error("rotation of lane %0d without a word of column q read from its bank", lane);

    cache_rotation_row: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      rotation_issued[lane] && rotation_found[lane] |-> rotation_port_row[lane] == rotation_wanted[lane])
      else $error("%s cache read port %0d on row %0d, where the rotation of lane %0d needs row %0d",
                  $sampled(rotation_port[lane]) < 2 ? "R" : "V",
                  $sampled(rotation_port[lane]) < 2 ? $sampled(rotation_port[lane]) : $sampled(rotation_port[lane]) - 2,
                  $sampled(rotation_port_row[lane]), lane, $sampled(rotation_wanted[lane]));
  end

  // WRITE-BACK
  // R read port b and V read port b feed the words of banks b, and every write-back cycle
  // writes both eigenvector banks, whose address names the column.
  logic [1:0][4:0] back_r_row;
  logic [1:0][3:0] back_v_row;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      back_r_row[bank] = r_row_of(cov_wr_addr[bank], 1'(bank), eig_wr_addr[bank][6:3]);
      back_v_row[bank] = {eig_wr_addr[bank][2:0], 1'(bank)};
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_write_back_row_check
    cache_write_back_r_word: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      write_back_before && cov_wr_en[bank] |-> back_r_row[bank][4])
      else $error("write-back to covariance bank %0d at word %0d, which is not a word of column %0d in that bank",
                  bank, $sampled(cov_wr_addr[bank]), $sampled(eig_wr_addr[bank][6:3]));

    cache_write_back_r_row: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      write_back_before && cov_wr_en[bank] && back_r_row[bank][4] |-> port_row_before[bank] == back_r_row[bank][3:0])
      else $error("R cache read port %0d on row %0d, where the write-back to bank %0d needs row %0d", bank,
                  $sampled(port_row_before[bank]), bank, $sampled(back_r_row[bank][3:0]));

    cache_write_back_v_row: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      write_back_before |-> eig_wr_en[bank] && port_row_before[2 + bank] == back_v_row[bank])
      else $error("V cache read port %0d on row %0d, where the write-back to bank %0d needs row %0d", bank,
                  $sampled(port_row_before[2 + bank]), bank, $sampled(back_v_row[bank]));
  end

  // COPY AND PIVOT
  // The load reads both eigenvector banks at words of its column, and the rotations of a
  // row run q = p + 1 to 15 in launch order.
  logic [3:0] loaded_column;
  logic [3:0] next_column;
  logic [3:0] pivot_row;

  assign next_column = loaded_column == 4'(MATRIX_SIZE - 2) ? '0 : loaded_column + 4'd1;

  always_ff @(posedge clk) begin
    if (load_eig_tag[0][0]) begin
      loaded_column <= eig_rd_addr[0][6:3];
      pivot_row <= eig_rd_addr[0][6:3] + 4'd1;
    end else if (launch) begin
      pivot_row <= pivot_row + 4'd1;
    end
  end

  cache_copy_row: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    row_change |-> read_port_row[0] == next_column)
    else $error("R cache read port 0 on row %0d, where the copy at the row change needs row %0d",
                $sampled(read_port_row[0]), $sampled(next_column));

  cache_pivot_row: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    launch && !pivot_forwarded |-> read_port_row[0] == pivot_row)
    else $error("R cache read port 0 on row %0d, where the pivot of the launch needs row %0d",
                $sampled(read_port_row[0]), $sampled(pivot_row));
`endif

endmodule
