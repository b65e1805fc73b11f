// Two-flop synchronizer with a synchronous clear in the destination domain.
module toa_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 1'b0;
      q <= 1'b0;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
