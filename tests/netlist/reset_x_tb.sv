// Four-state check that no control output of the toa_top netlist is unknown after the minimum resets.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF = 0.5;
  localparam real PCLK_HALF = 2.5;
  localparam int  RESET_EDGES = 3;     // minimum reset length, edges of each clock
  localparam real WATCH_NS = 3000.0;   // covers the power-up of VDD_SR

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

  // CONTROL OUTPUTS
  // scan_out is counted too, since every bit is gated by test_mode.
  logic [13:0] controls;
  assign controls = {csi_ready, res_valid, res_irq, pready, pslverr, pmic_req, scan_out};

  string control_names [14] = '{"csi_ready", "res_valid", "res_irq", "pready", "pslverr", "pmic_req",
                                "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]",
                                "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  bit watching = 1'b0;
  int errors = 0;
  int data_unknown_edges = 0;

  task automatic report_unknown(input string where);
    for (int index = 0; index < 14; index++) begin
      if ($isunknown(controls[13 - index])) begin
        $error("%s is unknown %s at %t", control_names[index], where, $realtime);
        errors++;
      end
    end
  endtask

  always @(controls) begin
    if (watching && $isunknown(controls))
      report_unknown("after reset");
  end

  always @(negedge clk) begin
    if (watching && res_valid === 1'b1 && $isunknown(res_data))
      data_unknown_edges++;
  end

  // APB READ
  // Driven and sampled at the falling edge, away from the netlist's own edge.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    do
      @(negedge pclk);
    while (pready !== 1'b1);
    data = prdata;
    if (pslverr !== 1'b0 || $isunknown(prdata)) begin
      $error("read of 0x%03h: pslverr %b, prdata %h", address, pslverr, prdata);
      errors++;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] status;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    repeat (RESET_EDGES) @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    watching = 1'b1;
    report_unknown("at the release");
    $display("resets released at %t after %0d pclk edges", $realtime, RESET_EDGES);

    #(WATCH_NS);
    apb_read(12'h008, status);
    $display("STATUS 0x%08h, csi_ready %b, pmic_req %b, pmic_ack %b", status, csi_ready, pmic_req, pmic_ack);
    if (status[3] !== 1'b1 || csi_ready !== 1'b1) begin
      $error("solver not ready %0.0f ns after the release", WATCH_NS);
      errors++;
    end
    report_unknown("at the end");
    $display("data outputs at the end: prdata %h, res_data %h", prdata, res_data);
    if (data_unknown_edges != 0)
      $display("note: res_data unknown at %0d edges with res_valid high", data_unknown_edges);

    if (errors != 0)
      $fatal(1, "RESET X FAIL: %0d errors", errors);
    $display("RESET X PASS");
    $finish;
  end

  initial begin
    #(20000.0);
    $fatal(1, "RESET X FAIL: timeout");
  end

endmodule
