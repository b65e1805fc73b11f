// Unit testbench of subspace select, steering and the scan against the scan model.
`timescale 1ns/1ps
module toa_scan_tb;
  import toa_pkg::*;

  localparam int CASE_LINES = 256 + 16 + 1 + 160;
  localparam int MAX_CASES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        select_start = 1'b0;
  logic [3:0]  diag_read_index;
  logic [23:0] diag_read_data;
  logic        select_done;
  logic [3:0]  order [4];

  logic        load_start = 1'b0;
  logic        load_done;
  logic [1:0]       eig_rd_en;
  logic [1:0][6:0]  eig_rd_addr;
  logic [1:0][63:0] eig_rd_data;
  logic [1:0]       load_wr_en = '0;
  logic [1:0][6:0]  load_wr_addr = '0;
  logic [1:0][63:0] load_wr_data = '0;
  logic [1:0]       eig_wr_en;
  logic [1:0][6:0]  eig_wr_addr;
  logic [1:0][63:0] eig_wr_data;
  logic [1:0]       cov_rd_en;
  logic [1:0][6:0]  cov_rd_addr;
  logic [1:0][63:0] cov_rd_data;
  logic [1:0]       cov_wr_en;
  logic [1:0][6:0]  cov_wr_addr;
  logic [1:0][63:0] cov_wr_data;

  logic        coarse_start = 1'b0;
  logic        fine_start = 1'b0;
  logic [7:0]  coarse_bin = '0;
  logic [2:0]  d = 3'd1;
  logic        scan_done;

  logic [LANES-1:0][3:0]  scan_op;
  logic [LANES-1:0][23:0] scan_x_re;
  logic [LANES-1:0][23:0] scan_x_im;
  logic [LANES-1:0][17:0] scan_y_re;
  logic [LANES-1:0][17:0] scan_y_im;
  logic [LANES-1:0][47:0] result_re;
  logic [LANES-1:0][47:0] result_im;
  logic [LANES-1:0]       result_valid;

  logic        ram_en;
  logic        ram_wr_en;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wr_data;
  logic [63:0] ram_rd_data;
  logic        check_en = 1'b0;
  logic [7:0]  check_addr = '0;

  logic [23:0] diagonal [16];
  logic [63:0] vectors [0:CASE_LINES*MAX_CASES-1];
  logic [31:0] count_word [0:0];
  int errors = 0;

  always #0.5 clk = ~clk;

  toa_select u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (select_start),
    .diag_read_index (diag_read_index),
    .diag_read_data  (diag_read_data),
    .done            (select_done),
    .order           (order)
  );

  toa_scan u_scan (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_start   (load_start),
    .order        (order),
    .load_done    (load_done),
    .eig_rd_en    (eig_rd_en),
    .eig_rd_addr  (eig_rd_addr),
    .eig_rd_data  (eig_rd_data),
    .eig_wr_en    (eig_wr_en),
    .eig_wr_addr  (eig_wr_addr),
    .eig_wr_data  (eig_wr_data),
    .cov_rd_en    (cov_rd_en),
    .cov_rd_addr  (cov_rd_addr),
    .cov_rd_data  (cov_rd_data),
    .cov_wr_en    (cov_wr_en),
    .cov_wr_addr  (cov_wr_addr),
    .cov_wr_data  (cov_wr_data),
    .coarse_start (coarse_start),
    .fine_start   (fine_start),
    .coarse_bin   (coarse_bin),
    .d            (d),
    .scan_done    (scan_done),
    .scan_op      (scan_op),
    .scan_x_re    (scan_x_re),
    .scan_x_im    (scan_x_im),
    .scan_y_re    (scan_y_re),
    .scan_y_im    (scan_y_im),
    .result_re    (result_re),
    .result_im    (result_im),
    .ram_en       (ram_en),
    .ram_wr_en    (ram_wr_en),
    .ram_addr     (ram_addr),
    .ram_wr_data  (ram_wr_data)
  );

  toa_array lanes (
    .clk          (clk),
    .source       (SOURCE_SCAN),
    .cov_op       ('0),
    .cov_x_re     ('0),
    .cov_x_im     ('0),
    .cov_y_re     ('0),
    .cov_y_im     ('0),
    .cov_z_re     ('0),
    .cov_z_im     ('0),
    .jac_op       ('0),
    .jac_x_re     ('0),
    .jac_x_im     ('0),
    .jac_y_re     ('0),
    .jac_y_im     ('0),
    .jac_z_re     ('0),
    .jac_z_im     ('0),
    .scan_op      (scan_op),
    .scan_x_re    (scan_x_re),
    .scan_x_im    (scan_x_im),
    .scan_y_re    (scan_y_re),
    .scan_y_im    (scan_y_im),
    .scan_z_re    ('0),
    .scan_z_im    ('0),
    .result_re    (result_re),
    .result_im    (result_im),
    .result_valid (result_valid)
  );

  // DIAGONAL FILE MODEL
  always_ff @(posedge clk) begin
    diag_read_data <= diagonal[diag_read_index];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    toa_regfile u_eig (
      .clk     (clk),
      .rd_en   (eig_rd_en[bank]),
      .rd_addr (eig_rd_addr[bank]),
      .rd_data (eig_rd_data[bank]),
      .wr_en   (load_wr_en[bank] | eig_wr_en[bank]),
      .wr_addr (load_wr_en[bank] ? load_wr_addr[bank] : eig_wr_addr[bank]),
      .wr_data (load_wr_en[bank] ? load_wr_data[bank] : eig_wr_data[bank])
    );

    toa_regfile u_cov (
      .clk     (clk),
      .rd_en   (cov_rd_en[bank]),
      .rd_addr (cov_rd_addr[bank]),
      .rd_data (cov_rd_data[bank]),
      .wr_en   (cov_wr_en[bank]),
      .wr_addr (cov_wr_addr[bank]),
      .wr_data (cov_wr_data[bank])
    );
  end

  toa_ram256 u_scores (
    .clk     (clk),
    .en      (ram_en | check_en),
    .wr_en   (ram_wr_en),
    .addr    (check_en ? check_addr : ram_addr),
    .wr_data (ram_wr_data),
    .rd_data (ram_rd_data)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic wait_done(ref logic flag, input string what, input int c);
    int cycles;
    cycles = 0;
    while (flag !== 1'b1 && cycles < 6000) begin
      @(posedge clk);
      cycles++;
    end
    check(flag === 1'b1, $sformatf("case %0d: no %s", c, what));
    $display("case %0d: %s after %0d cycles", c, what, cycles + 1);
  endtask

  initial begin
    string path;
    int cases;
    int base;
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
      base = c * CASE_LINES;

      // EIGENVECTORS AND DIAGONAL
      for (int i = 0; i < 16; i += 2) begin
        for (int j = 0; j < 16; j++) begin
          @(posedge clk);
          load_wr_en <= 2'b11;
          load_wr_addr[0] <= {4'(j), 3'(i >> 1)};
          load_wr_addr[1] <= {4'(j), 3'(i >> 1)};
          load_wr_data[0] <= vectors[base + 16 * i + j];
          load_wr_data[1] <= vectors[base + 16 * (i + 1) + j];
        end
      end
      @(posedge clk);
      load_wr_en <= 2'b00;
      for (int i = 0; i < 16; i++) begin
        diagonal[i] = vectors[base + 256 + i][23:0];
      end
      parameters = vectors[base + 272];
      d <= parameters[2:0];
      coarse_bin <= parameters[15:8];

      // SELECT, LOAD, SCAN
      @(posedge clk);
      select_start <= 1'b1;
      @(posedge clk);
      select_start <= 1'b0;
      wait_done(select_done, "select", c);
      for (int m = 0; m < 4; m++) begin
        check(order[m] === parameters[16 + 4 * m +: 4], $sformatf("case %0d: order %0d is %0d, expected %0d", c, m, order[m], parameters[16 + 4 * m +: 4]));
      end
      @(posedge clk);
      load_start <= 1'b1;
      @(posedge clk);
      load_start <= 1'b0;
      wait_done(load_done, "load", c);
      @(posedge clk);
      coarse_start <= 1'b1;
      @(posedge clk);
      coarse_start <= 1'b0;
      wait_done(scan_done, "coarse scan", c);
      @(posedge clk);
      fine_start <= 1'b1;
      @(posedge clk);
      fine_start <= 1'b0;
      wait_done(scan_done, "fine scan", c);

      // SCORES
      for (int w = 0; w < 160; w++) begin
        @(posedge clk);
        check_en <= 1'b1;
        check_addr <= 8'(w);
        @(posedge clk);
        check_en <= 1'b0;
        @(posedge clk);
        check(ram_rd_data === vectors[base + 273 + w], $sformatf("case %0d: score word %0d is %h, expected %h", c, w, ram_rd_data, vectors[base + 273 + w]));
      end
    end

    if (errors == 0) begin
      $display("PASS toa_scan %0d cases", cases);
    end else begin
      $display("FAIL toa_scan %0d errors", errors);
    end
    $finish;
  end

endmodule
