// Always-on result register between the solver and the result port.
module toa_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Solver side, after the clamps
  input  logic        solver_available,
  input  logic        det_valid,
  input  logic [63:0] det_data,
  output logic        det_ready,
  input  logic [3:0]  job_sequence,

  // Result port
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        result_taken,
  output logic        result_loaded
);

  // The register takes a word only while empty, which keeps res_ready off det_ready. Nothing is
  // sampled while the solver is unavailable, to avoid taking a word cut by isolation.
  assign det_ready = rst_n & solver_available & ~res_valid;
  assign result_taken = det_valid & det_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else if (result_taken)
      res_valid <= 1'b1;
    else if (res_ready)
      res_valid <= 1'b0;
  end

  // The counters and statistics take the registered pulse, which keeps the solver's det_valid
  // off their wide enables.
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_loaded <= 1'b0;
    else
      result_loaded <= result_taken;
  end

  // SEQUENCE INSERTION
  logic word_clk;
  logic word_load;

  assign word_load = result_taken | !rst_n;

  toa_clock_gate u_word_clock_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n)
      res_data <= 64'd0;
    else
      res_data <= {det_data[63:40], job_sequence, det_data[35:0]};
  end

endmodule
