// Stray CSI beats after reset on the toa_top netlist, for the stray-beat ECO rehearsal.
`timescale 1ns/1ps

module eco_strays_tb;

  localparam real CLK_HALF = 0.5;
  localparam real PCLK_HALF = 2.5;
  localparam int  RESET_EDGES = 3;
  localparam int  STRAY_BEATS = 5;
  localparam int  PARTIAL_BEATS = 10;

  // REGISTER MAP
  localparam logic [11:0] DROPPED = 12'h054;

  // DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        csi_valid = 1'b0;
  logic        csi_first = 1'b0;
  logic [95:0] csi_data = '0;
  logic        csi_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b1;
  logic        res_irq;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        pmic_req;
  logic        pmic_ack;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  toa_top dut (.*);

  toa_tb_pmic u_pmic (
    .pclk     (pclk),
    .pmic_req (pmic_req),
    .pmic_ack (pmic_ack)
  );

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #0.8;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  int errors = 0;

  task automatic fail(input string text);
    $error("%s at %t", text, $realtime);
    errors++;
  endtask

  // APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    do
      @(negedge pclk);
    while (pready !== 1'b1);
    read_data = prdata;
    if (pslverr !== 1'b0)
      fail($sformatf("APB read of 0x%03h: pslverr %b", address, pslverr));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // CSI
  // Each beat carries its number, so that the beats differ.
  int accepted = 0;

  task automatic send_beats(input int count, input bit first);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      csi_valid = 1'b1;
      csi_first = first && (beat == 0);
      csi_data = 96'(accepted + 1);
      while (csi_ready !== 1'b1)
        @(negedge clk);
      @(posedge clk);
      accepted++;
    end
    @(negedge clk);
    csi_valid = 1'b0;
    csi_first = 1'b0;
  endtask

  // SEQUENCE
  // The stray run right after reset is the tail of a measurement that began
  // before it and must not count. The partial measurement cut by the second
  // csi_first must count once.
  logic [31:0] dropped;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    repeat (RESET_EDGES) @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    send_beats(STRAY_BEATS, 1'b0);
    repeat (10) @(negedge clk);
    send_beats(PARTIAL_BEATS, 1'b1);
    send_beats(PARTIAL_BEATS, 1'b1);
    repeat (10) @(negedge clk);
    apb_read(DROPPED, dropped);
    $display("%t  %0d beats accepted, DROPPED %0d", $realtime, accepted, dropped);
    if (accepted != STRAY_BEATS + 2 * PARTIAL_BEATS)
      fail($sformatf("%0d beats accepted, not %0d", accepted, STRAY_BEATS + 2 * PARTIAL_BEATS));
    if (dropped !== 32'd1)
      fail($sformatf("DROPPED %0d after a stray run at reset and one partial measurement, not 1", dropped));
    if (errors != 0)
      $fatal(1, "STRAYS FAIL: %0d errors", errors);
    $display("STRAYS PASS");
    $finish;
  end

  initial begin
    #20000.0;
    $fatal(1, "STRAYS FAIL: timeout");
  end

endmodule
