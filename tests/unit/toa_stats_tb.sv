// Unit testbench of the latency and phase cycle counters.
`timescale 1ns/1ps
module toa_stats_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        job_start = 1'b0;
  logic        last_beat = 1'b0;
  logic        result_loaded = 1'b0;
  logic [2:0]  phase = 3'd0;
  logic [23:0] latency;
  logic [15:0] cycles_covariance;
  logic [15:0] cycles_jacobi;
  logic [15:0] cycles_select;
  logic [15:0] cycles_scan;
  logic [15:0] cycles_detect;
  logic        stats_update;

  int cycle = 0;
  int accept_cycle;
  int valid_cycle;
  int updates = 0;
  int errors = 0;

  always #0.5 clk = ~clk;

  toa_stats dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .job_start         (job_start),
    .last_beat         (last_beat),
    .result_loaded     (result_loaded),
    .phase             (phase),
    .latency           (latency),
    .cycles_covariance (cycles_covariance),
    .cycles_jacobi     (cycles_jacobi),
    .cycles_select     (cycles_select),
    .cycles_scan       (cycles_scan),
    .cycles_detect     (cycles_detect),
    .stats_update      (stats_update)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && stats_update)
      updates <= updates + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // One job as the top runs it: the last beat is accepted in cycle accept_cycle, last_beat follows one
  // cycle later, and result_loaded is high in the first cycle of res_valid.
  task automatic run_job(input int lengths [1:5], input bit repeated_after_off);
    @(negedge clk);
    accept_cycle = cycle;
    @(negedge clk);
    job_start = 1'b1;
    last_beat = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
    last_beat = 1'b0;
    if (repeated_after_off) begin
      phase = 3'd2;
      repeat (40) @(negedge clk);
      phase = 3'd0;
      repeat (25) @(negedge clk);
      job_start = 1'b1;
      @(negedge clk);
      job_start = 1'b0;
    end
    for (int index = 1; index <= 5; index++) begin
      phase = index[2:0];
      repeat (lengths[index]) @(negedge clk);
    end
    phase = 3'd6;
    repeat (3) @(negedge clk);
    result_loaded = 1'b1;
    valid_cycle = cycle;
    @(negedge clk);
    result_loaded = 1'b0;
    phase = 3'd0;
    @(negedge clk);
    @(negedge clk);
    check(latency == valid_cycle - accept_cycle, $sformatf("latency %0d, expected %0d", latency, valid_cycle - accept_cycle));
    check(cycles_covariance == lengths[1] && cycles_jacobi == lengths[2] && cycles_select == lengths[3], "phase counts 1 to 3");
    check(cycles_scan == lengths[4] && cycles_detect == lengths[5], "phase counts 4 and 5");
  endtask

  int first [1:5] = '{30, 200, 5, 70, 12};
  int second [1:5] = '{31, 190, 6, 71, 1};

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run_job(first, 1'b0);
    check(updates == 1, "one update a job");
    run_job(second, 1'b1);
    check(updates == 2, "update after a repeated job");
    rst_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(latency == 24'd0 && cycles_jacobi == 16'd0, "reset values");
    if (errors == 0)
      $display("PASS toa_stats_tb");
    else
      $display("FAIL toa_stats_tb %0d errors", errors);
    $finish;
  end

endmodule
