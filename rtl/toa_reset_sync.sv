// Reset synchronizer, asserted asynchronously and released after two clock edges.
module toa_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_n_out <= stage;
    end
  end

endmodule
