// One job on the toa_top netlist with the detector's flat flag held, for the flat-peak ECO rehearsal.
`timescale 1ns/1ps

module eco_flat_peak_tb;

  localparam real CLK_HALF = 0.5;
  localparam real PCLK_HALF = 2.5;
  localparam int  RESET_EDGES = 3;
  localparam int  BEATS = 128;

  // REGISTER MAP
  localparam logic [11:0] CONFIG = 12'h000;
  localparam logic [11:0] THRESHOLD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;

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

  // CASES
  logic [95:0]  case_beats [];
  logic [127:0] case_jobs [];
  logic [31:0]  case_count_word [1];
  string        cases_folder = "tests/cases";
  int           job_case = 0;

  initial begin
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("case=%d", job_case));
    $readmemh({cases_folder, "/count.hex"}, case_count_word);
    if ($isunknown(case_count_word[0]) || case_count_word[0] <= job_case)
      $fatal(1, "cases in %s: %0d, case asked for %0d", cases_folder, case_count_word[0], job_case);
    case_jobs = new[case_count_word[0]];
    case_beats = new[case_count_word[0] * BEATS];
    $readmemh({cases_folder, "/jobs.hex"}, case_jobs);
    $readmemh({cases_folder, "/beats.hex"}, case_beats);
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    do
      @(negedge pclk);
    while (pready !== 1'b1);
    read_data = prdata;
    if (pslverr !== 1'b0)
      fail($sformatf("APB %s of 0x%03h: pslverr %b", write ? "write" : "read", address, pslverr));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic wait_solver_ready();
    logic [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      apb_access(1'b0, STATUS, '0, status);
      if (status[3] === 1'b1) begin
        $display("%t  solver ready (STATUS 0x%02h)", $realtime, status);
        return;
      end
      #50;
    end
    $fatal(1, "FLAT PEAK FAIL: no solver ready, STATUS 0x%02h", status);
  endtask

  // CSI
  task automatic send_beats(input int case_index);
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      csi_valid = 1'b1;
      csi_first = (beat == 0);
      csi_data = case_beats[case_index * BEATS + beat];
      while (csi_ready !== 1'b1)
        @(negedge clk);
      @(posedge clk);
    end
    @(negedge clk);
    csi_valid = 1'b0;
    csi_first = 1'b0;
  endtask

  // FLAT PEAK
  // No case has a fine peak with a zero denominator, so the detector's flat
  // register is held at 1 for the whole job. Its output pin is QN.
  task automatic hold_flat();
    force dut.u_solver.\u_detect.flat$_DFFE_PP_ .QN = 1'b0;
  endtask

  // With flat set the fraction is 0 in either netlist, so the expected word is
  // the model's with found cleared and toa rounded down to its fine bin.
  function automatic logic [63:0] flat_word(input logic [63:0] model);
    logic [63:0] word = model;
    logic [7:0]  coarse_bin = model[25:18];
    logic [5:0]  fine_bin = model[31:26];
    word[17:0] = ({4'd0, 8'(coarse_bin - 8'd2), 6'd0} << 4) + {6'd0, fine_bin, 6'd0};
    word[35] = 1'b0;
    return word;
  endfunction

  // SEQUENCE
  logic [63:0] model;
  logic [63:0] expected;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    repeat (RESET_EDGES) @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_solver_ready();
    apb_write(CONFIG, {29'd0, case_jobs[job_case][98:96]});
    apb_write(THRESHOLD, case_jobs[job_case][95:64]);
    hold_flat();
    send_beats(job_case);
    wait (res_valid === 1'b1);
    @(negedge clk);
    model = case_jobs[job_case][63:0];
    if (model[35] !== 1'b1)
      $fatal(1, "FLAT PEAK FAIL: case %0d finds no peak in the model, so found cannot fall", job_case);
    expected = flat_word(model);
    $display("%t  case %0d word 0x%016h, model 0x%016h, expected with flat set 0x%016h", $realtime, job_case, res_data,
             model, expected);
    if (res_data[35] !== 1'b0)
      fail($sformatf("found is %b with a flat fine peak", res_data[35]));
    if (res_data !== expected)
      fail($sformatf("word 0x%016h differs from 0x%016h in bits 0x%016h", res_data, expected, res_data ^ expected));
    if (errors != 0)
      $fatal(1, "FLAT PEAK FAIL: %0d errors", errors);
    $display("FLAT PEAK PASS");
    $finish;
  end

  real timeout_ns = 60000.0;

  initial begin
    void'($value$plusargs("timeout_ns=%f", timeout_ns));
    #(timeout_ns);
    $fatal(1, "FLAT PEAK FAIL: timeout");
  end

endmodule
