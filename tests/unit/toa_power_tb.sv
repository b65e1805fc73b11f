// Unit testbench of the power sequencer, its PMIC handshake and its resets.
`timescale 1ns/1ps
module toa_power_tb;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic       rst_n = 1'b0;
  logic       presetn = 1'b0;
  logic       test_mode = 1'b0;
  logic       clk_rst_n;
  logic       clk_presetn;
  logic       pclk_presetn;
  logic       pclk_rst_n;

  logic       pmic_req;
  logic       pmic_ack = 1'b0;
  logic       power_enable = 1'b1;
  logic [5:0] power_status;
  logic       power_done;
  logic       config_valid = 1'b1;
  logic       quiescent;
  logic       solver_clock_request;
  logic       job_allowed;
  logic       solver_available;
  logic       solver_rst_n;
  logic       solver_clock_enable;
  logic       isolate;
  logic       solver_clk;

  int         errors = 0;
  int         rise_delay = 40;
  int         fall_delay = 20;

  // CLOCKS
  always #0.5555 clk = ~clk;

  initial begin
    #0.37;
    forever #2.5 pclk = ~pclk;
  end

  // RESET SYNCHRONIZERS AS IN THE TOP
  toa_reset_sync u_clk_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (clk_rst_n)
  );

  toa_sync u_clk_presetn (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (clk_presetn)
  );

  toa_reset_sync u_pclk_presetn (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (pclk_presetn)
  );

  toa_reset_sync u_pclk_rst (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .rst_n_out (pclk_rst_n)
  );

  toa_power dut (
    .pclk                 (pclk),
    .pclk_presetn         (pclk_presetn),
    .pclk_rst_n           (pclk_rst_n),
    .clk                  (clk),
    .clk_rst_n            (clk_rst_n),
    .clk_presetn          (clk_presetn),
    .test_mode            (test_mode),
    .pmic_ack             (pmic_ack),
    .pmic_req             (pmic_req),
    .power_enable         (power_enable),
    .power_status         (power_status),
    .power_done           (power_done),
    .config_valid         (config_valid),
    .quiescent            (quiescent),
    .solver_clock_request (solver_clock_request),
    .job_allowed          (job_allowed),
    .solver_available     (solver_available),
    .solver_rst_n         (solver_rst_n),
    .solver_clock_enable  (solver_clock_enable),
    .isolate              (isolate)
  );

  toa_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (solver_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (solver_clk)
  );

  // PMIC
  // The answer follows the request after a delay in pclk cycles and lands between pclk edges.
  int unsigned pmic_count = 0;

  always @(posedge pclk) begin
    if (pmic_ack == pmic_req) begin
      pmic_count = 0;
    end else begin
      pmic_count++;
      if (pmic_count == (pmic_req ? rise_delay : fall_delay))
        pmic_ack <= #1.3 pmic_req;
    end
  end

  // JOB CONTROL STAND-IN
  logic       want_jobs = 1'b0;
  logic       busy;
  logic       pending;
  int         remaining;
  int         job_length = 400;
  int         jobs_started = 0;
  int         jobs_done = 0;
  int         jobs_forced = 0;
  int         jobs_lost = 0;

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      if (busy === 1'b1 || pending === 1'b1)
        jobs_lost++;
      busy <= 1'b0;
      pending <= 1'b0;
      remaining <= 0;
    end else if (busy & !solver_available) begin
      busy <= 1'b0;
      pending <= 1'b1;
      jobs_forced++;
    end else if (busy) begin
      if (remaining == 0) begin
        busy <= 1'b0;
        jobs_done++;
      end else begin
        remaining <= remaining - 1;
      end
    end else if (job_allowed & (want_jobs | pending)) begin
      busy <= 1'b1;
      pending <= 1'b0;
      remaining <= job_length;
      jobs_started++;
    end
  end

  assign quiescent = !busy;
  assign solver_clock_request = busy;

  // CHECKS
  task automatic fail(input string message);
    $error("%0t: %s", $realtime, message);
    errors++;
  endtask

  // The solver is touched only while the PMIC reports the rail up.
  always @(posedge clk) begin
    if (!test_mode & clk_rst_n & clk_presetn) begin
      if ((solver_clock_enable | !isolate | solver_rst_n) & !pmic_ack)
        fail("solver active while the rail is down");
      if (solver_available & (isolate | !solver_rst_n))
        fail("solver available while isolated or in reset");
      if (job_allowed & !solver_available)
        fail("job allowed while the solver is not available");
    end
  end

  // Reset length in edges of the solver clock.
  int  reset_edges = 0;
  logic solver_rst_previous = 1'b0;

  always @(posedge solver_clk) begin
    if (solver_rst_n === 1'b0)
      reset_edges++;
  end

  always @(posedge clk) begin
    solver_rst_previous <= solver_rst_n;
    if (!test_mode & clk_rst_n & clk_presetn & (solver_rst_n === 1'b1) & (solver_rst_previous === 1'b0)) begin
      if (reset_edges < 17)
        fail($sformatf("solver reset released after %0d gated edges", reset_edges));
      reset_edges = 0;
    end
  end

  // Isolation is released only after the reset, and pmic_req falls only with the solver shut.
  logic pmic_req_previous = 1'b0;
  logic isolate_previous = 1'b1;
  int   ack_low_edges = 0;

  always @(posedge pclk) begin
    pmic_req_previous <= pmic_req;
    ack_low_edges = pmic_ack ? 0 : ack_low_edges + 1;
    if (!test_mode & pclk_presetn & pclk_rst_n & pmic_req & !pmic_req_previous & (ack_low_edges < 2))
      fail("pmic_req raised on a stale acknowledge");
  end

  always @(posedge clk) begin
    if (!test_mode & clk_rst_n & (pmic_req === 1'b0) & (!isolate | solver_clock_enable | solver_rst_n))
      fail("pmic_req low while the solver is not shut");
  end

  always @(posedge clk) begin
    isolate_previous <= isolate;
    if (clk_rst_n & clk_presetn & !isolate & isolate_previous & !solver_rst_n)
      fail("isolation released during the solver reset");
  end

  // Orderly power-downs never force a job off.
  int forced_allowed = 0;

  always @(posedge clk) begin
    if (jobs_forced > forced_allowed)
      fail("job forced off without a reset");
  end

  // SEQUENCE TIMES
  // From pmic_ack rising to solver ready, and from the solver becoming unavailable to pmic_req falling, when no
  // reset intervenes.
  realtime ack_rise_time;
  realtime unavailable_time;
  realtime longest_up = 0;
  realtime longest_down = 0;
  bit      timing_valid = 1'b0;

  always @(negedge rst_n or negedge presetn)
    timing_valid = 1'b0;

  always @(posedge pmic_ack) begin
    ack_rise_time = $realtime;
    timing_valid = 1'b1;
  end

  always @(posedge power_status[3]) begin
    if (timing_valid & ($realtime - ack_rise_time > longest_up))
      longest_up = $realtime - ack_rise_time;
  end

  always @(negedge solver_available)
    unavailable_time = $realtime;

  always @(negedge pmic_req) begin
    if (timing_valid & rst_n & presetn & ($realtime - unavailable_time > longest_down))
      longest_down = $realtime - unavailable_time;
  end

  // STEPS
  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
    #0.2;
  endtask

  task automatic wait_state(input int state, input bit ready, input int limit);
    int waited = 0;
    while (!((power_status[2:0] == 3'(state)) & (power_status[3] == ready))) begin
      @(posedge pclk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("state %0d ready %0d not reached, status %b", state, ready, power_status));
        $finish;
      end
    end
    #0.2;
  endtask

  task automatic wait_busy(input int limit);
    int waited = 0;
    while (busy !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("no job started");
        $finish;
      end
    end
  endtask

  // A reset is held across exactly three pclk edges, which covers at least three clk edges.
  task automatic pulse_reset(input bit core, input bit apb);
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // rst_n alone, presetn alone or both. presetn may force a job off, and the register block would set POWER.on.
  task automatic random_reset();
    case ($urandom_range(0, 2))
      0: pulse_reset(1'b1, 1'b0);
      1: begin
        forced_allowed = forced_allowed + 1;
        pulse_reset(1'b0, 1'b1);
        power_enable = 1'b1;
      end
      default: begin
        pulse_reset(1'b1, 1'b1);
        power_enable = 1'b1;
      end
    endcase
  endtask

  int power_done_count = 0;

  always @(posedge pclk) begin
    if (pclk_presetn & pclk_rst_n & (power_done === 1'b1))
      power_done_count++;
  end

  initial begin
    int seed;
    int kind;
    int done_before;
    logic pmic_req_held;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // POWER-ON
    wait_pclk(6);
    if ($isunknown({pmic_req, power_status, power_done, job_allowed, solver_available, solver_rst_n,
                    solver_clock_enable, isolate}))
      fail("output unknown in reset");
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_state(3, 1, 200);
    if (power_done_count != 1)
      fail("no power interrupt after power-up");

    // ORDERLY POWER-DOWN DURING A JOB
    want_jobs = 1'b1;
    wait_busy(100);
    want_jobs = 1'b0;
    done_before = jobs_done;
    power_enable = 1'b0;
    wait_state(0, 0, 500);
    if (jobs_done != done_before + 1)
      fail("power-down did not wait for the running job");
    if (power_done_count != 2)
      fail("no power interrupt after power-down");

    // STALE ACKNOWLEDGE
    // The PMIC keeps pmic_ack high for 2,000 cycles after the request falls.
    fall_delay = 2000;
    rise_delay = 40;
    power_enable = 1'b1;
    wait_pclk(1500);
    if (pmic_req | (power_status[2:0] != 3'd1))
      fail("power-up did not wait for pmic_ack to fall");
    wait_state(3, 1, 1000);

    // SLOW PMIC
    fall_delay = 20;
    rise_delay = 3000;
    power_enable = 1'b0;
    wait_state(0, 0, 500);
    power_enable = 1'b1;
    wait_pclk(2500);
    if (job_allowed | (power_status[2:0] != 3'd2))
      fail("solver offered before the PMIC answered");
    wait_state(3, 1, 1000);
    rise_delay = 40;

    // RST_N ALONE DURING A JOB
    want_jobs = 1'b1;
    wait_busy(100);
    pmic_req_held = pmic_req;
    pulse_reset(1'b1, 1'b0);
    if (pmic_req != pmic_req_held)
      fail("rst_n alone changed pmic_req");
    wait_state(3, 1, 200);
    if (pmic_req != pmic_req_held)
      fail("rst_n alone changed pmic_req");
    wait_busy(200);

    // PRESETN ALONE DURING A JOB
    forced_allowed = jobs_forced + 1;
    pulse_reset(1'b0, 1'b1);
    wait_state(3, 1, 500);
    if (jobs_forced != forced_allowed)
      fail("presetn alone did not force the job off");
    wait_busy(200);
    if (jobs_started < 1)
      fail("forced-off job not started again");

    // BOTH RESETS
    pulse_reset(1'b1, 1'b1);
    if (pmic_req)
      fail("pmic_req high after a power-on reset");
    wait_state(3, 1, 500);

    // RANDOM RESETS AND POWER CYCLES
    // Resets land at random points of a job, of a power-down and of a power-up, and at any phase of either clock.
    for (int round = 0; round < 120; round++) begin
      kind = $urandom_range(0, 3);
      rise_delay = $urandom_range(5, 300);
      fall_delay = $urandom_range(5, 300);
      job_length = $urandom_range(10, 600);
      repeat ($urandom_range(0, 700)) @(posedge clk);
      #($urandom_range(0, 5000) * 0.001);
      case (kind)
        0: random_reset();
        1: begin
          power_enable = 1'b0;
          repeat ($urandom_range(0, 40)) @(posedge clk);
          #($urandom_range(0, 5000) * 0.001);
          random_reset();
          power_enable = 1'b1;
        end
        2: begin
          power_enable = 1'b0;
          wait_state(0, 0, 2000);
          power_enable = 1'b1;
          repeat ($urandom_range(0, rise_delay + 40)) @(posedge pclk);
          #($urandom_range(0, 5000) * 0.001);
          random_reset();
        end
        default: begin
          power_enable = 1'b0;
          wait_state(0, 0, 2000);
          power_enable = 1'b1;
        end
      endcase
      wait_state(3, 1, 5000);
      if (forced_allowed > jobs_forced)
        forced_allowed = jobs_forced;
    end

    // NO MEASUREMENT LEFT BEHIND
    want_jobs = 1'b0;
    wait_pclk(400);
    if (pending | busy)
      fail("a job was left pending");

    // TEST MODE
    power_enable = 1'b0;
    wait_state(0, 0, 2000);
    test_mode = 1'b1;
    #1;
    if (!pmic_req | !solver_rst_n | isolate)
      fail("test_mode did not force pmic_req, the solver reset and the isolation");
    test_mode = 1'b0;
    #1;

    $display("jobs started %0d done %0d forced %0d lost in rst_n %0d, power interrupts %0d",
             jobs_started, jobs_done, jobs_forced, jobs_lost, power_done_count);
    $display("longest pmic_ack to ready %0.1f ns, solver unavailable to pmic_req low %0.1f ns",
             longest_up, longest_down);
    if ((longest_up > 16 * 5.0) | (longest_down > 8 * 5.0))
      fail("power sequence slower than specified");
    if (errors == 0)
      $display("PASS toa_power_tb");
    else
      $display("FAIL toa_power_tb %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog");
    $finish;
  end

endmodule
