// Latency and per-phase cycle counts of the last job for the status registers.
module toa_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        job_start,
  input  logic        last_beat,
  input  logic        result_loaded,
  input  logic [2:0]  phase,

  output logic [23:0] latency,
  output logic [15:0] cycles_covariance,
  output logic [15:0] cycles_jacobi,
  output logic [15:0] cycles_select,
  output logic [15:0] cycles_scan,
  output logic [15:0] cycles_detect,
  output logic        stats_update
);

  logic        latency_running;
  logic [23:0] latency_count;
  logic [5:1][15:0] phase_count;
  logic [2:0]  phase_sample;    // registered, so the solver's output does not reach the counters in one cycle

  // CLOCK GATES
  // The latency counter runs only during a job, each phase counter only in its own phase, and
  // the copies only when a result is loaded.
  logic       count_clk;
  logic       copy_clk;
  logic       count_load;
  logic       copy_load;
  logic [5:1] phase_clk;
  logic [5:1] phase_load;

  assign count_load = last_beat | latency_running | !rst_n;
  assign copy_load = result_loaded | !rst_n;

  toa_clock_gate u_count_clock_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  toa_clock_gate u_copy_clock_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  // LATENCY
  // The count starts at two because last_beat comes one cycle after the acceptance, and it is taken
  // in the first cycle of res_valid, when result_loaded is high.
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      latency_running <= 1'b0;
      latency_count <= 24'd0;
    end else if (last_beat) begin
      latency_running <= 1'b1;
      latency_count <= 24'd2;
    end else if (result_loaded) begin
      latency_running <= 1'b0;
    end else if (latency_count != 24'hffffff) begin
      latency_count <= latency_count + 24'd1;
    end
  end

  // PHASE COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_sample <= 3'd0;
    else
      phase_sample <= phase;
  end

  // No saturation is needed, because the longest phase stays far below 65,536 cycles.
  for (genvar index = 1; index <= 5; index++) begin : g_phase
    assign phase_load[index] = (phase_sample == index) | job_start | !rst_n;

    toa_clock_gate u_phase_clock_gate (
      .clk         (clk),
      .enable      (phase_load[index]),
      .test_enable (test_mode),
      .gated_clk   (phase_clk[index])
    );

    always_ff @(posedge phase_clk[index]) begin
      if (!rst_n | job_start)
        phase_count[index] <= 16'd0;
      else
        phase_count[index] <= phase_count[index] + 16'd1;
    end
  end

  // COPIES
  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      latency <= 24'd0;
      cycles_covariance <= 16'd0;
      cycles_jacobi <= 16'd0;
      cycles_select <= 16'd0;
      cycles_scan <= 16'd0;
      cycles_detect <= 16'd0;
    end else begin
      if (latency_running & !last_beat)
        latency <= latency_count;
      cycles_covariance <= phase_count[1];
      cycles_jacobi <= phase_count[2];
      cycles_select <= phase_count[3];
      cycles_scan <= phase_count[4];
      cycles_detect <= phase_count[5];
    end
  end

  // The update follows the copy by one cycle, so every value is stable when it is announced.
  always_ff @(posedge clk) begin
    if (!rst_n)
      stats_update <= 1'b0;
    else
      stats_update <= result_loaded;
  end

endmodule
