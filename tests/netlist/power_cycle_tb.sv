// Four-state power cycles of VDD_SR on the toa_top netlist, by POWER and by presetn alone, each during a job.
`timescale 1ns/1ps

module power_cycle_tb;

  localparam real CLK_HALF = 0.5;
  localparam real PCLK_HALF = 2.5;
  localparam int  RESET_EDGES = 3;
  localparam int  BEATS = 128;
  localparam real OFF_NS = 2000.0;       // rail held off after pmic_ack falls
  localparam int  DOWN_CYCLES = 5000;    // into the first job when POWER.on is written 0
  localparam int  FORCED_CYCLES = 3000;  // into the second job when presetn falls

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
      $fatal(1, "POWER CYCLE FAIL: stopped after %0d errors", errors);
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
  // Controls must be known from the release of the resets on. The data
  // outputs follow the rule of the registers.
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

  int power_cycles = 0;

  // RAIL OFF
  // The rail follows pmic_ack from the first power-up on. The solver's
  // outputs are held unknown while it is off, and every register, clock gate
  // and SRAM word inside it is made unknown when it falls and again when it
  // returns.
  `include "solver_unknown.svh"

  bit rail_off = 1'b0;
  bit rail_seen_up = 1'b0;

  task automatic rail_down();
    rail_off = 1'b1;
    power_cycles++;
    $display("%t  VDD_SR off (power cycle %0d), solver unknown", $realtime, power_cycles);
    force dut.u_solver.det_valid = 1'bx;
    force dut.u_solver.det_data = 'x;
    force dut.u_solver.phase = 'x;
    force dut.u_solver.csi_rd_en = 1'bx;
    force dut.u_solver.csi_rd_addr = 'x;
    force dut.u_solver.scan_out = 'x;
    make_solver_unknown();
  endtask

  task automatic rail_up();
    make_solver_unknown();
    release dut.u_solver.det_valid;
    release dut.u_solver.det_data;
    release dut.u_solver.phase;
    release dut.u_solver.csi_rd_en;
    release dut.u_solver.csi_rd_addr;
    release dut.u_solver.scan_out;
    rail_off = 1'b0;
    $display("%t  VDD_SR up, solver state unknown", $realtime);
  endtask

  always @(pmic_ack) begin
    if (pmic_ack === 1'b1) begin
      if (rail_off)
        rail_up();
      rail_seen_up = 1'b1;
    end else if (rail_seen_up && !rail_off) begin
      rail_down();
    end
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

  // CSI
  realtime last_beat_time;

  task automatic send_measurement(input int case_index);
    for (int beat = 0; beat < BEATS; beat++) begin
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

  task automatic check_result(input int number, input int case_index);
    logic [63:0] expected;
    wait (results.size() > number);
    expected = case_jobs[case_index][63:0] | (64'(number % 16) << 36);
    if (results[number] !== expected)
      fail($sformatf("result %0d (case %0d): 0x%016h, model 0x%016h", number, case_index, results[number], expected));
    else
      $display("%t  result %0d (case %0d) 0x%016h matches the model, %0.0f cycles after the last beat",
               $realtime, number, case_index, results[number], (result_times[number] - last_beat_time) / (2 * CLK_HALF));
  endtask

  // POWER-DOWN DURING A JOB
  // The running job hands its word to the result register first, so
  // pmic_req may fall only once that word has been taken.
  int words_before_down = -1;

  always @(negedge pmic_req) begin
    if (words_before_down >= 0 && results.size() < words_before_down)
      fail($sformatf("pmic_req fell with %0d result words taken, before the word of the job that ran at the power-down",
                     results.size()));
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 12);
    isolation_states_expected[VDD_SR_OFF] = 1'b1;
    isolation_states_expected[SOLVER_RESET] = 1'b1;
    isolation_states_expected[ISOLATION_RELEASE] = 1'b1;
    isolation_states_expected[SOLVER_AVAILABLE] = 1'b1;
    isolation_states_expected[POWER_DOWN] = 1'b1;
    isolation_states_expected[PRESETN_ALONE] = 1'b1;
    isolation_states_expected[BOTH_RESETS] = 1'b1;
    expect_solver_reset("power-on reset");
    repeat (RESET_EDGES) @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    watching = 1'b1;
    if ($isunknown(controls))
      fail("control output unknown at the release of the resets");

    // First measurement, with POWER.on written 0 while its job runs
    wait_status("solver ready", 3, 1'b1);
    check_solver_released("solver ready");
    configure(first_case);
    send_measurement(first_case);
    repeat (DOWN_CYCLES) @(negedge clk);
    words_before_down = 1;
    note_power_down();
    apb_write(POWER, 32'd0);
    $display("%t  POWER.on written 0 %0d cycles into the job", $realtime, DOWN_CYCLES);
    check_result(0, first_case);
    wait_status("solver off", 4, 1'b0);
    wait (power_cycles == 1);
    expect_solver_reset("power-up after the power-down");
    words_before_down = -1;
    expect_register("RESULTS", RESULTS, '1, 32'd1, "after the power-down during a job");
    expect_register("REPEATED", REPEATED, '1, 32'd0, "after the power-down during a job");
    show_register_reads("after the power-down during a job");

    // Capture goes on while the rail is off, and the final beat is held.
    configure(second_case);
    fork
      send_measurement(second_case);
    join_none
    #(OFF_NS);
    if (results.size() != 1)
      fail("a result appeared while the solver was off");

    // Power-up, and the second job taken at its final beat
    apb_write(POWER, 32'd1);
    wait_status("solver ready again", 3, 1'b1);
    check_solver_released("solver ready again");
    wait fork;

    // presetn alone while the second job runs: the job is forced off, the
    // rail cycles, and the job runs again with its own configuration.
    repeat (FORCED_CYCLES) @(negedge clk);
    presetn_alone("presetn alone", 1);
    wait (power_cycles == 2);
    wait_status("solver ready after presetn alone", 3, 1'b1);
    check_solver_released("solver ready after presetn alone");
    expect_register("REPEATED", REPEATED, '1, 32'd1, "after the power-up that followed presetn alone");
    show_register_reads("after the power-up that followed presetn alone");
    check_result(1, second_case);
    expect_register("RESULTS", RESULTS, '1, 32'd2, "after the repeated job");
    expect_register("DROPPED", DROPPED, '1, 32'd0, "after the repeated job");
    expect_register("IRQ_STATUS", IRQ_STATUS, REPEATED_IRQ, REPEATED_IRQ, "after the repeated job");
    show_register_reads("after the repeated job");
    repeat (20) @(negedge clk);

    $display("always-on register and clock gate bits known at the end: %0d of %0d", $countones(register_known),
             ALWAYS_ON_FLOPS);
    report_solver_resets();
    report_isolation();
    if (errors != 0)
      $fatal(1, "POWER CYCLE FAIL: %0d errors", errors);
    $display("POWER CYCLE PASS");
    $finish;
  end

  real timeout_ns = 100000.0;

  initial begin
    void'($value$plusargs("timeout_ns=%f", timeout_ns));
    #(timeout_ns);
    $fatal(1, "POWER CYCLE FAIL: timeout, %0d results", results.size());
  end

endmodule
