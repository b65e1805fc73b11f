// Behavioural model of the 64x64 two-port register file macro.
module fakeregfile_64x64 (
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] memory [0:63];
  reg [63:0] read_word;
  integer bit_index;

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      read_word <= memory[raddr_in];
  end

  assign rdata_out = read_word;

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (wmask_in[bit_index])
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
      end
    end
  end

endmodule
