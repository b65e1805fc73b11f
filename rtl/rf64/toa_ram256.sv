// Bin store of the memory derivative: two 256x32 single-port RAMs side by side, one score of each pair in each.
module toa_ram256 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  // CLOCK GATES
  logic low_clk;
  logic high_clk;

  toa_clock_gate u_gate_low (.clk(clk), .enable(en), .test_enable(1'b0), .gated_clk(low_clk));
  toa_clock_gate u_gate_high (.clk(clk), .enable(en), .test_enable(1'b0), .gated_clk(high_clk));

  // CUTS
  fakeram7_256x32 u_cut_low (
    .clk     (low_clk),
    .ce_in   (en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data[31:0]),
    .rd_out  (rd_data[31:0])
  );

  fakeram7_256x32 u_cut_high (
    .clk     (high_clk),
    .ce_in   (en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data[63:32]),
    .rd_out  (rd_data[63:32])
  );

endmodule
