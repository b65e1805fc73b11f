// Capture SRAM of the memory derivative: one 64x64 register file for each buffer half.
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

  // CUT SELECTION
  // The address's top bit is the buffer half, so the half being written and the half being read are
  // always different cuts.
  logic        read_cut0;
  logic        read_cut1;
  logic        write_cut0;
  logic        write_cut1;
  logic        read_half;     // half of the last read
  logic [63:0] cut0_data;
  logic [63:0] cut1_data;

  assign read_cut0 = rd_en & ~rd_addr[6];
  assign read_cut1 = rd_en & rd_addr[6];
  assign write_cut0 = wr_en & ~wr_addr[6];
  assign write_cut1 = wr_en & wr_addr[6];

  always_ff @(posedge rd_clk) begin
    if (rd_en)
      read_half <= rd_addr[6];
  end

  // The cut that was not read holds its last word, so the output follows the last read's half.
  assign rd_data = read_half ? cut1_data : cut0_data;

  // CLOCK GATES
  // The wrapper has no test port, so in shift the cuts follow their scanned enables. No register is clocked
  // behind these gates.
  logic read_clk0;
  logic read_clk1;
  logic write_clk0;
  logic write_clk1;

  toa_clock_gate u_read_gate0 (.clk(rd_clk), .enable(read_cut0), .test_enable(1'b0), .gated_clk(read_clk0));
  toa_clock_gate u_read_gate1 (.clk(rd_clk), .enable(read_cut1), .test_enable(1'b0), .gated_clk(read_clk1));
  toa_clock_gate u_write_gate0 (.clk(wr_clk), .enable(write_cut0), .test_enable(1'b0), .gated_clk(write_clk0));
  toa_clock_gate u_write_gate1 (.clk(wr_clk), .enable(write_cut1), .test_enable(1'b0), .gated_clk(write_clk1));

  // CUTS
  fakeregfile_64x64 u_cut0 (
    .rclk      (read_clk0),
    .ren_in    (read_cut0),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (cut0_data),
    .wclk      (write_clk0),
    .wen_in    (write_cut0),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_64x64 u_cut1 (
    .rclk      (read_clk1),
    .ren_in    (read_cut1),
    .raddr_in  (rd_addr[5:0]),
    .rdata_out (cut1_data),
    .wclk      (write_clk1),
    .wen_in    (write_cut1),
    .waddr_in  (wr_addr[5:0]),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
