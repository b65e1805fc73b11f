// Unit testbench of CSI capture, framing errors and job control.
`timescale 1ns/1ps
module toa_capture_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csi_valid = 1'b0;
  logic         csi_first = 1'b0;
  logic [95:0]  csi_data = '0;
  logic         csi_ready;
  logic         memory_write;
  logic [6:0]   memory_address;
  logic [255:0] memory_data;
  logic         job_allowed = 1'b0;
  logic         solver_available = 1'b0;
  logic         quiescent;
  logic         solver_clock_request;
  logic [2:0]   cfg_d = 3'd2;
  logic [31:0]  cfg_threshold = 32'h1234_5678;
  logic         job_start;
  logic         job_half;
  logic [2:0]   job_d;
  logic [31:0]  job_threshold;
  logic [3:0]   job_sequence;
  logic         result_taken = 1'b0;
  logic         last_beat;
  logic         measurement_dropped;
  logic         job_repeated;

  logic [255:0] written [0:127];
  logic [95:0]  beats [0:127];
  int           write_count = 0;
  int           start_count = 0;
  int           drop_count = 0;
  int           repeat_count = 0;
  int           errors = 0;
  int           accepted_cycle = -1;
  int           cycle = 0;
  int           start_cycle = -1;

  always #0.5 clk = ~clk;

  toa_capture dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .csi_valid            (csi_valid),
    .csi_first            (csi_first),
    .csi_data             (csi_data),
    .csi_ready            (csi_ready),
    .memory_write         (memory_write),
    .memory_address       (memory_address),
    .memory_data          (memory_data),
    .job_allowed          (job_allowed),
    .solver_available     (solver_available),
    .quiescent            (quiescent),
    .solver_clock_request (solver_clock_request),
    .cfg_d                (cfg_d),
    .cfg_threshold        (cfg_threshold),
    .job_start            (job_start),
    .job_half             (job_half),
    .job_d                (job_d),
    .job_threshold        (job_threshold),
    .job_sequence         (job_sequence),
    .result_taken         (result_taken),
    .last_beat            (last_beat),
    .measurement_dropped  (measurement_dropped),
    .job_repeated         (job_repeated)
  );

  // MONITORS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && memory_write === 1'b1) begin
      written[memory_address] <= memory_data;
      write_count <= write_count + 1;
    end
    if (rst_n && job_start === 1'b1) begin
      start_count <= start_count + 1;
      start_cycle <= cycle;
    end
    if (rst_n && measurement_dropped === 1'b1)
      drop_count <= drop_count + 1;
    if (rst_n && job_repeated === 1'b1)
      repeat_count <= repeat_count + 1;
    if (rst_n === 1'b0 && csi_ready !== 1'b0) begin
      $error("csi_ready high in reset");
      errors++;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // BEAT DRIVER
  // Inputs change at the falling edge, and csi_ready depends on registers only.
  task automatic send_beat(input logic first, input logic [95:0] data);
    int wait_cycles = 0;
    csi_valid <= 1'b1;
    csi_first <= first;
    csi_data <= data;
    #0.1;
    while (csi_ready !== 1'b1) begin
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $error("beat never accepted");
        errors++;
        $finish;
      end
      @(negedge clk);
      #0.1;
    end
    accepted_cycle = cycle;
    @(negedge clk);
    csi_valid <= 1'b0;
    csi_first <= 1'b0;
  endtask

  task automatic send_measurement(input int beat_total, input bit gaps);
    for (int beat = 0; beat < beat_total; beat++) begin
      beats[beat] = {$urandom, $urandom, $urandom};
      send_beat(beat == 0, beats[beat]);
      if (gaps && ($urandom % 4 == 0))
        repeat ($urandom % 3) @(negedge clk);
    end
  endtask

  task automatic check_half(input logic half);
    for (int word = 0; word < 64; word++) begin
      logic [255:0] expected;
      for (int chain = 0; chain < 4; chain++)
        expected[64*chain+:64] = {16'b0, beats[2*word+1][24*chain+:24], beats[2*word][24*chain+:24]};
      check(written[{half, word[5:0]}] === expected, $sformatf("half %0d word %0d wrong", half, word));
    end
  endtask

  task automatic take_result();
    result_taken <= 1'b1;
    @(negedge clk);
    result_taken <= 1'b0;
  endtask

  initial begin
    // RESET
    repeat (4) @(negedge clk);
    check(csi_ready === 1'b0, "csi_ready after reset");
    rst_n <= 1'b1;
    @(negedge clk);

    // FIRST MEASUREMENT HELD UNTIL THE SOLVER IS OFFERED
    fork
      send_measurement(128, 1'b1);
      begin
        wait (dut.beat_count == 7'd127);
        repeat (30) @(negedge clk);
        check(start_count == 0, "job started before it was allowed");
        job_allowed <= 1'b1;
        solver_available <= 1'b1;
      end
    join
    @(negedge clk);
    @(negedge clk);
    check(start_count == 1, "first job not started");
    check(start_cycle == accepted_cycle + 2, "job_start not two cycles after the last beat");
    check(job_half == 1'b0 && job_d == 3'd2 && job_threshold == 32'h1234_5678 && job_sequence == 4'd0, "first job fields");
    check(quiescent === 1'b0, "quiescent while busy");
    check_half(1'b0);

    // SECOND MEASUREMENT HELD BEHIND THE RUNNING JOB
    cfg_d <= 3'd4;
    cfg_threshold <= 32'h0000_00ff;
    fork
      send_measurement(128, 1'b0);
      begin
        wait (dut.beat_count == 7'd127);
        repeat (50) @(negedge clk);
        check(csi_ready === 1'b0, "final beat not held behind a busy solver");
        take_result();
      end
    join
    @(negedge clk);
    @(negedge clk);
    check(start_count == 2 && job_half == 1'b1 && job_d == 3'd4 && job_sequence == 4'd1, "second job fields");
    check(start_cycle == accepted_cycle + 2, "second job_start not two cycles after its last beat");
    check_half(1'b1);

    // FORCED OFF, REPEATED WITH ITS OWN CONFIGURATION
    solver_available <= 1'b0;
    job_allowed <= 1'b0;
    repeat (3) @(negedge clk);
    check(quiescent === 1'b1, "not quiescent after forced off");
    cfg_d <= 3'd1;
    repeat (20) @(negedge clk);
    check(start_count == 2, "job offered while the solver is off");
    solver_available <= 1'b1;
    job_allowed <= 1'b1;
    repeat (3) @(negedge clk);
    check(start_count == 3 && repeat_count == 1, "forced-off job not repeated");
    check(job_half == 1'b1 && job_d == 3'd4 && job_sequence == 4'd1, "repeated job lost its configuration");
    take_result();

    // FRAMING ERRORS
    send_measurement(40, 1'b0);
    send_measurement(128, 1'b0);
    repeat (2) @(negedge clk);
    check(drop_count == 1, "short measurement not counted");
    check(start_count == 4 && job_half == 1'b0 && job_sequence == 4'd2, "job after a short measurement");
    check_half(1'b0);
    for (int extra = 0; extra < 5; extra++)
      send_beat(1'b0, 96'hdead);
    repeat (2) @(negedge clk);
    check(drop_count == 2, "stray beats not counted once");
    check(write_count == 64 * 3 + 20, "stray beats written");
    take_result();

    // RESET IN MID-MEASUREMENT
    send_measurement(30, 1'b0);
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    check(quiescent === 1'b1 && dut.beat_count == 7'd0, "state after reset");
    send_measurement(128, 1'b0);
    repeat (2) @(negedge clk);
    check(job_half == 1'b0 && job_sequence == 4'd0, "first job after reset");
    check_half(1'b0);

    if (errors == 0)
      $display("PASS toa_capture_tb");
    else
      $display("FAIL toa_capture_tb %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
