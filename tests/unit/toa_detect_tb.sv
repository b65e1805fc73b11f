// Unit testbench of the detector against the detection model.
`timescale 1ns/1ps
module toa_detect_tb;

  localparam int CASE_WORDS = 163;
  localparam int MAX_CASES = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        coarse_start = 1'b0;
  logic        fine_start = 1'b0;
  logic [31:0] threshold = '0;
  logic [2:0]  d = 3'd1;
  logic [5:0]  shift = '0;
  logic        coarse_done;
  logic        coarse_found;
  logic [7:0]  coarse_bin;
  logic        result_done;
  logic [63:0] result;
  logic        detect_en;
  logic [7:0]  detect_addr;

  logic        load = 1'b0;
  logic [7:0]  load_addr = '0;
  logic [63:0] load_data = '0;
  logic [63:0] rd_data;

  logic [63:0] vectors [0:CASE_WORDS*MAX_CASES-1];
  logic [31:0] count_word [0:0];
  int          errors = 0;

  always #0.5 clk = ~clk;

  toa_detect dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .coarse_start (coarse_start),
    .fine_start   (fine_start),
    .threshold    (threshold),
    .d            (d),
    .shift        (shift),
    .coarse_done  (coarse_done),
    .coarse_found (coarse_found),
    .coarse_bin   (coarse_bin),
    .result_done  (result_done),
    .result       (result),
    .ram_en       (detect_en),
    .ram_addr     (detect_addr),
    .ram_rd_data  (rd_data)
  );

  toa_ram256 scores (
    .clk     (clk),
    .en      (load || detect_en),
    .wr_en   (load),
    .addr    (load ? load_addr : detect_addr),
    .wr_data (load_data),
    .rd_data (rd_data)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  initial begin
    string path;
    int    cases;
    int    base;
    int    cycles;
    logic  found;
    logic [7:0] bin;
    logic [63:0] parameters;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "give +vectors=FILE");
    end
    $readmemh(path, vectors);
    $readmemh({path.substr(0, path.len() - 5), ".count"}, count_word);
    cases = count_word[0];
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "bad case count %0d", cases);
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    for (int c = 0; c < cases; c++) begin
      base = c * CASE_WORDS;

      // LOAD SCORES
      for (int w = 0; w < 160; w++) begin
        @(posedge clk);
        load <= 1'b1;
        load_addr <= 8'(w);
        load_data <= vectors[base + w];
      end
      @(posedge clk);
      load <= 1'b0;
      parameters = vectors[base + 161];
      threshold <= vectors[base + 160][31:0];
      d <= parameters[2:0];
      shift <= parameters[13:8];
      found = parameters[16];
      bin = parameters[31:24];

      // COARSE SEARCH
      @(posedge clk);
      coarse_start <= 1'b1;
      @(posedge clk);
      coarse_start <= 1'b0;
      cycles = 1;
      while (coarse_done !== 1'b1 && cycles < 400) begin
        @(posedge clk);
        cycles++;
      end
      check(coarse_done === 1'b1, $sformatf("case %0d: no coarse result", c));
      check(coarse_found === found, $sformatf("case %0d: found %b, expected %b", c, coarse_found, found));
      if (found) begin
        check(coarse_bin === bin, $sformatf("case %0d: coarse bin %0d, expected %0d", c, coarse_bin, bin));
        @(posedge clk);
        fine_start <= 1'b1;
        @(posedge clk);
        fine_start <= 1'b0;
      end

      // RESULT
      cycles = 0;
      while (result_done !== 1'b1 && cycles < 400) begin
        @(posedge clk);
        cycles++;
      end
      check(result_done === 1'b1, $sformatf("case %0d: no result", c));
      check(result === vectors[base + 162], $sformatf("case %0d: result %h, expected %h", c, result, vectors[base + 162]));
      @(posedge clk);
    end

    if (errors == 0) begin
      $display("PASS toa_detect %0d cases", cases);
    end else begin
      $display("FAIL toa_detect %0d errors", errors);
    end
    $finish;
  end

endmodule
