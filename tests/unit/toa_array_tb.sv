// Unit testbench of the lane array against the lane model, with all three operand sources.
module toa_array_tb;
  import toa_pkg::*;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic [1:0]                          source;
  logic [2:0][LANES-1:0][3:0]          op;
  logic [2:0][LANES-1:0][DATA_WIDTH-1:0] x_re;
  logic [2:0][LANES-1:0][DATA_WIDTH-1:0] x_im;
  logic [2:0][LANES-1:0][COEF_WIDTH-1:0] y_re;
  logic [2:0][LANES-1:0][COEF_WIDTH-1:0] y_im;
  logic [2:0][LANES-1:0][DATA_WIDTH-1:0] z_re;
  logic [2:0][LANES-1:0][DATA_WIDTH-1:0] z_im;
  logic [LANES-1:0][ACC_WIDTH-1:0]     result_re;
  logic [LANES-1:0][ACC_WIDTH-1:0]     result_im;
  logic [LANES-1:0]                    result_valid;

  toa_array u_array (
    .clk          (clk),
    .source       (source),
    .cov_op       (op[SOURCE_COVARIANCE]),
    .cov_x_re     (x_re[SOURCE_COVARIANCE]),
    .cov_x_im     (x_im[SOURCE_COVARIANCE]),
    .cov_y_re     (y_re[SOURCE_COVARIANCE]),
    .cov_y_im     (y_im[SOURCE_COVARIANCE]),
    .cov_z_re     (z_re[SOURCE_COVARIANCE]),
    .cov_z_im     (z_im[SOURCE_COVARIANCE]),
    .jac_op       (op[SOURCE_JACOBI]),
    .jac_x_re     (x_re[SOURCE_JACOBI]),
    .jac_x_im     (x_im[SOURCE_JACOBI]),
    .jac_y_re     (y_re[SOURCE_JACOBI]),
    .jac_y_im     (y_im[SOURCE_JACOBI]),
    .jac_z_re     (z_re[SOURCE_JACOBI]),
    .jac_z_im     (z_im[SOURCE_JACOBI]),
    .scan_op      (op[SOURCE_SCAN]),
    .scan_x_re    (x_re[SOURCE_SCAN]),
    .scan_x_im    (x_im[SOURCE_SCAN]),
    .scan_y_re    (y_re[SOURCE_SCAN]),
    .scan_y_im    (y_im[SOURCE_SCAN]),
    .scan_z_re    (z_re[SOURCE_SCAN]),
    .scan_z_im    (z_im[SOURCE_SCAN]),
    .result_re    (result_re),
    .result_im    (result_im),
    .result_valid (result_valid)
  );

  // CHECKS
  // Expected results wait LANE_LATENCY cycles in a queue per lane.
  longint expected_re [LANES][$];
  longint expected_im [LANES][$];
  logic   expected_valid [LANES][$];
  int     errors;
  int     checked;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $error("%s", message);
    end
  endtask

  task automatic compare(input int cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_re[lane].size() == LANE_LATENCY) begin
        check(64'($signed(result_re[lane])) == expected_re[lane][0] && 64'($signed(result_im[lane])) == expected_im[lane][0]
              && result_valid[lane] == expected_valid[lane][0],
              $sformatf("cycle %0d lane %0d: result %0d %0d valid %0d, model %0d %0d valid %0d", cycle, lane,
                        $signed(result_re[lane]), $signed(result_im[lane]), result_valid[lane],
                        expected_re[lane][0], expected_im[lane][0], expected_valid[lane][0]));
        checked++;
        void'(expected_re[lane].pop_front());
        void'(expected_im[lane].pop_front());
        void'(expected_valid[lane].pop_front());
      end
    end
  endtask

  initial begin
    string  path;
    int     file;
    int     cycle;
    int     selected;
    int     fields [13];
    longint result_fields [2];

    errors = 0;
    checked = 0;
    source = SOURCE_COVARIANCE;
    op = '0;
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "give +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    cycle = 0;
    while ($fscanf(file, "%d", selected) == 1) begin
      @(negedge clk);

      compare(cycle);

      // drive the selected source from the vectors and the others with unrelated values
      source = 2'(selected);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < 7; index++)
          void'($fscanf(file, "%d", fields[index]));
        void'($fscanf(file, "%d %d", result_fields[0], result_fields[1]));
        for (int other = 0; other < 3; other++) begin
          op[other][lane] = 4'($urandom_range(11));
          x_re[other][lane] = DATA_WIDTH'($urandom);
          x_im[other][lane] = DATA_WIDTH'($urandom);
          y_re[other][lane] = COEF_WIDTH'($urandom);
          y_im[other][lane] = COEF_WIDTH'($urandom);
          z_re[other][lane] = DATA_WIDTH'($urandom);
          z_im[other][lane] = DATA_WIDTH'($urandom);
        end
        op[selected][lane] = 4'(fields[0]);
        x_re[selected][lane] = DATA_WIDTH'(fields[1]);
        x_im[selected][lane] = DATA_WIDTH'(fields[2]);
        y_re[selected][lane] = COEF_WIDTH'(fields[3]);
        y_im[selected][lane] = COEF_WIDTH'(fields[4]);
        z_re[selected][lane] = DATA_WIDTH'(fields[5]);
        z_im[selected][lane] = DATA_WIDTH'(fields[6]);
        expected_re[lane].push_back(result_fields[0]);
        expected_im[lane].push_back(result_fields[1]);
        expected_valid[lane].push_back(fields[0] != 0);
      end
      cycle++;
    end
    $fclose(file);

    // drain the last operations with no-operations, which hold the results
    for (int drain = 0; drain < LANE_LATENCY; drain++) begin
      @(negedge clk);
      compare(cycle);
      op = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        expected_re[lane].push_back(expected_re[lane][expected_re[lane].size() - 1]);
        expected_im[lane].push_back(expected_im[lane][expected_im[lane].size() - 1]);
        expected_valid[lane].push_back(1'b0);
      end
      cycle++;
    end

    if (errors == 0 && checked > 0)
      $display("PASS toa_array_tb %0d results", checked);
    else
      $display("FAIL toa_array_tb %0d errors in %0d results", errors, checked);
    $finish;
  end

endmodule
