// Unit testbench of the Jacobi eigensolver, array and pivot unit against the reference model.
module toa_jacobi_tb;
  import toa_pkg::*;

  localparam int MAX_CASES = 16;
  localparam int CASE_WORDS = 800;
  localparam int COV_BASE = 0;
  localparam int EIG_BASE = 256;
  localparam int DIAG_BASE = 512;
  localparam int EXPECTED_DIAG_BASE = 528;
  localparam int EXPECTED_EIG_BASE = 544;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic                               start;
  logic                               busy;
  logic                               done;
  logic [1:0]                         cov_rd_en;
  logic [1:0][ADDR_WIDTH-1:0]         cov_rd_addr;
  logic [1:0][WORD_WIDTH-1:0]         cov_rd_data;
  logic [1:0]                         cov_wr_en;
  logic [1:0][ADDR_WIDTH-1:0]         cov_wr_addr;
  logic [1:0][WORD_WIDTH-1:0]         cov_wr_data;
  logic [1:0]                         eig_rd_en;
  logic [1:0][ADDR_WIDTH-1:0]         eig_rd_addr;
  logic [1:0][WORD_WIDTH-1:0]         eig_rd_data;
  logic [1:0]                         eig_wr_en;
  logic [1:0][ADDR_WIDTH-1:0]         eig_wr_addr;
  logic [1:0][WORD_WIDTH-1:0]         eig_wr_data;
  logic [LANES-1:0][3:0]              jac_op;
  logic [LANES-1:0][DATA_WIDTH-1:0]   jac_x_re;
  logic [LANES-1:0][DATA_WIDTH-1:0]   jac_x_im;
  logic [LANES-1:0][COEF_WIDTH-1:0]   jac_y_re;
  logic [LANES-1:0][COEF_WIDTH-1:0]   jac_y_im;
  logic [LANES-1:0][DATA_WIDTH-1:0]   jac_z_re;
  logic [LANES-1:0][DATA_WIDTH-1:0]   jac_z_im;
  logic [LANES-1:0][ACC_WIDTH-1:0]    result_re;
  logic [LANES-1:0][ACC_WIDTH-1:0]    result_im;
  logic [LANES-1:0]                   result_valid;
  logic                               diag_load_en;
  logic [3:0]                         diag_load_index;
  logic [DIAG_WIDTH-1:0]              diag_load_data;
  logic [3:0]                         diag_read_index;
  logic [DIAG_WIDTH-1:0]              diag_read_data;

  toa_jacobi u_jacobi (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .busy            (busy),
    .done            (done),
    .cov_rd_en       (cov_rd_en),
    .cov_rd_addr     (cov_rd_addr),
    .cov_rd_data     (cov_rd_data),
    .cov_wr_en       (cov_wr_en),
    .cov_wr_addr     (cov_wr_addr),
    .cov_wr_data     (cov_wr_data),
    .eig_rd_en       (eig_rd_en),
    .eig_rd_addr     (eig_rd_addr),
    .eig_rd_data     (eig_rd_data),
    .eig_wr_en       (eig_wr_en),
    .eig_wr_addr     (eig_wr_addr),
    .eig_wr_data     (eig_wr_data),
    .jac_op          (jac_op),
    .jac_x_re        (jac_x_re),
    .jac_x_im        (jac_x_im),
    .jac_y_re        (jac_y_re),
    .jac_y_im        (jac_y_im),
    .jac_z_re        (jac_z_re),
    .jac_z_im        (jac_z_im),
    .result_re       (result_re),
    .result_im       (result_im),
    .result_valid    (result_valid),
    .diag_load_en    (diag_load_en),
    .diag_load_index (diag_load_index),
    .diag_load_data  (diag_load_data),
    .diag_read_index (diag_read_index),
    .diag_read_data  (diag_read_data)
  );

  // The other sources are driven with operations, so that the source select is exercised.
  logic [LANES-1:0][3:0] other_op;
  assign other_op = {LANES{OP_MAC}};

  toa_array u_array (
    .clk          (clk),
    .source       (SOURCE_JACOBI),
    .cov_op       (other_op),
    .cov_x_re     ('1),
    .cov_x_im     ('1),
    .cov_y_re     ('1),
    .cov_y_im     ('1),
    .cov_z_re     ('1),
    .cov_z_im     ('1),
    .jac_op       (jac_op),
    .jac_x_re     (jac_x_re),
    .jac_x_im     (jac_x_im),
    .jac_y_re     (jac_y_re),
    .jac_y_im     (jac_y_im),
    .jac_z_re     (jac_z_re),
    .jac_z_im     (jac_z_im),
    .scan_op      (other_op),
    .scan_x_re    ('1),
    .scan_x_im    ('1),
    .scan_y_re    ('1),
    .scan_y_im    ('1),
    .scan_z_re    ('1),
    .scan_z_im    ('1),
    .result_re    (result_re),
    .result_im    (result_im),
    .result_valid (result_valid)
  );

  // MEMORIES
  // The bench owns the ports while the solver is idle, to load inputs and read results.
  logic                       bench_write;
  logic [1:0]                 bench_cov_write;
  logic [1:0]                 bench_eig_write;
  logic [ADDR_WIDTH-1:0]      bench_address;
  logic [1:0][WORD_WIDTH-1:0] bench_cov_word;
  logic [1:0][WORD_WIDTH-1:0] bench_eig_word;
  logic                       bench_read;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    toa_regfile u_cov (
      .clk     (clk),
      .rd_en   (busy ? cov_rd_en[bank] : bench_read),
      .rd_addr (busy ? cov_rd_addr[bank] : bench_address),
      .rd_data (cov_rd_data[bank]),
      .wr_en   (busy || done ? cov_wr_en[bank] : bench_cov_write[bank]),
      .wr_addr (busy || done ? cov_wr_addr[bank] : bench_address),
      .wr_data (busy || done ? cov_wr_data[bank] : bench_cov_word[bank])
    );

    toa_regfile u_eig (
      .clk     (clk),
      .rd_en   (busy ? eig_rd_en[bank] : bench_read),
      .rd_addr (busy ? eig_rd_addr[bank] : bench_address),
      .rd_data (eig_rd_data[bank]),
      .wr_en   (busy || done ? eig_wr_en[bank] : bench_eig_write[bank]),
      .wr_addr (busy || done ? eig_wr_addr[bank] : bench_address),
      .wr_data (busy || done ? eig_wr_data[bank] : bench_eig_word[bank])
    );
  end

  assign bench_cov_write = {2{bench_write}};
  assign bench_eig_write = {2{bench_write}};

  // CHECKS
  logic [WORD_WIDTH-1:0] vectors [MAX_CASES * CASE_WORDS];
  logic [31:0]           header [2];
  int                    errors;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $error("%s", message);
    end
  endtask

  // LOAD R, V AND THE DIAGONAL, THEN START
  task automatic load_and_start(input int base);
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      bench_write = 1'b1;
      bench_address = ADDR_WIDTH'(address);
      bench_cov_word[0] = vectors[base + COV_BASE + address];
      bench_cov_word[1] = vectors[base + COV_BASE + 128 + address];
      bench_eig_word[0] = vectors[base + EIG_BASE + address];
      bench_eig_word[1] = vectors[base + EIG_BASE + 128 + address];
    end
    for (int index = 0; index < MATRIX_SIZE; index++) begin
      @(negedge clk);
      bench_write = 1'b0;
      diag_load_en = 1'b1;
      diag_load_index = 4'(index);
      diag_load_data = vectors[base + DIAG_BASE + index][DIAG_WIDTH-1:0];
    end
    @(negedge clk);
    diag_load_en = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  initial begin
    string path;
    int    cases;
    int    base;
    int    cycles;

    rst_n = 1'b0;
    errors = 0;
    start = 1'b0;
    bench_write = 1'b0;
    bench_read = 1'b0;
    bench_address = '0;
    diag_load_en = 1'b0;
    diag_load_index = '0;
    diag_load_data = '0;
    diag_read_index = '0;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "give +vectors=FILE");
    $readmemh(path, vectors);
    $readmemh({path.substr(0, path.len() - 5), ".count"}, header);
    cases = header[0];
    if (cases < 1 || cases > MAX_CASES)
      $fatal(1, "bad case count %0d", cases);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // RESET IN MID-RUN
    // A run of the last case is cut by a two-cycle reset in the middle of a row; the unit must
    // be idle and quiet after it, and the runs below must still match.
    load_and_start((cases - 1) * CASE_WORDS);
    repeat (5003) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    check(!busy && !done && cov_wr_en == '0 && eig_wr_en == '0 && cov_rd_en == '0 && eig_rd_en == '0,
          "unit not idle after a reset in mid-run");
    repeat (8) @(negedge clk);
    check(!busy && !done && cov_wr_en == '0 && eig_wr_en == '0 && jac_op == '0 && result_valid == '0,
          "unit not quiet after a reset in mid-run");

    for (int c = 0; c < cases; c++) begin
      base = c * CASE_WORDS;

      load_and_start(base);

      // RUN
      // counted from the cycle in which start is high to the cycle in which done is high
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 100000)
          $fatal(1, "case %0d: no done", c);
      end
      check(cycles == int'(header[1]), $sformatf("case %0d: %0d cycles from start to done, model %0d", c, cycles, header[1]));

      // RESULTS
      for (int index = 0; index < MATRIX_SIZE; index++) begin
        diag_read_index = 4'(index);
        @(negedge clk);
        check(diag_read_data === vectors[base + EXPECTED_DIAG_BASE + index][DIAG_WIDTH-1:0],
              $sformatf("case %0d: diagonal %0d is %h, model %h", c, index, diag_read_data,
                        vectors[base + EXPECTED_DIAG_BASE + index][DIAG_WIDTH-1:0]));
      end
      for (int address = 0; address < 128; address++) begin
        bench_read = 1'b1;
        bench_address = ADDR_WIDTH'(address);
        @(negedge clk);
        for (int bank = 0; bank < 2; bank++) begin
          check(eig_rd_data[bank] === vectors[base + EXPECTED_EIG_BASE + 128 * bank + address],
                $sformatf("case %0d: V bank %0d word %0d is %h, model %h", c, bank, address, eig_rd_data[bank],
                          vectors[base + EXPECTED_EIG_BASE + 128 * bank + address]));
        end
      end
      bench_read = 1'b0;
      $display("case %0d: %0d cycles", c, cycles);
    end

    if (errors == 0)
      $display("PASS toa_jacobi_tb %0d cases", cases);
    else
      $display("FAIL toa_jacobi_tb %0d errors", errors);
    $finish;
  end

endmodule
