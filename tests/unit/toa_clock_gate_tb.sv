// Unit testbench of the clock gate wrapper and its cell model.
`timescale 1ns/1ps
module toa_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic [7:0] free_count = 8'd0;
  logic [7:0] gated_count = 8'd0;
  logic [7:0] gated_copy = 8'd0;
  logic [7:0] expected = 8'd0;
  int errors = 0;

  always #5 clk = ~clk;

  toa_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // FLOPS ON BOTH CLOCKS
  always_ff @(posedge clk)
    free_count <= free_count + 8'd1;

  // A gated flop must see the value from before the shared edge.
  always_ff @(posedge gated_clk) begin
    gated_count <= gated_count + 8'd1;
    gated_copy <= free_count;
  end

  // STIMULUS
  initial begin
    repeat (3) @(posedge clk);
    for (int cycle = 0; cycle < 40; cycle++) begin
      enable <= (cycle % 3) != 0;
      test_enable <= (cycle == 20) || (cycle == 21);
      @(posedge clk);
      #1;
      if (enable || test_enable) begin
        expected = expected + 8'd1;
        if (gated_copy !== free_count - 8'd1) begin
          $error("cycle %0d: gated flop took %0d, free counter was %0d", cycle, gated_copy, free_count - 8'd1);
          errors++;
        end
      end
      if (gated_count !== expected) begin
        $error("cycle %0d: %0d gated edges, expected %0d", cycle, gated_count, expected);
        errors++;
      end
    end
    if (errors == 0)
      $display("PASS toa_clock_gate_tb");
    else
      $display("FAIL toa_clock_gate_tb %0d errors", errors);
    $finish;
  end

endmodule
