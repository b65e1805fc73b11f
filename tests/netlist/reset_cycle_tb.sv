// Four-state resets of rst_n alone on the toa_top netlist, with the solver idle and during a job, and their read-back.
`timescale 1ns/1ps

module reset_cycle_tb;

  localparam real CLK_HALF = 0.5;
  localparam real PCLK_HALF = 2.5;
  localparam int  RESET_EDGES = 3;          // minimum reset length, edges of each clock
  localparam int  BEATS = 128;
  localparam int  JOB_CYCLES = 2060;        // into a job before the next measurement starts, or rst_n falls
  localparam int  BEATS_BEFORE_RESET = 64;  // of the second measurement, when rst_n falls
  localparam int  DROPPED_BEATS = 8;        // of a measurement cut short by the next csi_first
  localparam int  FORCED_CYCLES = 500;      // into the third job when presetn falls
  localparam real IRQ_FOLLOW_NS = 4 * PCLK_HALF + 6 * CLK_HALF;  // res_irq after IRQ_STATUS or IRQ_ENABLE
  localparam real IRQ_EVENT_NS = 32 * PCLK_HALF;                // an event to its IRQ_STATUS bit

  // DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        csi_valid = 1'b0;
  logic        csi_first = 1'b0;
  logic [95:0] csi_data = '0;
  logic        csi_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b1;
  logic        res_irq;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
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

  toa_top dut (.*);

  toa_tb_pmic u_pmic (
    .pclk     (pclk),
    .pmic_req (pmic_req),
    .pmic_ack (pmic_ack)
  );

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #0.8;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // A run of a bad netlist may stop at its first error (+error_limit=1).
  int errors = 0;
  int error_limit = 20;

  initial void'($value$plusargs("error_limit=%d", error_limit));

  task automatic fail(input string text);
    $error("%s at %t", text, $realtime);
    errors++;
    if (errors >= error_limit)
      $fatal(1, "RESET CYCLE FAIL: stopped after %0d errors", errors);
  endtask

  `include "registers.svh"

  // CASES
  logic [95:0]  case_beats [];
  logic [127:0] case_jobs [];
  logic [31:0]  case_count_word [1];
  string        cases_folder = "tests/cases";
  int           first_case = 0;
  int           second_case = 4;

  initial begin
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("first_case=%d", first_case));
    void'($value$plusargs("second_case=%d", second_case));
    $readmemh({cases_folder, "/count.hex"}, case_count_word);
    if ($isunknown(case_count_word[0]) || case_count_word[0] <= second_case || case_count_word[0] <= first_case)
      $fatal(1, "cases in %s: %0d, cases asked for %0d and %0d", cases_folder, case_count_word[0], first_case,
             second_case);
    case_jobs = new[case_count_word[0]];
    case_beats = new[case_count_word[0] * BEATS];
    $readmemh({cases_folder, "/jobs.hex"}, case_jobs);
    $readmemh({cases_folder, "/beats.hex"}, case_beats);
  end

  // ALWAYS-ON REGISTERS
  // A register may start unknown, but once it holds a value it must never
  // become unknown again.
  `include "always_on_state.svh"

  bit                        watching = 1'b0;
  bit [ALWAYS_ON_FLOPS-1:0]  register_known = '0;
  bit [ALWAYS_ON_FLOPS-1:0]  register_reported = '0;

  always @(negedge clk) begin
    if (watching && $isunknown(always_on_state & register_known)) begin
      for (int index = 0; index < ALWAYS_ON_FLOPS; index++) begin
        if (register_known[index] && $isunknown(always_on_state[index]) && !register_reported[index]) begin
          fail($sformatf("always-on register %s became unknown", always_on_names[index]));
          register_reported[index] = 1'b1;
        end
      end
    end
    if (watching && register_known != '1) begin
      for (int index = 0; index < ALWAYS_ON_FLOPS; index++) begin
        if (!$isunknown(always_on_state[index]))
          register_known[index] = 1'b1;
      end
    end
  end

  // OUTPUTS
  // Controls must be known from the release of the power-on resets on. The
  // data outputs follow the rule of the registers.
  logic [5:0]   controls;
  logic [103:0] data_outputs;
  bit   [103:0] output_known = '0;
  bit   [103:0] output_reported = '0;

  assign controls = {csi_ready, res_valid, res_irq, pready, pslverr, pmic_req};
  assign data_outputs = {scan_out, prdata, res_data};

  always @(controls) begin
    if (watching && $isunknown(controls))
      fail($sformatf("control output unknown: csi_ready %b res_valid %b res_irq %b pready %b pslverr %b pmic_req %b",
                     csi_ready, res_valid, res_irq, pready, pslverr, pmic_req));
  end

  always @(data_outputs) begin
    if (watching) begin
      for (int index = 0; index < 104; index++) begin
        if (output_known[index] && $isunknown(data_outputs[index]) && !output_reported[index]) begin
          fail($sformatf("output %s bit %0d became unknown", index >= 96 ? "scan_out" : index >= 64 ? "prdata" :
                         "res_data", index >= 96 ? index - 96 : index >= 64 ? index - 64 : index));
          output_reported[index] = 1'b1;
        end
        if (!$isunknown(data_outputs[index]))
          output_known[index] = 1'b1;
      end
    end
  end

  `include "solver_reset_watch.svh"
  `include "isolation_watch.svh"
  `include "presetn_alone.svh"

  // RESET VALUES
  // Edges of each clock are counted from the assertion of rst_n. csi_ready
  // falls as rst_n falls and res_valid at the first clk edge. With presetn
  // low too, pmic_req and pready are low from the first pclk edge, and with
  // rst_n alone pmic_req keeps its value until the solver is ready again.
  // IRQ_STATUS clears at the first pclk edge, so res_irq must be 0 from two
  // pclk and three clk cycles later until the solver reset is released, after
  // which the power bit may be set again. csi_ready must be 1 again after the
  // 3rd clk edge from the release, and scan_out is 0 throughout.
  string   top_reset;
  bit      in_reset = 1'b1;
  bit      with_presetn = 1'b1;
  int      reset_clk_edges = 0;
  int      reset_pclk_edges = 0;
  bit      reported [string];
  bit      irq_window = 1'b1;
  realtime irq_clear_time = 0.0;
  int      releases_before = 0;
  bit      pmic_hold = 1'b0;
  logic    pmic_kept;
  bit      rise_watch = 1'b0;
  int      release_edges = 0;

  task automatic reset_value(input string name, input logic value, input logic expected, input string when);
    if (value !== expected && !reported.exists(name)) begin
      fail($sformatf("%s %b %s in the %s, not %b", name, value, when, top_reset, expected));
      reported[name] = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    if (in_reset)
      reset_clk_edges++;
    if (rise_watch)
      release_edges++;
  end

  always @(posedge pclk) begin
    if (in_reset) begin
      reset_pclk_edges++;
      if (reset_pclk_edges == 1)
        irq_clear_time = $realtime + IRQ_FOLLOW_NS;
    end
  end

  always @(negedge clk) begin
    if (in_reset) begin
      reset_value("csi_ready", csi_ready, 1'b0, $sformatf("after clk edge %0d", reset_clk_edges));
      if (reset_clk_edges >= 1)
        reset_value("res_valid", res_valid, 1'b0, $sformatf("after clk edge %0d", reset_clk_edges));
    end
    if (irq_window && solver_releases > releases_before)
      irq_window = 1'b0;
    if (irq_window && irq_clear_time != 0.0 && $realtime >= irq_clear_time)
      reset_value("res_irq", res_irq, 1'b0, $sformatf("%0.1f ns after pclk edge 1", $realtime - irq_clear_time +
                                                      IRQ_FOLLOW_NS));
    if (scan_out !== '0 && !reported.exists("scan_out")) begin
      fail($sformatf("scan_out %b with test_mode 0", scan_out));
      reported["scan_out"] = 1'b1;
    end
    if (rise_watch && release_edges >= RESET_EDGES) begin
      rise_watch = 1'b0;
      if (csi_ready !== 1'b1)
        fail($sformatf("csi_ready %b after clk edge %0d from the release of the %s", csi_ready, release_edges,
                       top_reset));
    end
  end

  always @(negedge pclk) begin
    if (in_reset && with_presetn && reset_pclk_edges >= 1) begin
      reset_value("pmic_req", pmic_req, 1'b0, $sformatf("after pclk edge %0d", reset_pclk_edges));
      reset_value("pready", pready, 1'b0, $sformatf("after pclk edge %0d", reset_pclk_edges));
    end
  end

  always @(pmic_req) begin
    if (pmic_hold && pmic_req !== pmic_kept)
      fail($sformatf("pmic_req changed to %b after rst_n fell in the %s", pmic_req, top_reset));
  end

  // APB
  // Driven and sampled at the falling edge, away from the netlist's own edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    do
      @(negedge pclk);
    while (pready !== 1'b1);
    read_data = prdata;
    if (pslverr !== 1'b0)
      fail($sformatf("APB %s of 0x%03h: pslverr %b", write ? "write" : "read", address, pslverr));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic wait_status(input string what, input int bit_index, input logic value);
    logic [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      apb_access(1'b0, STATUS, '0, status);
      check_isolation_ready(status);
      if (status[bit_index] === value) begin
        $display("%t  %s (STATUS 0x%02h)", $realtime, what, status);
        return;
      end
      #50;
    end
    fail($sformatf("timeout waiting for %s, STATUS 0x%02h", what, status));
  endtask

  // The power bit of IRQ_STATUS is set when the solver is ready, and enabled
  // here, so res_irq is high before each reset that must clear it.
  task automatic wait_solver_ready(input string what);
    wait_status(what, 3, 1'b1);
    check_solver_released(what);
    pmic_hold = 1'b0;
    #(IRQ_EVENT_NS + IRQ_FOLLOW_NS);
    if (res_irq !== 1'b1)
      fail($sformatf("res_irq %b %0.1f ns after %s, with the power interrupt enabled", res_irq,
                     IRQ_EVENT_NS + IRQ_FOLLOW_NS, what));
  endtask

  // RESETS
  task automatic release_resets();
    rst_n = 1'b1;
    presetn = 1'b1;
    in_reset = 1'b0;
    release_edges = 0;
    rise_watch = 1'b1;
    $display("%t  %s released after %0d clk and %0d pclk edges", $realtime, top_reset, reset_clk_edges,
             reset_pclk_edges);
  endtask

  // rst_n falls in a low phase of clk, away from both clocks' edges.
  task automatic reset_alone(input string label);
    @(negedge clk);
    #0.2;
    top_reset = label;
    with_presetn = 1'b0;
    reported.delete();
    reset_clk_edges = 0;
    reset_pclk_edges = 0;
    irq_clear_time = 0.0;
    releases_before = solver_releases;
    irq_window = 1'b1;
    pmic_kept = pmic_req;
    pmic_hold = 1'b1;
    expect_solver_reset(label);
    $display("%t  %s: rst_n falls, res_irq %b, pmic_req %b", $realtime, label, res_irq, pmic_req);
    if (res_irq !== 1'b1 || pmic_req !== 1'b1)
      fail($sformatf("res_irq %b and pmic_req %b before the %s, not 1", res_irq, pmic_req, label));
    rst_n = 1'b0;
    in_reset = 1'b1;
    #0.1;
    reset_value("csi_ready", csi_ready, 1'b0, "0.1 ns after rst_n fell");
    repeat (RESET_EDGES) @(posedge pclk);
    #1.0;
    release_resets();
  endtask

  // CSI
  realtime last_beat_time;

  task automatic send_beats(input int case_index, input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      csi_valid = 1'b1;
      csi_first = (beat == 0);
      csi_data = case_beats[case_index * BEATS + beat];
      while (csi_ready !== 1'b1)
        @(negedge clk);
      @(posedge clk);
    end
    last_beat_time = $realtime;
    @(negedge clk);
    csi_valid = 1'b0;
    csi_first = 1'b0;
  endtask

  task automatic configure(input int case_index);
    apb_write(CONFIG, {29'd0, case_jobs[case_index][98:96]});
    apb_write(THRESHOLD, case_jobs[case_index][95:64]);
  endtask

  // RESULTS
  logic [63:0] results [$];
  realtime     result_times [$];

  always @(negedge clk) begin
    if (watching && res_valid === 1'b1) begin
      results.push_back(res_data);
      result_times.push_back($realtime);
    end
  end

  // The sequence number starts again at 0 after rst_n.
  int latency_cycles;

  task automatic check_result(input int number, input int case_index, input int sequence_number);
    logic [63:0] expected;
    wait (results.size() > number);
    latency_cycles = int'((result_times[number] + CLK_HALF - last_beat_time) / (2 * CLK_HALF));
    expected = case_jobs[case_index][63:0] | (64'(sequence_number % 16) << 36);
    if (results[number] !== expected)
      fail($sformatf("result %0d (case %0d): 0x%016h, model 0x%016h", number, case_index, results[number], expected));
    else
      $display("%t  result %0d (case %0d) 0x%016h matches the model, %0.0f cycles after the last beat",
               $realtime, number, case_index, results[number], (result_times[number] - last_beat_time) / (2 * CLK_HALF));
  endtask

  // STATISTICS AND READ-BACK
  // Before rst_n reset 3 every statistic holds a value that its clear can
  // change. After the release the first read starts in the first pclk cycle
  // and must wait for the cleared values. The APB registers keep their
  // values, and IRQ_STATUS is cleared.
  task automatic check_statistics_before(input string label);
    string       when;
    logic [31:0] data;
    when = $sformatf("before %s", label);
    expect_register("LATENCY_LAST", LATENCY_LAST, '1, 32'(latency_cycles), when);
    expect_register("LATENCY_MAX", LATENCY_MAX, '1, 32'(latency_cycles), when);
    for (int index = 2; index < 7; index++) begin
      apb_access(1'b0, statistic_addresses[index], '0, data);
      register_reads = {register_reads, $sformatf(", %s 0x%0h", statistic_names[index], data)};
      if (data == 32'd0 || $isunknown(data))
        fail($sformatf("%s 0x%0h %s, where a count of the last job was due", statistic_names[index], data, when));
    end
    expect_register("RESULTS", RESULTS, '1, 32'd1, when);
    expect_register("DROPPED", DROPPED, '1, 32'd1, when);
    expect_register("REPEATED", REPEATED, '1, 32'd1, when);
    expect_register("IRQ_STATUS", IRQ_STATUS, REPEATED_IRQ, REPEATED_IRQ, when);
    show_register_reads(when);
  endtask

  task automatic read_back(input string label, input int case_index);
    string when;
    when = $sformatf("after %s", label);
    for (int index = 0; index < STATISTICS; index++)
      expect_register(statistic_names[index], statistic_addresses[index], '1, 32'd0, when);
    expect_register("CONFIG", CONFIG, '1, {29'd0, case_jobs[case_index][98:96]}, when);
    expect_register("THRESHOLD", THRESHOLD, '1, case_jobs[case_index][95:64], when);
    expect_register("POWER", POWER, '1, 32'd1, when);
    expect_register("IRQ_ENABLE", IRQ_ENABLE, '1, POWER_IRQ, when);
    expect_register("IRQ_STATUS", IRQ_STATUS, RESULT_IRQ | DROPPED_IRQ | REPEATED_IRQ, 32'd0, when);
    show_register_reads(when);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 12);
    isolation_states_expected[VDD_SR_OFF] = 1'b1;
    isolation_states_expected[SOLVER_RESET] = 1'b1;
    isolation_states_expected[ISOLATION_RELEASE] = 1'b1;
    isolation_states_expected[SOLVER_AVAILABLE] = 1'b1;
    isolation_states_expected[PRESETN_ALONE] = 1'b1;
    isolation_states_expected[RST_N_ALONE] = 1'b1;
    isolation_states_expected[BOTH_RESETS] = 1'b1;
    top_reset = "power-on reset";
    expect_solver_reset(top_reset);
    #0.1;
    reset_value("csi_ready", csi_ready, 1'b0, "0.1 ns after rst_n fell");
    repeat (RESET_EDGES) @(posedge pclk);
    #1.0;
    release_resets();
    watching = 1'b1;
    if ($isunknown(controls))
      fail("control output unknown at the release of the resets");
    wait_status("solver ready", 3, 1'b1);
    check_solver_released("solver ready");
    apb_write(IRQ_ENABLE, POWER_IRQ);
    #(IRQ_FOLLOW_NS);
    if (res_irq !== 1'b1)
      fail($sformatf("res_irq %b %0.1f ns after the power interrupt was enabled", res_irq, IRQ_FOLLOW_NS));

    // rst_n alone with the solver idle
    reset_alone("rst_n reset 1 (solver idle)");
    wait_solver_ready("solver ready after rst_n reset 1");

    // rst_n alone in the covariance phase of a job, with the next measurement half captured
    configure(first_case);
    send_beats(first_case, BEATS);
    repeat (JOB_CYCLES) @(negedge clk);
    send_beats(second_case, BEATS_BEFORE_RESET);
    if (results.size() != 0)
      fail($sformatf("%0d result words before rst_n reset 2", results.size()));
    reset_alone("rst_n reset 2 (during a job)");
    wait_solver_ready("solver ready after rst_n reset 2");

    // The abandoned job gives no word, and the next one is numbered 0. A
    // measurement cut short comes before it and is dropped.
    configure(second_case);
    send_beats(second_case, DROPPED_BEATS);
    send_beats(second_case, BEATS);
    check_result(0, second_case, 0);
    repeat (20) @(negedge clk);
    if (results.size() != 1)
      fail($sformatf("%0d result words after rst_n reset 2, not 1", results.size()));

    // A job forced off by presetn alone and repeated, so that every statistic
    // holds a count for rst_n to clear
    send_beats(second_case, BEATS);
    repeat (FORCED_CYCLES) @(negedge clk);
    presetn_alone("presetn alone (during a job)", 1);
    apb_write(IRQ_ENABLE, POWER_IRQ);
    wait_solver_ready("solver ready after presetn alone");
    configure(second_case);
    check_statistics_before("rst_n reset 3");

    // rst_n alone during the repeated job, and the read-back
    repeat (JOB_CYCLES) @(negedge clk);
    reset_alone("rst_n reset 3 (during the repeated job)");
    read_back("rst_n reset 3", second_case);
    wait_solver_ready("solver ready after rst_n reset 3");
    repeat (20) @(negedge clk);

    $display("always-on register and clock gate bits known at the end: %0d of %0d", $countones(register_known),
             ALWAYS_ON_FLOPS);
    report_solver_resets();
    report_isolation();
    if (errors != 0)
      $fatal(1, "RESET CYCLE FAIL: %0d errors", errors);
    $display("RESET CYCLE PASS");
    $finish;
  end

  real timeout_ns = 200000.0;

  initial begin
    void'($value$plusargs("timeout_ns=%f", timeout_ns));
    #(timeout_ns);
    $fatal(1, "RESET CYCLE FAIL: timeout, %0d results", results.size());
  end

endmodule
