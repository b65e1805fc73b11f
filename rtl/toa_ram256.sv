// Wrapper of the 256x64 single-port RAM.
module toa_ram256 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
