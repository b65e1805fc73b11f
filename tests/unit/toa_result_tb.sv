// Unit testbench of the result register and its sampling rule.
`timescale 1ns/1ps
module toa_result_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        solver_available = 1'b0;
  logic        det_valid = 1'b0;
  logic [63:0] det_data = '0;
  logic        det_ready;
  logic [3:0]  job_sequence = 4'd0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        result_taken;
  logic        result_loaded;

  logic [63:0] expected [$];
  int          errors = 0;
  int          received = 0;
  int          loaded = 0;

  always #0.5 clk = ~clk;

  toa_result dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .solver_available (solver_available),
    .det_valid        (det_valid),
    .det_data         (det_data),
    .det_ready        (det_ready),
    .job_sequence     (job_sequence),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .result_taken     (result_taken),
    .result_loaded    (result_loaded)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // RESULT PORT CONSUMER
  always @(posedge clk) begin
    if (rst_n && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (expected.size() == 0) begin
        $error("result without a word from the solver");
        errors++;
      end else begin
        logic [63:0] word;
        word = expected.pop_front();
        if (res_data !== word) begin
          $error("result %h, expected %h", res_data, word);
          errors++;
        end
      end
      received <= received + 1;
    end
    if (rst_n && result_loaded === 1'b1 && res_valid !== 1'b1) begin
      $error("result_loaded without res_valid");
      errors++;
    end
    if (rst_n && result_loaded === 1'b1)
      loaded <= loaded + 1;
    if (!rst_n && det_ready !== 1'b0) begin
      $error("det_ready high in reset");
      errors++;
    end
  end

  // SOLVER MODEL
  // Holds det_valid until the handshake, as the solver does.
  task automatic offer(input logic [63:0] word, input logic [3:0] sequence_number);
    int wait_cycles = 0;
    det_valid <= 1'b1;
    det_data <= word;
    job_sequence <= sequence_number;
    #0.1;
    while (det_ready !== 1'b1) begin
      wait_cycles++;
      if (wait_cycles > 500) begin
        $error("det never taken");
        errors++;
        $finish;
      end
      @(negedge clk);
      #0.1;
    end
    expected.push_back({word[63:40], sequence_number, word[35:0]});
    @(negedge clk);
    det_valid <= 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    solver_available <= 1'b1;
    @(negedge clk);

    // BACK PRESSURE
    fork
      begin
        offer(64'hffff_ffff_ffff_ffff, 4'h5);
        offer(64'h0123_4567_89ab_cdef, 4'h6);
        offer(64'hfedc_ba98_7654_3210, 4'h7);
      end
      begin
        repeat (10) @(negedge clk);
        check(res_valid === 1'b1 && det_ready === 1'b0, "full register still takes words");
        repeat (40) begin
          res_ready <= $urandom % 2;
          @(negedge clk);
        end
        res_ready <= 1'b1;
      end
    join
    repeat (5) @(negedge clk);
    check(received == 3 && res_valid === 1'b0, "back-pressure results");

    // NOTHING SAMPLED WITHOUT THE SOLVER
    solver_available <= 1'b0;
    det_valid <= 1'b1;
    det_data <= 64'h1111;
    repeat (20) @(negedge clk);
    check(res_valid === 1'b0 && det_ready === 1'b0, "word sampled while the solver is unavailable");
    det_valid <= 1'b0;
    solver_available <= 1'b1;
    offer(64'h2222_0000_0000_0000, 4'h8);
    repeat (3) @(negedge clk);
    check(received == 4, "result after availability returns");

    // RESET WITH A HELD WORD
    res_ready <= 1'b0;
    offer(64'h3333, 4'h9);
    repeat (2) @(negedge clk);
    rst_n <= 1'b0;
    void'(expected.pop_back());
    repeat (2) @(negedge clk);
    check(res_valid === 1'b0, "res_valid survives reset");
    rst_n <= 1'b1;
    res_ready <= 1'b1;
    offer(64'h4444, 4'ha);
    repeat (3) @(negedge clk);
    check(received == 5 && expected.size() == 0, "result after reset");
    check(loaded == 6, "one result_loaded pulse a word");

    if (errors == 0)
      $display("PASS toa_result_tb");
    else
      $display("FAIL toa_result_tb %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog");
    $finish;
  end

endmodule
