// Unit testbench of the covariance phase against the covariance model.
`timescale 1ns/1ps
module toa_cov_tb;
  import toa_pkg::*;

  localparam int CASE_LINES = 64 + 256 + 16 + 1;
  localparam int MAX_CASES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;
  logic [5:0] shift;

  logic         csi_rd_en;
  logic [5:0]   csi_rd_addr;
  logic [255:0] csi_rd_data;
  logic [255:0] capture [64];

  logic [LANES-1:0][3:0]  cov_op;
  logic [LANES-1:0][23:0] cov_x_re;
  logic [LANES-1:0][23:0] cov_x_im;
  logic [LANES-1:0][17:0] cov_y_re;
  logic [LANES-1:0][17:0] cov_y_im;
  logic [LANES-1:0][47:0] result_re;
  logic [LANES-1:0][47:0] result_im;
  logic [LANES-1:0]       result_valid;

  logic [1:0]       cov_rd_en;
  logic [1:0][6:0]  cov_rd_addr;
  logic [1:0][63:0] cov_rd_data;
  logic [1:0]       cov_wr_en;
  logic [1:0][6:0]  cov_wr_addr;
  logic [1:0][63:0] cov_wr_data;
  logic [1:0]       eig_wr_en;
  logic [1:0][6:0]  eig_wr_addr;
  logic [1:0][63:0] eig_wr_data;
  logic [1:0]       check_en = '0;
  logic [1:0][6:0]  check_addr = '0;
  logic [1:0][63:0] eig_rd_data;

  logic        diag_load_en;
  logic [3:0]  diag_load_index;
  logic [23:0] diag_load_data;
  logic [23:0] diagonal [16];
  logic [15:0] diagonal_seen;
  logic        diagonal_clear = 1'b0;

  logic [255:0] vectors [0:CASE_LINES*MAX_CASES-1];
  logic [31:0]  count_word [0:0];
  int errors = 0;

  always #0.5 clk = ~clk;

  toa_cov dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .done            (done),
    .shift           (shift),
    .csi_rd_en       (csi_rd_en),
    .csi_rd_addr     (csi_rd_addr),
    .csi_rd_data     (csi_rd_data),
    .cov_op          (cov_op),
    .cov_x_re        (cov_x_re),
    .cov_x_im        (cov_x_im),
    .cov_y_re        (cov_y_re),
    .cov_y_im        (cov_y_im),
    .result_re       (result_re),
    .result_im       (result_im),
    .cov_rd_en       (cov_rd_en),
    .cov_rd_addr     (cov_rd_addr),
    .cov_rd_data     (cov_rd_data),
    .cov_wr_en       (cov_wr_en),
    .cov_wr_addr     (cov_wr_addr),
    .cov_wr_data     (cov_wr_data),
    .eig_wr_en       (eig_wr_en),
    .eig_wr_addr     (eig_wr_addr),
    .eig_wr_data     (eig_wr_data),
    .diag_load_en    (diag_load_en),
    .diag_load_index (diag_load_index),
    .diag_load_data  (diag_load_data)
  );

  toa_array lanes (
    .clk          (clk),
    .source       (SOURCE_COVARIANCE),
    .cov_op       (cov_op),
    .cov_x_re     (cov_x_re),
    .cov_x_im     (cov_x_im),
    .cov_y_re     (cov_y_re),
    .cov_y_im     (cov_y_im),
    .cov_z_re     ('0),
    .cov_z_im     ('0),
    .jac_op       ('0),
    .jac_x_re     ('0),
    .jac_x_im     ('0),
    .jac_y_re     ('0),
    .jac_y_im     ('0),
    .jac_z_re     ('0),
    .jac_z_im     ('0),
    .scan_op      ('0),
    .scan_x_re    ('0),
    .scan_x_im    ('0),
    .scan_y_re    ('0),
    .scan_y_im    ('0),
    .scan_z_re    ('0),
    .scan_z_im    ('0),
    .result_re    (result_re),
    .result_im    (result_im),
    .result_valid (result_valid)
  );

  // CAPTURE SRAM MODEL
  always_ff @(posedge clk) begin
    if (csi_rd_en) begin
      csi_rd_data <= capture[csi_rd_addr];
    end
  end

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    toa_regfile u_cov (
      .clk     (clk),
      .rd_en   (check_en[bank] | cov_rd_en[bank]),
      .rd_addr (check_en[bank] ? check_addr[bank] : cov_rd_addr[bank]),
      .rd_data (cov_rd_data[bank]),
      .wr_en   (cov_wr_en[bank]),
      .wr_addr (cov_wr_addr[bank]),
      .wr_data (cov_wr_data[bank])
    );

    toa_regfile u_eig (
      .clk     (clk),
      .rd_en   (check_en[bank]),
      .rd_addr (check_addr[bank]),
      .rd_data (eig_rd_data[bank]),
      .wr_en   (eig_wr_en[bank]),
      .wr_addr (eig_wr_addr[bank]),
      .wr_data (eig_wr_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (diagonal_clear) begin
      diagonal_seen <= '0;
    end else if (diag_load_en) begin
      diagonal[diag_load_index] <= diag_load_data;
      diagonal_seen[diag_load_index] <= 1'b1;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  initial begin
    string path;
    int cases;
    int base;
    int cycles;
    logic [255:0] expected;
    logic [63:0] identity;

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
    @(posedge clk);

    for (int c = 0; c < cases; c++) begin
      base = c * CASE_LINES;
      for (int w = 0; w < 64; w++) begin
        capture[w] = vectors[base + w];
      end
      @(posedge clk);
      diagonal_clear <= 1'b1;
      @(posedge clk);
      diagonal_clear <= 1'b0;
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      cycles = 1;
      while (done !== 1'b1 && cycles < 5000) begin
        @(posedge clk);
        cycles++;
      end
      check(done === 1'b1, $sformatf("case %0d: no done", c));
      $display("case %0d: covariance took %0d cycles, shift %0d", c, cycles, shift);
      check(shift === vectors[base + 336][5:0], $sformatf("case %0d: shift %0d, expected %0d", c, shift, vectors[base + 336][5:0]));

      // READ BACK BOTH BANK PAIRS
      for (int address = 0; address < 128; address++) begin
        @(posedge clk);
        check_en <= 2'b11;
        check_addr <= {7'(address), 7'(address)};
        @(posedge clk);
        check_en <= 2'b00;
        @(posedge clk);
        for (int bank = 0; bank < 2; bank++) begin
          expected = vectors[base + 64 + 128 * bank + address];
          if (expected[64]) begin
            check(cov_rd_data[bank] === expected[63:0],
                  $sformatf("case %0d: covariance bank %0d word %0d is %h, expected %h", c, bank, address, cov_rd_data[bank], expected[63:0]));
          end
          identity = ({address[2:0], bank[0]} == address[6:3]) ? 64'h40_0000 : 64'd0;
          check(eig_rd_data[bank] === identity,
                $sformatf("case %0d: eigenvector bank %0d word %0d is %h", c, bank, address, eig_rd_data[bank]));
        end
      end

      for (int i = 0; i < 16; i++) begin
        check(diagonal_seen[i] === 1'b1 && diagonal[i] === vectors[base + 320 + i][23:0],
              $sformatf("case %0d: diagonal %0d is %h, expected %h", c, i, diagonal[i], vectors[base + 320 + i][23:0]));
      end
    end

    if (errors == 0) begin
      $display("PASS toa_cov %0d cases", cases);
    end else begin
      $display("FAIL toa_cov %0d errors", errors);
    end
    $finish;
  end

endmodule
