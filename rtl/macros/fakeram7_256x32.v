// Behavioural model of the 256x32 single-port RAM macro.
module fakeram7_256x32 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [31:0] wd_in,
  output [31:0] rd_out
);

  reg [31:0] memory [0:255];
  reg [31:0] read_word;

  // Read data holds through a write and while the macro is not selected.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        read_word <= memory[addr_in];
    end
  end

  assign rd_out = read_word;

endmodule
