// Wrapper of a capture SRAM, a 128x64 two-port register file with each port on its own clock.
module toa_capture_memory (
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
