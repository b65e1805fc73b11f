// Self-checking testbench of toa_top against the reference model's cases.
module toa_tb;

  localparam int BEATS = 128;
  localparam int MAX_CASES = 64;
  localparam int LATENCY_LIMIT = 30000;
  localparam int RESET_EDGES = 3;            // minimum of each clock while a reset is low
  localparam int CSI_READY_EDGES = 3;        // csi_ready back after rst_n
  localparam int EVENT_PCLK_CYCLES = 16;     // clk event to its IRQ_STATUS bit
  localparam int STATS_WAIT_STATES = 20;
  localparam int CONFIG_WAIT_STATES = 12;

  // REGISTER MAP
  localparam logic [11:0] REG_CONFIG = 12'h000;
  localparam logic [11:0] REG_THRESHOLD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_POWER = 12'h00c;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_LATENCY_LAST = 12'h020;
  localparam logic [11:0] REG_LATENCY_MAX = 12'h024;
  localparam logic [11:0] REG_CYCLES_COV = 12'h030;
  localparam logic [11:0] REG_CYCLES_JACOBI = 12'h034;
  localparam logic [11:0] REG_CYCLES_SELECT = 12'h038;
  localparam logic [11:0] REG_CYCLES_SCAN = 12'h03c;
  localparam logic [11:0] REG_CYCLES_DETECT = 12'h040;
  localparam logic [11:0] REG_RESULTS = 12'h050;
  localparam logic [11:0] REG_DROPPED = 12'h054;
  localparam logic [11:0] REG_REPEATED = 12'h058;

  localparam logic [3:0] IRQ_RESULT = 4'b0001;
  localparam logic [3:0] IRQ_DROPPED = 4'b0010;
  localparam logic [3:0] IRQ_REPEATED = 4'b0100;
  localparam logic [3:0] IRQ_POWER = 4'b1000;

  localparam logic [2:0] STATE_OFF = 3'd0;
  localparam logic [2:0] STATE_ACK_LOW = 3'd1;
  localparam logic [2:0] STATE_ACK_HIGH = 3'd2;
  localparam logic [2:0] STATE_UP = 3'd3;
  localparam logic [2:0] STATE_DOWN = 3'd4;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n;
  logic        csi_valid = 1'b0;
  logic        csi_first = 1'b0;
  logic [95:0] csi_data = '0;
  logic        csi_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_irq;
  logic        res_ready = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        pmic_req;
  logic        pmic_ack;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  toa_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .csi_valid (csi_valid),
    .csi_first (csi_first),
    .csi_data  (csi_data),
    .csi_ready (csi_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_irq   (res_irq),
    .res_ready (res_ready),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .pmic_req  (pmic_req),
    .pmic_ack  (pmic_ack),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  toa_tb_pmic pmic (
    .pclk     (pclk),
    .pmic_req (pmic_req),
    .pmic_ack (pmic_ack)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  string       cases_folder = "tests/cases";
  int unsigned seed = 1;
  real         clk_period_ns = 1.111;
  real         pclk_period_ns = 5.0;
  real         pclk_phase_ns;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    pclk_phase_ns = 0.3 + real'((seed * 7919) % 4400) / 1000.0;
  end

  // CLOCKS
  bit clk_running = 1'b1;

  // The halves are whole picoseconds that add up to the period, so 1.111 ns is not rounded to 1.112 ns.
  initial begin
    int period_ps;
    int high_ps;
    #1ps;
    period_ps = int'(clk_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      if (clk_running)
        clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #1ps;
    #(pclk_phase_ns * 1ns);
    forever begin
      #(pclk_period_ns * 0.5ns) pclk = 1'b1;
      #(pclk_period_ns * 0.5ns) pclk = 1'b0;
    end
  end

  // The clock period is measured, since a coarse time precision would round it.
  task automatic check_clock();
    realtime first;
    realtime period;
    @(posedge clk);
    first = $realtime;
    repeat (100) @(posedge clk);
    period = ($realtime - first) / 100.0;
    if (period < 0.99 * clk_period_ns * 1ns || period > 1.01 * clk_period_ns * 1ns)
      fail($sformatf("clk period is %.4f ns, not %.3f ns (time precision?)", period / 1ns, clk_period_ns));
  endtask

  longint unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  realtime pclk_rise_time = 0;

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
  end

  // CLOCK DOMAIN RESET TRACKING
  int  core_reset_clk_edges = 0;
  int  core_reset_pclk_edges = 0;
  int  apb_reset_clk_edges = 0;
  int  apb_reset_pclk_edges = 0;
  int  core_reset_run = 0;           // clk edges of the present rst_n pulse
  int  core_release_edges = 0;       // clk edges since rst_n rose
  int  apb_release_edges = 0;        // pclk edges since presetn rose
  int  core_release_pclk_edges = 0;  // pclk edges since rst_n rose
  bit  core_out_of_reset = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_reset_clk_edges++;
      core_reset_run++;
      core_release_edges = 0;
    end else begin
      core_reset_run = 0;
      if (core_release_edges < 1000000)
        core_release_edges++;
    end
    if (presetn !== 1'b1)
      apb_reset_clk_edges++;
    core_out_of_reset = rst_n === 1'b1 && core_release_edges > CSI_READY_EDGES;
  end

  always @(posedge pclk) begin
    if (rst_n !== 1'b1) begin
      core_reset_pclk_edges++;
      core_release_pclk_edges = 0;
    end else if (core_release_pclk_edges < 1000000) begin
      core_release_pclk_edges++;
    end
    if (presetn !== 1'b1) begin
      apb_reset_pclk_edges++;
      apb_release_edges = 0;
    end else if (apb_release_edges < 1000000) begin
      apb_release_edges++;
    end
  end

  function automatic longint unsigned now_ns();
    return longint'($realtime / 1ns);
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return next_random() % limit;
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  // FAILURE
  bit halted = 1'b0;

  // A failure ends the run and never returns, so no later line can report a pass.
  task automatic fail(input string text);
    $display("BENCH FAIL at %0d ns (test %s, seed %0d): %s", now_ns(), test_name, seed, text);
    $display("bench: %0d jobs started, %0d results checked, position %0d, %0d beats queued, configured case %0d",
             jobs_started, results_checked, position, beat_queue.size(), configured_case);
    $finish;
    wait (halted);
  endtask

  // CASES
  logic [95:0]  case_beats [0:MAX_CASES*BEATS-1];
  logic [127:0] case_jobs [0:MAX_CASES-1];
  logic [31:0]  case_count_word [0:0];
  int           case_count = 0;
  bit           case_checked [MAX_CASES];

  function automatic logic [2:0] case_d(input int index);
    return case_jobs[index][98:96];
  endfunction

  function automatic logic [31:0] case_threshold(input int index);
    return case_jobs[index][95:64];
  endfunction

  function automatic logic [63:0] case_result(input int index);
    return case_jobs[index][63:0];
  endfunction

  task automatic load_cases();
    case_count_word[0] = 'x;
    $readmemh({cases_folder, "/count.hex"}, case_count_word);
    if ($isunknown(case_count_word[0]))
      fail($sformatf("no case count in %s/count.hex", cases_folder));
    case_count = int'(case_count_word[0]);
    if (case_count < 1 || case_count > MAX_CASES)
      fail($sformatf("%s/count.hex gives %0d cases", cases_folder, case_count));
    for (int index = 0; index < MAX_CASES; index++)
      case_jobs[index] = 'x;
    for (int index = 0; index < MAX_CASES * BEATS; index++)
      case_beats[index] = 'x;
    $readmemh({cases_folder, "/jobs.hex"}, case_jobs, 0, case_count - 1);
    $readmemh({cases_folder, "/beats.hex"}, case_beats, 0, case_count * BEATS - 1);
    for (int index = 0; index < case_count; index++) begin
      if ($isunknown(case_jobs[index]) || case_d(index) < 1 || case_d(index) > 4)
        fail($sformatf("case %0d has no valid line in jobs.hex", index));
      if ($isunknown(case_beats[index * BEATS + BEATS - 1]))
        fail($sformatf("case %0d has fewer than %0d beats", index, BEATS));
    end
  endtask

  // CAPTURE MODEL
  int  position = 0;                // position of the next beat in the measurement
  bit  measuring = 1'b0;
  bit  stray_run = 1'b0;
  int  drops_expected = 0;
  int  drop_events = 0;

  // CSI SOURCE
  typedef struct {
    logic [95:0] data;
    logic        first;
    logic        last;
    int          case_index;
    int          measurement;
  } beat_t;

  beat_t beat_queue[$];
  int    measurements_queued = 0;
  int    gap_percent = 0;
  int    beat_spacing = 1;                // clk cycles from one beat to the next, at least
  int    spacing_count = 0;
  bit    presenting = 1'b0;
  int    hold_cycles = 0;
  bit    hold_limited = 1'b1;             // the hold limit applies to every cycle of this offer so far
  int    hold_limit = LATENCY_LIMIT;
  int    hold_max_final = 0;
  bit    hold_limited_final;              // the limit applied to the last final beat taken
  int    beats_accepted = 0;
  int    configured_case = -1;
  int    config_pending = -1;
  bit    config_done = 1'b1;

  task automatic queue_measurement(input int case_index);
    beat_t beat;
    for (int index = 0; index < BEATS; index++) begin
      beat.data = case_beats[case_index * BEATS + index];
      beat.first = (index == 0);
      beat.last = (index == BEATS - 1);
      beat.case_index = case_index;
      beat.measurement = measurements_queued;
      beat_queue.push_back(beat);
    end
    measurements_queued++;
  endtask

  // Beats that capture must drop: a fragment, or stray beats when with_first is 0.
  task automatic queue_fragment(input int case_index, input int count, input bit with_first);
    beat_t beat;
    for (int index = 0; index < count; index++) begin
      beat.data = case_beats[case_index * BEATS + index % BEATS];
      beat.first = with_first && (index == 0);
      beat.last = 1'b0;
      beat.case_index = -1;
      beat.measurement = -1;
      beat_queue.push_back(beat);
    end
  endtask

  task automatic flush_source();
    beat_queue.delete();
    presenting = 1'b0;
    hold_cycles = 0;
    hold_limited = 1'b1;
    csi_valid <= #200ps 1'b0;
  endtask

  // The final beat waits for its configuration, so the job's copy is known.
  function automatic bit beat_allowed();
    if (!beat_queue[0].last)
      return 1'b1;
    return beat_queue[0].case_index == configured_case && config_done;
  endfunction

  // Inputs change a little after the edge, so registers on derived clocks inside the design never race them.
  always @(posedge clk) begin : csi_source
    if (core_out_of_reset && csi_valid && !(measuring && position == BEATS - 1) && csi_ready !== 1'b1)
      fail($sformatf("csi_ready low for a beat in position %0d", position));
    if (csi_valid && csi_ready && presenting) begin
      accept_beat(beat_queue.pop_front());
      presenting = 1'b0;
      hold_cycles = 0;
      hold_limited = 1'b1;
    end else if (presenting) begin
      hold_cycles++;
      hold_limited &= hold_limit_applies();
      if (hold_limited && hold_cycles > hold_limit)
        fail($sformatf("csi_ready held a beat for %0d cycles with the solver up and no word held back", hold_cycles));
    end

    if (presenting && !beat_allowed())
      presenting = 1'b0;
    spacing_count++;
    if (!presenting && beat_queue.size() > 0) begin
      if (beat_queue[0].case_index >= 0)
        request_config(beat_queue[0].case_index);
      if (random_below(100) >= gap_percent && spacing_count >= beat_spacing && beat_allowed()) begin
        presenting = 1'b1;
        spacing_count = 0;
      end
    end

    csi_valid <= #200ps presenting;
    if (presenting) begin
      csi_first <= #200ps beat_queue[0].first;
      csi_data <= #200ps beat_queue[0].data;
    end else begin
      csi_first <= #200ps random_below(8) == 0;
      csi_data <= #200ps {next_random(), next_random(), next_random()};
    end
  end

  // SCOREBOARD
  typedef struct {
    int              case_index;
    int              measurement;
    logic [63:0]     expected;
    longint unsigned accept_cycle;
  } job_t;

  job_t            jobs_pending[$];
  int              ready_low_percent = 0;
  bit              ready_hold = 1'b0;
  bit              result_seen = 1'b0;
  bit              handshake_last = 1'b0;
  logic [3:0]      sequence_next = 4'd0;
  int              jobs_started = 0;
  int              results_taken = 0;
  int              results_checked = 0;
  int              repeats_low = 0;
  int              repeats_high = 0;
  int              latency_max = 0;
  int              latency_max_run = 0;
  int              latency_last = 0;
  bit              latency_judged = 1'b1;
  longint unsigned last_accept_ns = 0;
  longint unsigned result_cycle = 0;

  task automatic accept_beat(input beat_t beat);
    job_t job;
    beats_accepted++;
    if (beat.first) begin
      if (measuring)
        count_drop();
      measuring = 1'b1;
      stray_run = 1'b0;
      position = 1;
    end else if (measuring) begin
      position++;
    end else if (!stray_run) begin
      count_drop();
      stray_run = 1'b1;
    end

    if (measuring && position == BEATS) begin
      measuring = 1'b0;
      position = 0;
      if (!beat.last)
        fail("bench: a measurement completed on a beat not marked last");
      job.case_index = beat.case_index;
      job.measurement = beat.measurement;
      job.expected = case_result(beat.case_index);
      job.expected[39:36] = sequence_next;
      job.accept_cycle = cycle;
      jobs_pending.push_back(job);
      sequence_next++;
      jobs_started++;
      last_accept_ns = now_ns();
      if (hold_cycles > hold_max_final)
        hold_max_final = hold_cycles;
      hold_limited_final = hold_limited;
    end else if (beat.last) begin
      fail("bench: a beat marked last did not complete a measurement");
    end
  endtask

  task automatic count_drop();
    drops_expected++;
    drop_events++;
  endtask

  task automatic clear_core_state();
    flush_source();
    jobs_pending.delete();
    sequence_next = 4'd0;
    results_taken = 0;
    drops_expected = 0;
    repeats_low = 0;
    repeats_high = 0;
    latency_max = 0;
    latency_last = 0;
    measuring = 1'b0;
    stray_run = 1'b0;
    position = 0;
    result_seen = 1'b0;
  endtask

  // RESULT SINK
  always @(posedge clk) begin : result_sink
    if (rst_n === 1'b1 && core_out_of_reset) begin
      if (handshake_last && res_valid !== 1'b0)
        fail("res_valid stayed high in the cycle after a handshake");

      if (res_valid === 1'b1 && !result_seen) begin
        result_seen = 1'b1;
        if (jobs_pending.size() == 0)
          fail($sformatf("result %h with no measurement outstanding", res_data));
        if (pmic_ack !== 1'b1)
          fail("the result register took a word while VDD_SR was down");
        results_taken++;
        result_cycle = cycle;
        latency_last = int'(cycle - jobs_pending[0].accept_cycle);
        if (latency_last > latency_max)
          latency_max = latency_last;
        if (latency_last > latency_max_run)
          latency_max_run = latency_last;
        if (latency_judged && latency_last > LATENCY_LIMIT)
          fail($sformatf("latency %0d cycles over %0d", latency_last, LATENCY_LIMIT));
      end

      if (res_valid === 1'b1 && res_data !== jobs_pending[0].expected)
        fail($sformatf("measurement %0d (case %0d): result %h, expected %h",
                       jobs_pending[0].measurement, jobs_pending[0].case_index, res_data,
                       jobs_pending[0].expected));

      handshake_last = res_valid === 1'b1 && res_ready;
      if (handshake_last) begin
        case_checked[jobs_pending[0].case_index] = 1'b1;
        void'(jobs_pending.pop_front());
        results_checked++;
        result_seen = 1'b0;
      end
    end else begin
      handshake_last = 1'b0;
    end

    res_ready <= #200ps !ready_hold && random_below(100) >= ready_low_percent;
  end

  // CSI AND RESULT RULES
  bit held_valid = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk) begin : port_rules
    if (rst_n !== 1'b1) begin
      if (core_reset_run > 1 && csi_ready !== 1'b0)
        fail("csi_ready not low in reset");
      if (core_reset_run > 1 && res_valid !== 1'b0)
        fail("res_valid not low in reset");
      held_valid = 1'b0;
    end else if (core_out_of_reset) begin
      if ($isunknown({csi_ready, res_valid, res_irq}))
        fail("unknown value on csi_ready, res_valid or res_irq");
      if (res_valid && $isunknown(res_data))
        fail("unknown value on res_data");
      if (held_valid && (res_valid !== 1'b1 || res_data !== held_data))
        fail("result word changed before res_ready");
      held_valid = res_valid && !res_ready;
      held_data = res_data;
    end else begin
      held_valid = 1'b0;
    end
  end

  // APB MASTER
  bit          apb_busy = 1'b0;
  logic [2:0]  shadow_d = 3'd1;
  logic [31:0] shadow_threshold = 32'd0;
  logic        shadow_power = 1'b1;
  logic [3:0]  shadow_enable = 4'd0;
  longint unsigned enable_change_ns = 0;

  function automatic bit register_mapped(input logic [11:0] address);
    case (address)
      REG_CONFIG, REG_THRESHOLD, REG_STATUS, REG_POWER, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_LATENCY_LAST,
      REG_LATENCY_MAX, REG_CYCLES_COV, REG_CYCLES_JACOBI, REG_CYCLES_SELECT, REG_CYCLES_SCAN,
      REG_CYCLES_DETECT, REG_RESULTS, REG_DROPPED, REG_REPEATED:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic bit register_writable(input logic [11:0] address);
    return address == REG_CONFIG || address == REG_THRESHOLD || address == REG_POWER ||
           address == REG_IRQ_STATUS || address == REG_IRQ_ENABLE;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address)
      REG_CONFIG: return 32'h7;
      REG_THRESHOLD: return 32'hffff_ffff;
      REG_STATUS: return 32'h3f;
      REG_POWER: return 32'h1;
      REG_IRQ_STATUS, REG_IRQ_ENABLE: return 32'hf;
      REG_LATENCY_LAST, REG_LATENCY_MAX: return 32'hff_ffff;
      default: return 32'hffff;
    endcase
  endfunction

  function automatic bit error_expected(input bit write, input logic [11:0] address, input logic [31:0] data);
    if (address[1:0] != 2'b00 || !register_mapped(address))
      return 1'b1;
    if (write && !register_writable(address))
      return 1'b1;
    if (write && address == REG_CONFIG && (data[2:0] < 3'd1 || data[2:0] > 3'd4))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic int wait_states_allowed(input bit write, input logic [11:0] address);
    if (address >= REG_LATENCY_LAST && address <= REG_REPEATED)
      return STATS_WAIT_STATES;
    if (write && (address == REG_CONFIG || address == REG_THRESHOLD))
      return CONFIG_WAIT_STATES;
    return 0;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit from_writer = 1'b0);
    int  waited;
    bit  exempt;
    waited = 0;
    while (apb_busy) begin
      @(posedge pclk);
      count_wait(waited, 20000, "APB bus");
    end
    apb_busy = 1'b1;

    // The setup phase must reach the next edge, so a start late in the cycle waits for the one after.
    if (!(psel === 1'b1 && penable === 1'b0) && $realtime - pclk_rise_time > (pclk_period_ns - 1.0) * 1ns)
      @(posedge pclk);
    psel <= #200ps 1'b1;
    penable <= #200ps 1'b0;
    pwrite <= #200ps write;
    paddr <= #200ps address;
    pwdata <= #200ps write ? data : next_random();
    @(posedge pclk);
    exempt = presetn !== 1'b1 || apb_release_edges < 3 || rst_n !== 1'b1 || core_release_pclk_edges < 8;
    penable <= #200ps 1'b1;
    waited = -1;
    do begin
      @(posedge pclk);
      waited++;
      if (presetn !== 1'b1 || rst_n !== 1'b1)
        exempt = 1'b1;
      if (presetn === 1'b1 && rst_n === 1'b1 && $isunknown(pready))
        fail($sformatf("unknown pready at %h", address));
      if (waited > 4000)
        fail($sformatf("pready missing at %h", address));
    end while (pready !== 1'b1);
    read_data = prdata;
    error = pslverr;
    if (!exempt && waited > wait_states_allowed(write, address))
      fail($sformatf("%0d wait states at %h, at most %0d", waited, address, wait_states_allowed(write, address)));
    if (error !== error_expected(write, address, data))
      fail($sformatf("%s of %h with %h: pslverr %b", write ? "write" : "read", address, data, error));
    if ((error || write) && read_data !== 32'h0)
      fail($sformatf("prdata %h with an error or a write at %h", read_data, address));
    if (!write && (read_data & ~register_mask(address)) !== 32'h0)
      fail($sformatf("reserved bits set in %h read from %h", read_data, address));
    if (write && !error)
      update_shadow(address, data);
    if (write && !error && !from_writer && (address == REG_CONFIG || address == REG_THRESHOLD))
      configured_case = -1;
    psel <= #200ps 1'b0;
    penable <= #200ps 1'b0;
    pwrite <= #200ps random_below(2);
    paddr <= #200ps 12'(next_random());
    apb_busy = 1'b0;
  endtask

  task automatic update_shadow(input logic [11:0] address, input logic [31:0] data);
    case (address)
      REG_CONFIG: shadow_d = data[2:0];
      REG_THRESHOLD: shadow_threshold = data;
      REG_POWER: shadow_power = data[0];
      REG_IRQ_ENABLE: begin
        shadow_enable = data[3:0];
        enable_change_ns = now_ns();
      end
      default: ;
    endcase
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit from_writer = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error, from_writer);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if ($isunknown(data))
      fail($sformatf("read of %h gave %h", address, data));
    if (address == REG_CONFIG && data !== {29'd0, shadow_d})
      fail($sformatf("CONFIG reads %h, written %h", data, shadow_d));
    if (address == REG_THRESHOLD && data !== shadow_threshold)
      fail($sformatf("THRESHOLD reads %h, written %h", data, shadow_threshold));
    if (address == REG_POWER && data !== {31'd0, shadow_power})
      fail($sformatf("POWER reads %h, written %h", data, shadow_power));
    if (address == REG_IRQ_ENABLE && data !== {28'd0, shadow_enable})
      fail($sformatf("IRQ_ENABLE reads %h, written %h", data, shadow_enable));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic apb_reset_shadow();
    shadow_d = 3'd1;
    shadow_threshold = 32'd0;
    shadow_power = 1'b1;
    shadow_enable = 4'd0;
    enable_change_ns = now_ns();
  endtask

  // CONFIGURATION WRITER
  task automatic request_config(input int case_index);
    if (case_index != configured_case && config_pending < 0) begin
      config_pending = case_index;
      config_done = 1'b0;
    end
  endtask

  always @(posedge pclk) begin : config_writer
    if (config_pending >= 0 && !apb_busy && presetn === 1'b1) begin
      int case_index;
      case_index = config_pending;
      apb_write(REG_CONFIG, {29'd0, case_d(case_index)}, 1'b1);
      apb_write(REG_THRESHOLD, case_threshold(case_index), 1'b1);
      if (config_pending == case_index) begin
        configured_case = case_index;
        config_pending = -1;
        config_done = 1'b1;
      end
    end
  end

  // A reset of the registers voids the configuration of the measurement being sent.
  task automatic forget_config();
    configured_case = -1;
    config_pending = -1;
    config_done = 1'b0;
    if (presenting && beat_queue[0].last)
      presenting = 1'b0;
  endtask

  // INTERRUPT RULE
  always @(posedge clk) begin : interrupt_rule
    if (core_out_of_reset && test_mode === 1'b0 && shadow_enable == 4'd0 && apb_release_edges > 4 &&
        now_ns() > enable_change_ns + longint'(2 * pclk_period_ns + 4 * clk_period_ns) + 2 &&
        res_irq !== 1'b0)
      fail("res_irq high with every interrupt disabled");
  end

  // PMIC RULES
  int   ack_low_edges = 0;
  logic request_last = 1'b0;

  always @(posedge pclk) begin : pmic_rules
    if (presetn === 1'b1 && test_mode === 1'b0 && pmic_req === 1'b1 && request_last !== 1'b1 && ack_low_edges < 2)
      fail("pmic_req rose before pmic_ack was seen low");
    ack_low_edges = pmic_ack === 1'b0 ? ack_low_edges + 1 : 0;
    request_last = pmic_req;
  end

  // SOLVER AVAILABILITY
  // The hold limit of a final beat applies only if the solver is up and res_ready holds no word back for the
  // whole time that the beat is offered.
  // The solver counts as up from 16 pclk cycles after pmic_ack rose, or after a reset ended, with the rail
  // requested and POWER.on set. A forced power-down by presetn lasts until pmic_req has fallen.
  localparam int SOLVER_READY_PCLK = 16;

  int solver_up_edges = 0;
  bit forced_down = 1'b0;

  always @(posedge pclk) begin : solver_up_model
    if (presetn !== 1'b1)
      forced_down = 1'b1;
    else if (pmic_req !== 1'b1)
      forced_down = 1'b0;
    if (rst_n === 1'b1 && presetn === 1'b1 && test_mode === 1'b0 && !forced_down && shadow_power &&
        pmic_req === 1'b1 && pmic_ack === 1'b1) begin
      if (solver_up_edges < 1000000)
        solver_up_edges++;
    end else begin
      solver_up_edges = 0;
    end
  end

  function automatic bit hold_limit_applies();
    return solver_up_edges > SOLVER_READY_PCLK && !(res_valid === 1'b1 && res_ready !== 1'b1);
  endfunction

  // WAITS
  task automatic count_wait(inout int waited, input int limit, input string what);
    waited++;
    if (waited > limit)
      fail($sformatf("%s: no progress after %0d cycles", what, limit));
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_results(input int count, input int limit, input string what);
    int waited = 0;
    while (results_checked < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d of %0d results after %0d cycles", what, results_checked, count, waited));
    end
  endtask

  task automatic wait_jobs(input int count, input int limit, input string what);
    int waited = 0;
    while (jobs_started < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d of %0d jobs started after %0d cycles", what, jobs_started, count, waited));
    end
  endtask

  task automatic wait_idle(input int limit, input string what);
    int waited = 0;
    while (beat_queue.size() > 0 || jobs_pending.size() > 0 || presenting) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d beats and %0d results outstanding after %0d cycles", what, beat_queue.size(),
                       jobs_pending.size(), waited));
    end
  endtask

  task automatic wait_status(input logic [2:0] state, input int limit, input string what);
    logic [31:0] data;
    int          polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
      if (polls > limit)
        fail($sformatf("%s: STATUS %h, waiting for state %0d", what, data, state));
    end while (data[2:0] !== state || (state == STATE_UP && data[3] !== 1'b1));
  endtask

  // RESETS
  bit watch_request = 1'b0;

  // Hold the resets low across the minimum edges of both clocks plus any extra, from an arbitrary instant.
  task automatic pulse_reset(input bit core, input bit apb, input int extra_clk, input int extra_pclk);
    int          clk_start;
    int          pclk_start;
    bit          first_read;
    logic [31:0] data;
    #(random_below(1000) * 1ps);
    if (core)
      clear_core_state();
    if (apb) begin
      apb_reset_shadow();
      forget_config();
    end
    if (core && !apb && pmic_req === 1'b1)
      watch_request = 1'b1;
    clk_start = core ? core_reset_clk_edges : apb_reset_clk_edges;
    pclk_start = core ? core_reset_pclk_edges : apb_reset_pclk_edges;
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    while (((core ? core_reset_clk_edges : apb_reset_clk_edges) - clk_start < RESET_EDGES + extra_clk) ||
           ((core ? core_reset_pclk_edges : apb_reset_pclk_edges) - pclk_start < RESET_EDGES + extra_pclk)) begin
      @(posedge clk or posedge pclk);
      #1ps;
    end
    #(random_range(10, 400) * 1ps);
    if (core && apb && pmic_req !== 1'b0)
      fail("pmic_req not low at the end of a power-on reset");

    // A read goes out with the release, so the first pclk edge samples its setup phase.
    first_read = !apb_busy;
    if (first_read) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = apb ? REG_CONFIG : REG_LATENCY_MAX;
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    if (first_read && apb)
      apb_read(REG_CONFIG, data);
    else if (first_read)
      apb_expect(REG_LATENCY_MAX, 32'h0, "LATENCY_MAX read in the first cycle after rst_n");
    watch_request = 1'b0;
  endtask

  always @(negedge pmic_req)
    if (watch_request)
      fail("pmic_req fell during rst_n alone");

  // POWER
  task automatic set_power(input bit on);
    apb_write(REG_POWER, {31'd0, on});
  endtask

  // STATISTICS
  task automatic check_statistics(input string what);
    logic [31:0] data;
    apb_expect(REG_RESULTS, 32'(results_taken & 16'hffff), {what, ": RESULTS"});
    apb_expect(REG_DROPPED, 32'(drops_expected & 16'hffff), {what, ": DROPPED"});
    apb_read(REG_REPEATED, data);
    if (int'(data) < repeats_low || int'(data) > repeats_high)
      fail($sformatf("%s: REPEATED %0d, expected %0d to %0d", what, data, repeats_low, repeats_high));
    apb_expect(REG_LATENCY_LAST, 32'(latency_last), {what, ": LATENCY_LAST"});
    apb_expect(REG_LATENCY_MAX, 32'(latency_max), {what, ": LATENCY_MAX"});
  endtask

  task automatic read_phase_cycles(output int cycles [5]);
    logic [31:0] data;
    apb_read(REG_CYCLES_COV, data);
    cycles[0] = int'(data);
    apb_read(REG_CYCLES_JACOBI, data);
    cycles[1] = int'(data);
    apb_read(REG_CYCLES_SELECT, data);
    cycles[2] = int'(data);
    apb_read(REG_CYCLES_SCAN, data);
    cycles[3] = int'(data);
    apb_read(REG_CYCLES_DETECT, data);
    cycles[4] = int'(data);
  endtask

  // TESTS
  int next_case = 0;

  function automatic int take_case();
    int index;
    index = next_case;
    next_case = (next_case + 1) % case_count;
    return index;
  endfunction

  // WORKLOAD
  task automatic run_workload();
    int              count;
    int              cycles [5];
    longint unsigned peak_start;
    longint unsigned peak_end;
    longint unsigned beats_end;
    longint unsigned idle_start;
    int              sum;

    // Every case once, back to back. The source paces its beats so that the next measurement arrives over a
    // whole covariance phase.
    count = case_count < 5 ? 5 : case_count;
    beat_spacing = 20;
    for (int index = 0; index < count; index++)
      queue_measurement(take_case());

    // Peak window
    wait_jobs(2, 3 * LATENCY_LIMIT, "workload");
    peak_start = last_accept_ns;
    wait_position(BEATS - 1, 30 * BEATS, "workload third measurement");
    beats_end = now_ns();
    wait_results(count, count * LATENCY_LIMIT, "workload");
    read_phase_cycles(cycles);
    sum = 0;
    foreach (cycles[phase]) begin
      if (cycles[phase] == 0)
        fail($sformatf("phase %0d reports no cycles", phase + 1));
      sum += cycles[phase];
    end
    if (sum > latency_last)
      fail($sformatf("phase cycles add up to %0d, over the latency %0d", sum, latency_last));
    peak_end = peak_start + longint'(cycles[0] * clk_period_ns);
    if (beats_end < peak_start + (peak_end - peak_start) * 9 / 10)
      fail("the third measurement arrived well before the end of the covariance phase");
    if (beats_end < peak_end)
      peak_end = beats_end;
    if (hold_max_final == 0)
      fail("no final beat was held back by csi_ready");
    check_statistics("workload");
    beat_spacing = 1;

    // Idle window with VDD_SR up
    wait_clk(200);
    idle_start = now_ns();
    wait_clk(6000);
    $display("FIGURE idle_start_ns %0d", idle_start);
    $display("FIGURE idle_end_ns %0d", now_ns());
    queue_measurement(take_case());
    wait_results(count + 1, 2 * LATENCY_LIMIT, "workload after idle");
    check_statistics("workload after idle");

    $display("FIGURE peak_start_ns %0d", peak_start);
    $display("FIGURE peak_end_ns %0d", peak_end);
    $display("FIGURE covariance_cycles %0d", cycles[0]);
    $display("FIGURE jacobi_cycles %0d", cycles[1]);
    $display("FIGURE select_cycles %0d", cycles[2]);
    $display("FIGURE scan_cycles %0d", cycles[3]);
    $display("FIGURE detect_cycles %0d", cycles[4]);
    $display("FIGURE final_beat_hold_cycles %0d", hold_max_final);
    $display("FIGURE latency_cycles %0d", latency_max_run);
  endtask

  task automatic wait_position(input int target, input int limit, input string what);
    int waited = 0;
    while (!(measuring && position == target)) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: capture at position %0d after %0d cycles", what, position, waited));
    end
  endtask

  // RESET RUNS
  function automatic int jobs_in_solver();
    return jobs_pending.size() - (result_seen ? 1 : 0);
  endfunction

  // presetn alone forces a running job off; a result taken near that edge leaves either count possible.
  task automatic forced_off(input int extra_clk, input int extra_pclk);
    longint unsigned assert_cycle;
    int              in_solver;
    int              results_before;
    in_solver = jobs_in_solver();
    results_before = results_taken;
    assert_cycle = cycle;
    pulse_reset(1'b0, 1'b1, extra_clk, extra_pclk);
    if (results_taken != results_before && result_cycle <= assert_cycle + 4) begin
      repeats_high += in_solver;
    end else begin
      repeats_low += in_solver;
      repeats_high += in_solver;
    end
  endtask

  task automatic first_access_after(input bit apb);
    logic [31:0] data;
    if (apb) begin
      apb_expect(REG_POWER, 32'h1, "POWER after presetn");
      apb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after presetn");
    end
    apb_read(REG_IRQ_STATUS, data);
    if (data[2:0] !== 3'b000)
      fail($sformatf("IRQ_STATUS %h right after a reset", data));
  endtask

  task automatic run_resets();
    int base;
    latency_judged = 1'b0;
    hold_limit = 8 * LATENCY_LIMIT;
    gap_percent = 20;
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit apb;
      int offset;
      core = kind != 1;
      apb = kind != 0;
      base = jobs_started;
      queue_measurement(take_case());
      queue_measurement(take_case());
      wait_jobs(base + 1, 2 * LATENCY_LIMIT, "resets");
      if (random_below(2) == 0)
        offset = random_range(20, 200);
      else
        offset = random_range(300, 22000);
      wait_clk(offset);
      $display("bench: %s at %0d cycles into a job", kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both resets",
               offset);
      if (apb && !core) begin
        forced_off(0, 0);
      end else begin
        fork
          pulse_reset(core, apb, 0, 0);
          begin
            wait (rst_n === 1'b0);
            queue_measurement(take_case());
          end
        join
      end
      first_access_after(apb);
      wait_idle(6 * LATENCY_LIMIT, "after reset");
      check_statistics("after reset");
      check_power_bit("after reset");
    end
  endtask

  task automatic check_power_bit(input string what);
    logic [31:0] data;
    apb_read(REG_IRQ_STATUS, data);
    if (data[3] !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS %h without the power bit", what, data));
    apb_write(REG_IRQ_STATUS, 32'hf);
  endtask

  // CROSSINGS
  task automatic drop_event();
    int drops_before;
    int waited = 0;
    drops_before = drop_events;
    queue_fragment(take_case(), 1, 1'b1);
    while (drop_events == drops_before) begin
      @(posedge clk);
      count_wait(waited, 1000, "drop event");
    end
  endtask

  task automatic run_crossings();
    logic [31:0] data;
    logic [31:0] read_data;
    logic        error;
    int          waited;
    latency_judged = 1'b0;
    hold_limit = 8 * LATENCY_LIMIT;

    // Events of the clk side against either reset
    queue_fragment(take_case(), 1, 1'b1);
    apb_write(REG_IRQ_ENABLE, {28'd0, IRQ_DROPPED});
    apb_write(REG_IRQ_STATUS, 32'hf);
    drop_event();
    wait_pclk(EVENT_PCLK_CYCLES + 2);
    wait_clk(4);
    if (res_irq !== 1'b1)
      fail("res_irq missing after a drop");
    apb_read(REG_IRQ_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("IRQ_STATUS %h without the drop bit", data));
    apb_write(REG_IRQ_STATUS, {28'd0, IRQ_DROPPED});
    apb_read(REG_IRQ_STATUS, data);
    if (data[1] !== 1'b0)
      fail($sformatf("IRQ_STATUS %h after clearing the drop bit", data));
    wait_pclk(3);
    wait_clk(4);
    if (res_irq !== 1'b0)
      fail("res_irq stayed high after its bit was cleared");

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 100; offset += 1 + kind) begin
        queue_fragment(take_case(), 1, 1'b1);
        wait_clk(2);
        apb_write(REG_IRQ_ENABLE, {28'd0, IRQ_DROPPED});
        drop_event();
        wait_clk(offset);
        if (kind == 0)
          pulse_reset(1'b1, 1'b0, 0, 0);
        else
          pulse_reset(1'b0, 1'b1, 0, 0);
        wait_pclk(EVENT_PCLK_CYCLES + 4);
        wait_clk(4);
        apb_read(REG_IRQ_STATUS, data);
        if (data[2:0] !== 3'b000)
          fail($sformatf("%s %0d cycles after a drop: IRQ_STATUS %h", kind == 0 ? "rst_n" : "presetn", offset,
                         data));
        if (res_irq !== 1'b0)
          fail($sformatf("res_irq after a reset %0d cycles after a drop", offset));
        apb_expect(REG_DROPPED, 32'(drops_expected), "DROPPED after a reset");
        if (kind == 1)
          wait_status(STATE_UP, 400, "presetn sweep");
      end
    end

    // Configuration writes against either reset
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 80; offset += 3) begin
        logic [31:0] value;
        value = {29'd0, 3'(1 + (offset / 3) % 4)};
        fork
          apb_access(1'b1, REG_CONFIG, value, read_data, error);
          begin
            wait_clk(offset);
            pulse_reset(kind == 0, kind == 1, 0, 0);
          end
        join
        apb_read(REG_CONFIG, data);
        if (kind == 1)
          wait_status(STATE_UP, 400, "configuration sweep");
      end
    end

    // POWER writes against presetn
    for (int offset = 0; offset < 24; offset++) begin
      fork
        apb_access(1'b1, REG_POWER, 32'h0, read_data, error);
        begin
          wait_clk(offset);
          pulse_reset(1'b0, 1'b1, 0, 0);
        end
      join
      apb_read(REG_POWER, data);
      wait_status(data[0] ? STATE_UP : STATE_OFF, 400, "power sweep");
      wait_pclk(40);
      apb_read(REG_STATUS, data);
      if (data[2:0] !== (shadow_power ? STATE_UP : STATE_OFF))
        fail($sformatf("STATUS %h with POWER.on %b", data, shadow_power));
      if (!shadow_power) begin
        set_power(1'b1);
        wait_status(STATE_UP, 400, "power sweep");
      end
    end

    // rst_n against the clk side of a power-up
    for (int offset = 0; offset < 40; offset++) begin
      set_power(1'b0);
      wait_status(STATE_OFF, 400, "power-up sweep");
      set_power(1'b1);
      waited = 0;
      while (pmic_ack !== 1'b1) begin
        @(posedge clk);
        count_wait(waited, 20000, "pmic_ack");
      end
      wait_clk(offset);
      pulse_reset(1'b1, 1'b0, 0, 0);
      wait_status(STATE_UP, 400, "power-up sweep");
    end

    // Whatever crossed last must leave the next jobs right
    queue_measurement(take_case());
    queue_measurement(take_case());
  endtask

  // POWER CYCLING
  int phase_start [5];
  int phase_length [5];

  task automatic calibrate_phases();
    int cycles [5];
    int start;
    queue_measurement(take_case());
    wait_idle(2 * LATENCY_LIMIT, "first job");
    read_phase_cycles(cycles);
    start = 0;
    foreach (cycles[phase]) begin
      phase_start[phase] = start;
      phase_length[phase] = cycles[phase] < 1 ? 1 : cycles[phase];
      start += cycles[phase];
    end
  endtask

  function automatic int point_in_phase(input int phase);
    return phase_start[phase] + random_range(phase_length[phase] / 8, phase_length[phase] * 7 / 8);
  endfunction

  task automatic run_power();
    latency_judged = 1'b0;
    hold_limit = 8 * LATENCY_LIMIT;
    calibrate_phases();
    apb_write(REG_IRQ_ENABLE, {28'd0, IRQ_POWER});
    for (int phase = 0; phase < 5; phase++) begin
      int  base;
      int  point;
      bit  back_pressure;

      // With back-pressure an earlier word fills the result register, so the job's word stays in the solver.
      back_pressure = phase == 1 || phase == 3;
      base = jobs_started;
      if (back_pressure) begin
        queue_measurement(take_case());
        ready_hold = 1'b1;
        base++;
      end
      queue_measurement(take_case());
      queue_measurement(take_case());
      wait_jobs(base + 1, 3 * LATENCY_LIMIT, "power");
      point = point_in_phase(phase);
      $display("bench: power-down %0d cycles into a job (phase %0d)%s", point, phase + 1,
               back_pressure ? " with the result register full" : "");
      wait_clk(point > 20 ? point - 20 : 0);
      set_power(1'b0);
      if (back_pressure) begin
        wait_clk(phase_start[4] + phase_length[4] - point + 2000);
        if (pmic_req !== 1'b1)
          fail("VDD_SR went down while the solver held a result");
        ready_hold = 1'b0;
      end

      wait_status(STATE_OFF, 4 * LATENCY_LIMIT, "power-down");
      if (pmic_req !== 1'b0)
        fail("pmic_req high with the sequencer off");
      wait_pclk(2);
      wait_clk(4);
      if (res_irq !== 1'b1)
        fail("res_irq missing after a power-down");
      apb_write(REG_IRQ_STATUS, {28'd0, IRQ_POWER});
      wait_clk(random_range(500, 5000));
      if (jobs_started != base + 1)
        fail("a job started with the solver off");
      if (results_taken != jobs_started)
        fail("the solver went down with a job unfinished");

      set_power(1'b1);
      wait_status(STATE_UP, 2000, "power-up");
      apb_write(REG_IRQ_STATUS, {28'd0, IRQ_POWER});
      wait_idle(3 * LATENCY_LIMIT, "after power-up");
      check_statistics("after power cycling");
    end
  endtask

  task automatic run_forced();
    logic [31:0] data;
    int          repeats_before;
    int          repeats_most;
    latency_judged = 1'b0;
    hold_limit = 8 * LATENCY_LIMIT;
    calibrate_phases();
    for (int phase = 0; phase < 6; phase++) begin
      int base;
      int point;
      base = jobs_started;
      queue_measurement(take_case());
      queue_measurement(take_case());
      if (phase == 5)
        ready_hold = 1'b1;
      wait_jobs(base + 1, 2 * LATENCY_LIMIT, "forced");
      if (phase < 5) begin
        point = point_in_phase(phase);
        wait_clk(point);
      end else begin
        // The result waits in the solver behind a full result register.
        wait_jobs(base + 2, 3 * LATENCY_LIMIT, "forced");
        point = phase_start[4] + phase_length[4] + 1000;
        wait_clk(point);
      end
      $display("bench: presetn %0d cycles into a job (phase %0d)", point, phase + 1);
      repeats_before = repeats_low;
      repeats_most = repeats_high;
      forced_off(random_below(3), random_below(3));
      apb_write(REG_IRQ_ENABLE, {28'd0, IRQ_REPEATED});
      wait_clk(random_range(100, 3000));
      ready_hold = 1'b0;
      wait_idle(4 * LATENCY_LIMIT, "after a forced power-down");
      check_statistics("after a forced power-down");

      // Repeated job interrupt
      apb_read(REG_IRQ_STATUS, data);
      if (repeats_low > repeats_before && (data[2] !== 1'b1 || res_irq !== 1'b1))
        fail($sformatf("IRQ_STATUS %h and res_irq %b after a repeated job", data, res_irq));
      if (repeats_high == repeats_most && data[2] !== 1'b0)
        fail($sformatf("IRQ_STATUS %h with no job repeated", data));
      apb_write(REG_IRQ_ENABLE, 32'h0);
      apb_write(REG_IRQ_STATUS, 32'hf);
    end
  endtask

  // PMIC
  task automatic run_pmic();
    logic [31:0] data;
    int          base;
    int          waited;
    latency_judged = 1'b0;
    hold_limit = 8 * LATENCY_LIMIT;
    pmic.rise_delay = 3000;
    pmic.fall_delay = 2000;

    // A late acknowledge of the power-down is never taken as the answer.
    queue_measurement(take_case());
    wait_idle(2 * LATENCY_LIMIT, "first job");
    set_power(1'b0);
    wait_status(STATE_OFF, 400, "power-down");
    set_power(1'b1);
    wait_pclk(20);
    apb_read(REG_STATUS, data);
    if (data[2:0] !== STATE_ACK_LOW || pmic_req !== 1'b0)
      fail($sformatf("STATUS %h with a stale pmic_ack", data));
    base = jobs_started;
    queue_measurement(take_case());
    waited = 0;
    while (pmic_ack !== 1'b0) begin
      @(posedge pclk);
      count_wait(waited, 5000, "stale pmic_ack");
      if (pmic_req !== 1'b0)
        fail("pmic_req rose on a stale pmic_ack");
    end
    wait_status(STATE_ACK_HIGH, 400, "slow PMIC");
    if (jobs_started != base)
      fail("a job started before the rail was up");
    wait_status(STATE_UP, 4000, "slow PMIC");
    wait_idle(2 * LATENCY_LIMIT, "after a slow power-up");

    // A power-down request in mid-job with a slow PMIC
    queue_measurement(take_case());
    queue_measurement(take_case());
    wait_jobs(jobs_started + 1, 2 * LATENCY_LIMIT, "pmic");
    wait_clk(random_range(100, 20000));
    set_power(1'b0);
    wait_status(STATE_OFF, 4 * LATENCY_LIMIT, "power-down");
    wait_pclk(random_range(10, 3000));
    set_power(1'b1);
    wait_status(STATE_UP, 8000, "slow PMIC");
    pmic.rise_delay = 40;
    pmic.fall_delay = 20;
    wait_idle(3 * LATENCY_LIMIT, "slow PMIC");

    // A stopped clk holds a power-down at its first step on the clk side
    clk_running = 1'b0;
    set_power(1'b0);
    wait_pclk(200);
    apb_read(REG_STATUS, data);
    if (data[2:0] !== STATE_DOWN || pmic_req !== 1'b1)
      fail($sformatf("STATUS %h during a power-down with clk stopped", data));
    clk_running = 1'b1;
    wait_status(STATE_OFF, 400, "power-down after clk restarts");
    set_power(1'b1);
    wait_status(STATE_UP, 400, "power-up after clk restarts");
    queue_measurement(take_case());
  endtask

  // PROTOCOL
  task automatic register_walk();
    logic [31:0] data;
    logic [31:0] read_data;
    logic        error;
    logic [11:0] unmapped [12] = '{12'h018, 12'h01c, 12'h028, 12'h02c, 12'h044, 12'h048, 12'h04c, 12'h05c,
                                   12'h060, 12'h100, 12'h800, 12'hffc};
    logic [11:0] stats [10] = '{REG_LATENCY_LAST, REG_LATENCY_MAX, REG_CYCLES_COV, REG_CYCLES_JACOBI,
                                REG_CYCLES_SELECT, REG_CYCLES_SCAN, REG_CYCLES_DETECT, REG_RESULTS, REG_DROPPED,
                                REG_REPEATED};

    // Reset values
    apb_read(REG_CONFIG, data);
    apb_read(REG_THRESHOLD, data);
    apb_read(REG_POWER, data);
    apb_read(REG_IRQ_ENABLE, data);
    apb_expect(REG_IRQ_STATUS, {28'd0, IRQ_POWER}, "IRQ_STATUS after power-on");
    apb_expect(REG_STATUS, 32'h3b, "STATUS with the solver up");
    foreach (stats[index])
      apb_expect(stats[index], 32'h0, "statistics after reset");

    // Errors change nothing
    foreach (unmapped[index]) begin
      apb_access(1'b0, unmapped[index], 32'h0, read_data, error);
      apb_access(1'b1, unmapped[index], next_random(), read_data, error);
    end
    for (int offset = 1; offset < 4; offset++) begin
      apb_access(1'b0, REG_THRESHOLD + 12'(offset), 32'h0, read_data, error);
      apb_access(1'b1, REG_CONFIG + 12'(offset), 32'h2, read_data, error);
      apb_access(1'b1, REG_POWER + 12'(offset), 32'h0, read_data, error);
    end
    foreach (stats[index])
      apb_access(1'b1, stats[index], 32'hffff_ffff, read_data, error);
    apb_access(1'b1, REG_STATUS, 32'h0, read_data, error);
    for (int d = 0; d < 8; d++)
      if (d < 1 || d > 4)
        apb_access(1'b1, REG_CONFIG, 32'(d) | 32'h5a5a_5a58, read_data, error);
    apb_read(REG_CONFIG, data);
    apb_read(REG_POWER, data);
    apb_expect(REG_STATUS, 32'h3b, "STATUS after refused writes");
    foreach (stats[index])
      apb_expect(stats[index], 32'h0, "statistics after refused writes");

    // Read and write
    for (int d = 1; d <= 4; d++) begin
      apb_write(REG_CONFIG, 32'hffff_fff8 | 32'(d));
      apb_read(REG_CONFIG, data);
    end
    apb_write(REG_THRESHOLD, 32'ha5a5_a5a5);
    apb_read(REG_THRESHOLD, data);
    apb_write(REG_THRESHOLD, 32'h5a5a_5a5a);
    apb_read(REG_THRESHOLD, data);
    apb_write(REG_IRQ_ENABLE, 32'hffff_fff0);
    apb_read(REG_IRQ_ENABLE, data);
    apb_write(REG_IRQ_ENABLE, 32'h0000_000a);
    apb_read(REG_IRQ_ENABLE, data);
    apb_write(REG_IRQ_STATUS, 32'hffff_fff7);
    apb_expect(REG_IRQ_STATUS, {28'd0, IRQ_POWER}, "IRQ_STATUS after writing 1 to clear bits that are 0");
    wait_pclk(3);
    wait_clk(4);
    if (res_irq !== 1'b1)
      fail("res_irq missing with the power bit set and enabled");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_IRQ_STATUS, {28'd0, IRQ_POWER}, "IRQ_STATUS after writing 0");
    apb_write(REG_IRQ_STATUS, 32'hffff_fff8);
    apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
  endtask

  task automatic run_protocol();
    logic [31:0] data;
    int          base;
    int          waited;
    latency_judged = 1'b0;
    hold_limit = 8 * LATENCY_LIMIT;
    register_walk();

    // Result interrupt
    apb_write(REG_IRQ_ENABLE, {28'd0, IRQ_RESULT});
    base = results_taken;
    queue_measurement(take_case());
    waited = 0;
    while (results_taken == base) begin
      @(posedge clk);
      count_wait(waited, 2 * LATENCY_LIMIT, "result interrupt");
    end
    waited = 0;
    while (res_irq !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > int'((EVENT_PCLK_CYCLES + 3) * pclk_period_ns / clk_period_ns) + 4)
        fail("res_irq missing after a result");
    end
    apb_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("IRQ_STATUS %h without the result bit", data));
    apb_write(REG_IRQ_STATUS, {28'd0, IRQ_RESULT});
    wait_pclk(3);
    wait_clk(4);
    if (res_irq !== 1'b0)
      fail("res_irq stayed high after clearing");
    wait_idle(2 * LATENCY_LIMIT, "result interrupt");
    apb_write(REG_IRQ_ENABLE, {28'd0, IRQ_DROPPED});

    // Framing errors under back-pressure on both streams
    gap_percent = 30;
    ready_low_percent = 40;
    queue_fragment(take_case(), 1, 1'b1);
    queue_measurement(take_case());
    queue_fragment(take_case(), 64, 1'b1);
    queue_measurement(take_case());
    queue_fragment(take_case(), 127, 1'b1);
    queue_measurement(take_case());
    queue_measurement(take_case());
    queue_fragment(take_case(), 5, 1'b0);
    queue_measurement(take_case());
    base = drops_expected;
    waited = 0;
    while (beat_queue.size() > 0) begin
      count_wait(waited, 200, "framing errors");
      apb_read(12'h020 + 12'(4 * random_below(15)) & 12'hffc, data);
      wait_clk(random_range(10, 2000));
    end
    if (drops_expected != base + 4)
      fail($sformatf("bench: %0d drops counted, 4 sent", drops_expected - base));
    if (res_irq !== 1'b1)
      fail("res_irq missing after framing errors");
    apb_write(REG_IRQ_STATUS, 32'hf);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    wait_idle(6 * LATENCY_LIMIT, "framing errors");
    check_statistics("framing errors");

    // Stray beats right after rst_n
    pulse_reset(1'b1, 1'b0, 0, 0);
    queue_fragment(take_case(), 3, 1'b0);
    queue_measurement(take_case());
    gap_percent = 0;
    ready_low_percent = 0;
    wait_idle(2 * LATENCY_LIMIT, "stray beats");

    // Test mode keeps the rail requested, and a power-on reset follows it
    set_power(1'b0);
    wait_status(STATE_OFF, 400, "power-down before test mode");
    #(random_below(1000) * 1ps);
    test_mode = 1'b1;
    wait_pclk(4);
    if (pmic_req !== 1'b1)
      fail("pmic_req low in test mode");
    test_mode = 1'b0;
    pulse_reset(1'b1, 1'b1, 0, 0);
    wait_status(STATE_UP, 400, "power-on after test mode");
    queue_measurement(take_case());
  endtask

  // RANDOM
  task automatic run_random();
    int steps;
    latency_judged = 1'b0;
    hold_limit = 8 * LATENCY_LIMIT;
    steps = 6;
    for (int step = 0; step < steps; step++) begin
      int action;
      gap_percent = random_below(4) == 0 ? random_range(10, 60) : 0;
      ready_low_percent = random_below(3) == 0 ? random_range(10, 80) : 0;
      action = random_below(8);
      queue_measurement(take_case());
      if (random_below(3) == 0)
        queue_fragment(take_case(), random_range(1, 127), random_below(2));
      queue_measurement(take_case());
      wait_clk(random_range(10, 25000));
      case (action)
        0: pulse_reset(1'b1, 1'b0, random_below(20), random_below(5));
        1: forced_off(random_below(20), random_below(5));
        2: pulse_reset(1'b1, 1'b1, random_below(20), random_below(5));
        3, 4: begin
          pmic.rise_delay = random_range(2, 2000);
          pmic.fall_delay = random_range(2, 2000);
          set_power(1'b0);
          wait_clk(random_range(10, 30000));
          set_power(1'b1);
        end
        default: ;
      endcase
      if (action == 1 || action == 2)
        wait_status(STATE_UP, 4000, "random");
      wait_idle(8 * LATENCY_LIMIT, "random");
      check_statistics("random");
    end
  endtask

  // BURST IDLE
  // The shortest way to an idle window for netlist power: one measurement, then VDD_SR kept up with no CSI
  // and res_ready high. The window starts once the solver's gates have closed and the result's interrupt
  // event has crossed to pclk.
  localparam int IDLE_SETTLE_CYCLES = 200;
  localparam int BURST_IDLE_CYCLES = 2700;   // about 3 us

  task automatic run_burst_idle();
    longint unsigned idle_start;
    queue_measurement(take_case());
    wait_results(1, 2 * LATENCY_LIMIT, "burst_idle");
    wait_clk(IDLE_SETTLE_CYCLES);
    idle_start = now_ns();
    $display("FIGURE burst_idle_start_ns %0d", idle_start);
    repeat (BURST_IDLE_CYCLES) begin
      @(posedge clk);
      if (pmic_req !== 1'b1 || pmic_ack !== 1'b1)
        fail("VDD_SR went down in the idle window");
      if (csi_valid !== 1'b0 || res_valid !== 1'b0 || res_ready !== 1'b1 || apb_busy)
        fail("traffic in the idle window");
    end
    $display("FIGURE burst_idle_end_ns %0d", now_ns());
  endtask

  // FINAL BEAT HELD WITH THE SOLVER OFF
  localparam int HOLD_SOLVES = 3;            // solve times that a final beat waits for VDD_SR

  // A final beat waits with the solver off: no job, no result word and no interrupt may appear.
  task automatic hold_while_off(input string what);
    int base;
    int waited;
    base = jobs_started;
    waited = 0;
    while (!(presenting && beat_queue.size() > 0 && beat_queue[0].last)) begin
      @(posedge clk);
      count_wait(waited, 20 * BEATS, what);
    end
    repeat (HOLD_SOLVES * LATENCY_LIMIT) begin
      @(posedge clk);
      if (jobs_started != base)
        fail($sformatf("%s: a final beat was taken with the solver off", what));
      if (res_valid !== 1'b0 || res_irq !== 1'b0)
        fail($sformatf("%s: res_valid %b, res_irq %b with the solver off", what, res_valid, res_irq));
    end
    if (hold_cycles < HOLD_SOLVES * LATENCY_LIMIT - 1 || hold_limited)
      fail($sformatf("%s: final beat held %0d cycles, limit applied %b", what, hold_cycles, hold_limited));
  endtask

  // Once pmic_ack rises the beat must be taken by the time the solver is ready, and its word must follow.
  task automatic take_after_power_up(input string what);
    int          base;
    int          waited;
    realtime     ack_time;
    logic [31:0] data;
    base = jobs_started;
    waited = 0;
    while (pmic_ack !== 1'b1) begin
      @(posedge pclk);
      count_wait(waited, 4000, what);
    end
    ack_time = $realtime;
    wait_jobs(base + 1, LATENCY_LIMIT, what);
    if ($realtime - ack_time > (SOLVER_READY_PCLK + 2) * pclk_period_ns * 1ns)
      fail($sformatf("%s: final beat taken %0d ns after pmic_ack rose", what, longint'(($realtime - ack_time) / 1ns)));
    $display("bench: %s: final beat held %0d cycles, taken %0d ns after pmic_ack rose", what, hold_max_final,
             longint'(($realtime - ack_time) / 1ns));
    wait_results(results_checked + 1, 2 * LATENCY_LIMIT, what);
    wait_pclk(EVENT_PCLK_CYCLES + 2);
    apb_read(REG_IRQ_STATUS, data);
    if (data[3:0] !== (IRQ_POWER | IRQ_RESULT))
      fail($sformatf("%s: IRQ_STATUS %h after the power-up and the result", what, data));
    apb_write(REG_IRQ_STATUS, 32'hf);
  endtask

  task automatic power_down_quiet(input string what);
    set_power(1'b0);
    wait_status(STATE_OFF, 400, what);
    apb_write(REG_IRQ_STATUS, 32'hf);
    wait_pclk(3);
    wait_clk(4);
    if (res_irq !== 1'b0)
      fail($sformatf("%s: res_irq high after clearing IRQ_STATUS", what));
  endtask

  task automatic run_hold_power();
    logic [31:0] data;
    apb_write(REG_IRQ_STATUS, 32'hf);
    apb_write(REG_IRQ_ENABLE, 32'hf);

    // The PMIC answers only after several solve times
    power_down_quiet("slow rail");
    pmic.rise_delay = 1000000;
    set_power(1'b1);
    wait_status(STATE_ACK_HIGH, 400, "slow rail");
    hold_max_final = 0;
    queue_measurement(take_case());
    hold_while_off("slow rail");
    apb_read(REG_STATUS, data);
    if (data[2:0] !== STATE_ACK_HIGH || data[3] !== 1'b0)
      fail($sformatf("slow rail: STATUS %h while pmic_ack is low", data));
    pmic.rise_delay = 40;
    take_after_power_up("slow rail");

    // Power requested only after several solve times
    power_down_quiet("late request");
    hold_max_final = 0;
    queue_measurement(take_case());
    hold_while_off("late request");
    set_power(1'b1);
    take_after_power_up("late request");
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // FINAL BEAT HELD BEHIND TWO WORDS
  // With res_ready low the first word fills the result register and the second stays in the solver, so the
  // third measurement's final beat waits past one solve time.
  localparam int HOLD_EXTRA_CYCLES = 8000;

  task automatic run_hold_result();
    int              base;
    longint unsigned release_cycle;
    latency_judged = 1'b0;
    ready_hold = 1'b1;
    base = jobs_started;
    for (int index = 0; index < 3; index++)
      queue_measurement(take_case());
    wait_jobs(base + 2, 2 * LATENCY_LIMIT, "second job");
    if (res_valid !== 1'b1 || !hold_limited_final)
      fail($sformatf("second job: res_valid %b, hold limit applied %b", res_valid, hold_limited_final));
    repeat (LATENCY_LIMIT + HOLD_EXTRA_CYCLES) begin
      @(posedge clk);
      if (jobs_started != base + 2)
        fail("a third job started while the result register and the solver held words");
    end
    if (!(presenting && beat_queue.size() > 0 && beat_queue[0].last) || hold_cycles <= LATENCY_LIMIT ||
        hold_limited)
      fail($sformatf("the third final beat was held %0d cycles, limit applied %b", hold_cycles, hold_limited));
    $display("bench: third final beat held %0d cycles", hold_cycles);
    release_cycle = cycle;
    ready_hold = 1'b0;
    wait_jobs(base + 3, LATENCY_LIMIT, "third job");
    $display("bench: third final beat taken %0d cycles after res_ready rose", cycle - release_cycle);
    wait_results(base + 3, 3 * LATENCY_LIMIT, "hold_result");
  endtask

  // PIVOT UNIT START STATE
  // Each power-up of this run is followed by one measurement, whose word must match the model. The pivot
  // unit's registers without reset are set at each power-up by tests/bench/pivot_start_probe.sv, which counts
  // its deposits in pivot_deposits. The bench reaches no signal of the design, so without that probe the run
  // fails at its first power-up.
  localparam int PIVOT_STARTS = 19;
  localparam int PIVOT_DEPOSIT_CYCLES = 8;   // clk cycles after pmic_ack is seen

  bit pivot_power_up = 1'b0;                 // the probe deposits while this is set
  int pivot_deposits = 0;

  task automatic run_pivot_start();
    int waited;
    for (int start = 0; start < PIVOT_STARTS; start++) begin
      set_power(1'b0);
      wait_status(STATE_OFF, 400, "pivot start");
      waited = 0;
      while (pmic_ack !== 1'b0) begin
        @(posedge pclk);
        count_wait(waited, 4000, "pivot start");
      end
      pivot_power_up = 1'b1;
      set_power(1'b1);
      waited = 0;
      while (pmic_ack !== 1'b1) begin
        @(posedge pclk);
        count_wait(waited, 4000, "pivot start");
      end
      waited = 0;
      while (pivot_deposits == start && waited < PIVOT_DEPOSIT_CYCLES) begin
        @(posedge clk);
        waited++;
      end
      pivot_power_up = 1'b0;
      if (pivot_deposits != start + 1)
        fail($sformatf("pivot start %0d: %0d deposits by the pivot probe, expected %0d", start, pivot_deposits,
                       start + 1));
      wait_status(STATE_UP, 400, "pivot start");
      queue_measurement(take_case());
      wait_results(results_checked + 1, 2 * LATENCY_LIMIT, "pivot start");
    end
  endtask

  // MAIN
  initial begin : main
    rst_n = 1'b0;
    presetn = 1'b0;
    #2ps;
    random_state ^= seed * 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 1;
    load_cases();
    next_case = (seed + test_name.len() * 5) % case_count;
    $display("bench: test %s, seed %0d, %0d cases, clk %.3f ns", test_name, seed, case_count, clk_period_ns);
    check_clock();
    pulse_reset(1'b1, 1'b1, 8, 0);
    wait_status(STATE_UP, 400, "power-on");
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "crossings": run_crossings();
      "power": run_power();
      "forced": run_forced();
      "pmic": run_pmic();
      "protocol": run_protocol();
      "random": run_random();
      "burst_idle": run_burst_idle();
      "hold_power": run_hold_power();
      "hold_result": run_hold_result();
      "pivot_start": run_pivot_start();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_idle(4 * LATENCY_LIMIT, "end of run");
    check_statistics("end of run");
    $display("bench: %0d results checked, %0d drops, %0d beats accepted", results_checked, drop_events,
             beats_accepted);
    $write("bench: cases checked");
    for (int index = 0; index < case_count; index++)
      if (case_checked[index])
        $write(" %0d", index);
    $write("\n");
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    #20ms;
    fail("watchdog");
  end

endmodule
