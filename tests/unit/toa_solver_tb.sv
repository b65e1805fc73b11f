// Whole-solver testbench: measurements from the case files against the expected result words.
`timescale 1ns/1ps
module toa_solver_tb;

  localparam int MAX_CASES = 64;
  localparam int JOB_LIMIT = 60000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [5:0]   scan_out;
  logic         csi_rd_en;
  logic [5:0]   csi_rd_addr;
  logic [255:0] csi_rd_data;
  logic [2:0]   cfg_d = 3'd1;
  logic [31:0]  cfg_threshold = '0;
  logic         job_start = 1'b0;
  logic         det_valid;
  logic [63:0]  det_data;
  logic         det_ready = 1'b0;
  logic [2:0]   phase;

  logic [95:0]  beats [0:128*MAX_CASES-1];
  logic [127:0] jobs [0:MAX_CASES-1];
  logic [31:0]  count_word [0:0];
  logic [255:0] capture [64];
  int           phase_cycles [8];
  logic         phase_clear = 1'b0;
  int           errors = 0;

  always #0.5 clk = ~clk;

  toa_solver dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out),
    .csi_rd_en     (csi_rd_en),
    .csi_rd_addr   (csi_rd_addr),
    .csi_rd_data   (csi_rd_data),
    .cfg_d         (cfg_d),
    .cfg_threshold (cfg_threshold),
    .job_start     (job_start),
    .det_valid     (det_valid),
    .det_data      (det_data),
    .det_ready     (det_ready),
    .phase         (phase)
  );

  // CAPTURE SRAM MODEL
  always_ff @(posedge clk) begin
    if (csi_rd_en) begin
      csi_rd_data <= capture[csi_rd_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (phase_clear) begin
      for (int p = 0; p < 8; p++) begin
        phase_cycles[p] <= 0;
      end
    end else if (rst_n) begin
      phase_cycles[phase] <= phase_cycles[phase] + 1;
    end
  end

  // CAPTURE HALF
  // Word field * 32 + tone / 2 of chain c holds tone 2t in [23:0] and 2t+1 in [47:24].
  task automatic load_half(input int c);
    for (int w = 0; w < 64; w++) begin
      capture[w] = '0;
    end
    for (int b = 0; b < 128; b++) begin
      for (int chain = 0; chain < 4; chain++) begin
        capture[(b / 64) * 32 + (b % 64) / 2][64 * chain + 24 * (b % 2) +: 24] = beats[128 * c + b][24 * chain +: 24];
      end
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  initial begin
    string folder;
    int cases;
    int cycles;
    logic [63:0] expected;

    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "give +cases=FOLDER");
    end
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/jobs.hex"}, jobs);
    $readmemh({folder, "/count.hex"}, count_word);
    cases = count_word[0];
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "bad case count %0d", cases);
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    check(phase === 3'd0 && det_valid === 1'b0 && scan_out === 6'd0, "solver not idle after reset");
    check(!$isunknown({csi_rd_en, csi_rd_addr, det_valid, det_data, phase, scan_out}), "solver output unknown after reset");

    for (int c = 0; c < cases; c++) begin
      load_half(c);
      cfg_d <= jobs[c][98:96];
      cfg_threshold <= jobs[c][95:64];
      expected = jobs[c][63:0];

      // JOB
      @(posedge clk);
      phase_clear <= 1'b1;
      @(posedge clk);
      phase_clear <= 1'b0;
      job_start <= 1'b1;
      @(posedge clk);
      job_start <= 1'b0;
      cycles = 1;
      while (det_valid !== 1'b1 && cycles < JOB_LIMIT) begin
        @(posedge clk);
        cycles++;
      end
      check(det_valid === 1'b1, $sformatf("case %0d: no result after %0d cycles", c, cycles));
      check(det_data === expected, $sformatf("case %0d: result %h, expected %h", c, det_data, expected));
      check(det_data[39:36] === 4'd0, $sformatf("case %0d: sequence field not zero", c));
      $display("case %0d: %0d cycles (covariance %0d, Jacobi %0d, select %0d, scan %0d, detect %0d), result %h",
               c, cycles, phase_cycles[1], phase_cycles[2], phase_cycles[3], phase_cycles[4], phase_cycles[5], det_data);

      // RESULT HELD UNTIL TAKEN
      repeat (3) @(posedge clk);
      check(det_valid === 1'b1 && phase === 3'd6 && det_data === expected, $sformatf("case %0d: result not held", c));
      det_ready <= 1'b1;
      @(posedge clk);
      det_ready <= 1'b0;
      @(posedge clk);
      check(det_valid === 1'b0 && phase === 3'd0, $sformatf("case %0d: result not released", c));
    end

    // RESET IN EACH PHASE
    // A reset in the middle of a job must leave the solver idle, and the next job must
    // give the right word. The job of case 0 is repeated after each reset.
    for (int target = 1; target <= 5; target++) begin
      load_half(0);
      cfg_d <= jobs[0][98:96];
      cfg_threshold <= jobs[0][95:64];
      @(posedge clk);
      job_start <= 1'b1;
      @(posedge clk);
      job_start <= 1'b0;
      cycles = 0;
      while (phase !== 3'(target) && det_valid !== 1'b1 && cycles < JOB_LIMIT) begin
        @(posedge clk);
        cycles++;
      end
      repeat (7) @(posedge clk);
      rst_n <= 1'b0;
      repeat (4) @(posedge clk);
      rst_n <= 1'b1;
      @(posedge clk);
      check(phase === 3'd0 && det_valid === 1'b0, $sformatf("reset in phase %0d: solver not idle", target));

      @(posedge clk);
      job_start <= 1'b1;
      @(posedge clk);
      job_start <= 1'b0;
      cycles = 1;
      while (det_valid !== 1'b1 && cycles < JOB_LIMIT) begin
        @(posedge clk);
        cycles++;
      end
      check(det_valid === 1'b1 && det_data === jobs[0][63:0],
            $sformatf("reset in phase %0d: next result %h, expected %h", target, det_data, jobs[0][63:0]));
      det_ready <= 1'b1;
      @(posedge clk);
      det_ready <= 1'b0;
      @(posedge clk);
    end

    // TEST MODE
    // With test_mode high every clock gate is open, which must not change the result.
    load_half(0);
    test_mode <= 1'b1;
    @(posedge clk);
    job_start <= 1'b1;
    @(posedge clk);
    job_start <= 1'b0;
    cycles = 1;
    while (det_valid !== 1'b1 && cycles < JOB_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check(det_valid === 1'b1 && det_data === jobs[0][63:0],
          $sformatf("test mode: result %h, expected %h", det_data, jobs[0][63:0]));
    det_ready <= 1'b1;
    @(posedge clk);
    det_ready <= 1'b0;
    test_mode <= 1'b0;
    @(posedge clk);

    if (errors == 0) begin
      $display("PASS toa_solver %0d cases", cases);
    end else begin
      $display("FAIL toa_solver %0d errors", errors);
    end
    $finish;
  end

endmodule
