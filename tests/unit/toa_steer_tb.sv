// Unit testbench of the steering value generator over every angle.
`timescale 1ns/1ps
module toa_steer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        angle_valid = 1'b0;
  logic [11:0] angle = '0;
  logic        value_valid;
  logic [17:0] value_re;
  logic [17:0] value_im;

  logic [35:0] expected [0:4095];
  int          received = 0;
  int          errors = 0;

  always #0.5 clk = ~clk;

  toa_steer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .angle_valid (angle_valid),
    .angle       (angle),
    .value_valid (value_valid),
    .value_re    (value_re),
    .value_im    (value_im)
  );

  // CHECKER
  // Angles go in in order, so the n-th value out belongs to angle n.
  always @(posedge clk) begin
    if (value_valid === 1'b1) begin
      if ({value_im, value_re} !== expected[received]) begin
        $error("angle %0d: value (%0d, %0d), expected (%0d, %0d)", received,
               $signed(value_re), $signed(value_im),
               $signed(expected[received][17:0]), $signed(expected[received][35:18]));
        errors++;
      end
      received++;
    end
  end

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "give +vectors=FILE");
    end
    $readmemh(path, expected);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // An idle cycle after every seventh angle checks that the valid pipeline keeps gaps.
    for (int step = 0; step < 4096; step++) begin
      @(posedge clk);
      angle_valid <= 1'b1;
      angle <= 12'(step);
      if (step % 7 == 3) begin
        @(posedge clk);
        angle_valid <= 1'b0;
      end
    end
    @(posedge clk);
    angle_valid <= 1'b0;
    repeat (10) @(posedge clk);

    if (received != 4096) begin
      $error("%0d values out for 4096 angles", received);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS toa_steer 4096 angles");
    end else begin
      $display("FAIL toa_steer %0d errors", errors);
    end
    $finish;
  end

endmodule
