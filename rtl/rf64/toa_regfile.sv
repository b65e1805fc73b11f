// Solver SRAM of the memory derivative: two 64x64 register files split in depth by the address's top bit.
module toa_regfile (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // CUT SELECTION
  // The phases sweep each bank in address order, so the top bit keeps one cut idle for long runs.
  logic        read_cut0;
  logic        read_cut1;
  logic        write_cut0;
  logic        write_cut1;
  logic        read_upper;    // cut of the last read
  logic [63:0] cut0_data;
  logic [63:0] cut1_data;

  assign read_cut0 = rd_en & ~rd_addr[6];
  assign read_cut1 = rd_en & rd_addr[6];
  assign write_cut0 = wr_en & ~wr_addr[6];
  assign write_cut1 = wr_en & wr_addr[6];

  always_ff @(posedge clk) begin
    if (rd_en)
      read_upper <= rd_addr[6];
  end

  assign rd_data = read_upper ? cut1_data : cut0_data;

  // CLOCK GATES
  // Each cut runs only in cycles that read or write it. Both ports of a cut share its clock.
  logic cut0_clk;
  logic cut1_clk;

  toa_clock_gate u_gate0 (.clk(clk), .enable(read_cut0 | write_cut0), .test_enable(1'b0), .gated_clk(cut0_clk));
  toa_clock_gate u_gate1 (.clk(clk), .enable(read_cut1 | write_cut1), .test_enable(1'b0), .gated_clk(cut1_clk));

  // CUTS
  fakeregfile_64x64 u_cut0 (
    .rclk      (cut0_clk),
    .ren_in    (read_cut0),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (cut0_data),
    .wclk      (cut0_clk),
    .wen_in    (write_cut0),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_cut1 (
    .rclk      (cut1_clk),
    .ren_in    (read_cut1),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (cut1_data),
    .wclk      (cut1_clk),
    .wen_in    (write_cut1),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
