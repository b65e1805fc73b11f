// Scan control: column copies, bin sequence on the array, scores into the scan SRAM.
module toa_scan
  import toa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // BANKS
  input  logic        load_start,
  input  logic [3:0]  order [4],
  output logic        load_done,
  output logic [1:0]       eig_rd_en,
  output logic [1:0][6:0]  eig_rd_addr,
  input  logic [1:0][63:0] eig_rd_data,
  output logic [1:0]       eig_wr_en,
  output logic [1:0][6:0]  eig_wr_addr,
  output logic [1:0][63:0] eig_wr_data,
  output logic [1:0]       cov_rd_en,
  output logic [1:0][6:0]  cov_rd_addr,
  input  logic [1:0][63:0] cov_rd_data,
  output logic [1:0]       cov_wr_en,
  output logic [1:0][6:0]  cov_wr_addr,
  output logic [1:0][63:0] cov_wr_data,

  // BINS
  input  logic        coarse_start,
  input  logic        fine_start,
  input  logic [7:0]  coarse_bin,
  input  logic [2:0]  d,
  output logic        scan_done,

  // ARRAY
  output logic [LANES-1:0][3:0]  scan_op,
  output logic [LANES-1:0][23:0] scan_x_re,
  output logic [LANES-1:0][23:0] scan_x_im,
  output logic [LANES-1:0][17:0] scan_y_re,
  output logic [LANES-1:0][17:0] scan_y_im,
  input  logic [LANES-1:0][47:0] result_re,
  input  logic [LANES-1:0][47:0] result_im,

  // SCAN SRAM
  output logic        ram_en,
  output logic        ram_wr_en,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wr_data
);

  localparam int VECTORS = 4;

  if (LANES < VECTORS) begin : g_lanes_check
    $error("the scan takes one lane an eigenvector and needs at least four lanes");
  end

  // COLUMN COPIES
  // Four lanes need four entries of one row a cycle, one from each bank. Column order[0]
  // stays where it is, order[1] and order[2] are copied into covariance banks 0 and 1 at
  // address i, and order[3] is copied into the other eigenvector bank over a column that
  // was not selected (spare), so row i of it sits in bank 1 - i mod 2.
  logic [3:0] spare;

  always_comb begin
    spare = 4'd4;
    for (int candidate = 3; candidate >= 0; candidate--) begin
      if (order[0] != 4'(candidate) && order[1] != 4'(candidate) && order[2] != 4'(candidate) && order[3] != 4'(candidate)) begin
        spare = 4'(candidate);
      end
    end
  end

  logic       loading;
  logic [4:0] load_count;
  logic [1:0] copy_valid;
  logic [1:0] copy_third;
  logic [1:0] copy_parity;
  logic [2:0] copy_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_count <= '0;
      copy_valid <= '0;
      load_done <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
        load_count <= '0;
      end else if (loading) begin
        load_count <= load_count + 5'd1;
        if (load_count == 5'd23) begin
          loading <= 1'b0;
        end
      end
      copy_valid <= {copy_valid[0], loading};
      load_done <= copy_valid[1] && !copy_valid[0];
    end
  end

  // Steps 0 to 15 read order[1] and order[2] from opposite banks, steps 16 to 23 read
  // both rows of order[3].
  logic       copy_read_third;
  logic [2:0] copy_read_pair;
  logic       copy_read_parity;

  assign copy_read_third = load_count[4];
  assign copy_read_pair = copy_read_third ? load_count[2:0] : load_count[3:1];
  assign copy_read_parity = load_count[0];

  logic [6:0] copy_address [2];

  always_comb begin
    if (copy_read_third) begin
      copy_address[0] = {order[3], copy_read_pair};
      copy_address[1] = {order[3], copy_read_pair};
    end else if (!copy_read_parity) begin
      copy_address[0] = {order[1], copy_read_pair};
      copy_address[1] = {order[2], copy_read_pair};
    end else begin
      copy_address[0] = {order[2], copy_read_pair};
      copy_address[1] = {order[1], copy_read_pair};
    end
  end

  always_ff @(posedge clk) begin
    copy_third <= {copy_third[0], copy_read_third};
    copy_parity <= {copy_parity[0], copy_read_parity};
    copy_pair <= copy_read_pair;
  end

  // Each entry is written in the cycle that its read data comes out of the banks, so the
  // read data goes to the write ports without a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_wr_en <= '0;
      eig_wr_en <= '0;
    end else begin
      cov_wr_en <= {2{copy_valid[0] && !copy_third[0]}};
      eig_wr_en <= {2{copy_valid[0] && copy_third[0]}};
    end
  end

  // Column copies and spare-column copies never overlap, so one pair of 48-bit words
  // serves both write ports. Word b holds the entry bound for bank b.
  logic [1:0][47:0] copy_data;
  logic             copy_cross;

  assign copy_cross = copy_third[1] || copy_parity[1];
  assign copy_data[0] = copy_cross ? eig_rd_data[1][47:0] : eig_rd_data[0][47:0];
  assign copy_data[1] = copy_cross ? eig_rd_data[0][47:0] : eig_rd_data[1][47:0];

  always_ff @(posedge clk) begin
    cov_wr_addr[0] <= {3'd0, copy_pair, copy_parity[0]};
    cov_wr_addr[1] <= {3'd0, copy_pair, !copy_parity[0]};
    eig_wr_addr[0] <= {spare, copy_pair};
    eig_wr_addr[1] <= {spare, copy_pair};
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      cov_wr_data[bank] = {16'd0, copy_data[bank]};
      eig_wr_data[bank] = {16'd0, copy_data[bank]};
    end
  end

  // BIN SEQUENCE
  logic        running;
  logic        fine;
  logic [3:0]  element;
  logic [7:0]  bins_left;
  logic [11:0] step;
  logic [11:0] angle;
  logic [11:0] steer_angle;
  logic [3:0]  angle_element;
  logic        angle_valid;
  logic        angle_first;
  logic        angle_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= 1'b0;
      if (coarse_start || fine_start) begin
        running <= 1'b1;
      end else if (running) begin
        angle_valid <= 1'b1;
        if (element == 4'd15 && bins_left == 8'd0) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_start || fine_start) begin
      fine <= fine_start;
      element <= '0;
      bins_left <= fine_start ? 8'd63 : 8'd255;
      step <= fine_start ? {coarse_bin - 8'd2, 4'd0} : 12'd0;
      angle <= '0;
    end else if (running) begin
      element <= element + 4'd1;
      steer_angle <= angle;
      angle_element <= element;
      angle_first <= (element == 4'd0);
      angle_last <= (element == 4'd15);
      if (element == 4'd15) begin
        bins_left <= bins_left - 8'd1;
        step <= step + (fine ? 12'd1 : 12'd16);
        angle <= '0;
      end else begin
        angle <= angle + step;
      end
    end
  end

  // STEERING
  logic [17:0] value_re;
  logic [17:0] value_im;
  logic        value_valid;

  toa_steer u_steer (
    .clk         (clk),
    .rst_n       (rst_n),
    .angle_valid (angle_valid),
    .angle       (steer_angle),
    .value_valid (value_valid),
    .value_re    (value_re),
    .value_im    (value_im)
  );

  // LANE ISSUE
  // The steering value appears five cycles after its angle and is registered once more
  // beside the lane operation. The entries of V are read one cycle ahead of the
  // operation, and the read data goes to the x operands without a register. The flags
  // are delayed to match.
  logic [4:0]  first_pipe;
  logic [4:0]  last_pipe;
  logic [3:0]  read_valid_pipe;
  logic [3:0]  element_pipe [4];
  logic [1:0]  odd_pipe;
  logic        issue_last;
  logic [17:0] coefficient_re;
  logic [17:0] coefficient_im;

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[3:0], angle_first};
    last_pipe <= {last_pipe[3:0], angle_last && angle_valid};
    issue_last <= last_pipe[4];
    coefficient_re <= value_re;
    coefficient_im <= value_im;
    element_pipe[0] <= angle_element;
    for (int stage = 1; stage < 4; stage++) begin
      element_pipe[stage] <= element_pipe[stage - 1];
    end
    odd_pipe <= {odd_pipe[0], element_pipe[3][0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_pipe <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[2:0], angle_valid};
    end
  end

  // V READS
  logic [3:0] read_element;
  logic       data_odd;

  assign read_element = element_pipe[3];
  assign data_odd = odd_pipe[1];

  // Columns beyond d are not read and their lanes stay idle, since their products would
  // not enter the score. The lane of order[0] reads bank i mod 2, the lane of order[3]
  // the other eigenvector bank.
  logic [VECTORS-1:0] used;

  always_comb begin
    for (int m = 0; m < VECTORS; m++) begin
      used[m] = (3'(m) < d);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eig_rd_en <= '0;
      cov_rd_en <= '0;
    end else begin
      eig_rd_en[0] <= loading || (read_valid_pipe[3] && (read_element[0] ? used[3] : 1'b1));
      eig_rd_en[1] <= loading || (read_valid_pipe[3] && (read_element[0] ? 1'b1 : used[3]));
      cov_rd_en[0] <= read_valid_pipe[3] && used[1];
      cov_rd_en[1] <= read_valid_pipe[3] && used[2];
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      eig_rd_addr[0] <= copy_address[0];
      eig_rd_addr[1] <= copy_address[1];
    end else begin
      eig_rd_addr[0] <= read_element[0] ? {spare, read_element[3:1]} : {order[0], read_element[3:1]};
      eig_rd_addr[1] <= read_element[0] ? {order[0], read_element[3:1]} : {spare, read_element[3:1]};
    end
    cov_rd_addr[0] <= {3'd0, read_element};
    cov_rd_addr[1] <= {3'd0, read_element};
  end

  logic [VECTORS-1:0][47:0] entry;

  assign entry[0] = data_odd ? eig_rd_data[1][47:0] : eig_rd_data[0][47:0];
  assign entry[1] = cov_rd_data[0][47:0];
  assign entry[2] = cov_rd_data[1][47:0];
  assign entry[3] = data_odd ? eig_rd_data[0][47:0] : eig_rd_data[1][47:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_op <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (l < VECTORS && value_valid && used[l % VECTORS]) begin
          scan_op[l] <= first_pipe[4] ? OP_MAC_FIRST : OP_MAC;
        end else begin
          scan_op[l] <= OP_NOP;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      scan_x_re[l] = (l < VECTORS) ? entry[l % VECTORS][23:0] : '0;
      scan_x_im[l] = (l < VECTORS) ? entry[l % VECTORS][47:24] : '0;
      scan_y_re[l] = coefficient_re;
      scan_y_im[l] = coefficient_im;
    end
  end

  // PRODUCT MAGNITUDES
  // A bin's last product leaves the lanes four cycles after its issue.
  logic [3:0]  result_pipe;
  logic        capture;
  logic signed [16:0] limited [2 * VECTORS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pipe <= '0;
    end else begin
      result_pipe <= {result_pipe[2:0], issue_last};
    end
  end

  assign capture = result_pipe[3];

  // A component is stored limited to 17 bits, which does not change its size once that is
  // limited to 65535. The size is then taken once, on the squarer's operand.
  function automatic logic signed [16:0] limit(input logic [47:0] component);
    logic signed [22:0] shifted;
    shifted = component[47:25];
    if (shifted > 23'sd65535)
      return 17'sd65535;
    if (shifted < -23'sd65536)
      return -17'sd65536;
    return shifted[16:0];
  endfunction

  function automatic logic [15:0] magnitude(input logic signed [16:0] value);
    logic [16:0] absolute;
    absolute = value[16] ? 17'(-value) : value;
    return absolute[16] ? 16'hFFFF : absolute[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int m = 0; m < VECTORS; m++) begin
        limited[2 * m] <= limit(result_re[m]);
        limited[2 * m + 1] <= limit(result_im[m]);
      end
    end
  end

  // SCORE
  // One squarer serves the eight components of a bin.
  logic [3:0]  square_count;
  logic        squaring;
  logic [15:0] operand;
  logic        operand_valid;
  logic [31:0] square;
  logic        product_valid;
  logic        product_last;
  logic [34:0] total;
  logic        score_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squaring <= 1'b0;
      square_count <= '0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      if (capture) begin
        squaring <= 1'b1;
        square_count <= '0;
      end else if (squaring) begin
        square_count <= square_count + 4'd1;
        if (square_count == 4'd7) begin
          squaring <= 1'b0;
        end
      end
      operand_valid <= squaring;
      product_valid <= operand_valid;
      product_last <= operand_valid && !squaring;
      score_valid <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    operand <= (square_count[3:1] < d) ? magnitude(limited[square_count[2:0]]) : 16'd0;
    square <= operand * operand;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      total <= '0;
    end else if (product_valid) begin
      total <= total + {3'd0, square};
    end
  end

  logic [31:0] score;
  assign score = (total[34:32] != 3'd0) ? 32'hFFFF_FFFF : total[31:0];

  // SCORE WRITES
  // An odd bin's word is written in the cycle that its score is valid, so the write data
  // comes straight from the total and the even score.
  logic [7:0]  bin_index;
  logic [31:0] even_score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_en <= 1'b0;
      ram_wr_en <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      ram_en <= product_last && bin_index[0];
      ram_wr_en <= product_last && bin_index[0];
      scan_done <= score_valid && (bin_index == (fine ? 8'd63 : 8'd255));
    end
  end

  always_ff @(posedge clk) begin
    if (product_last) begin
      ram_addr <= fine ? {3'b100, bin_index[5:1]} : {1'b0, bin_index[7:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_start || fine_start) begin
      bin_index <= '0;
    end else if (score_valid) begin
      bin_index <= bin_index + 8'd1;
      if (!bin_index[0]) begin
        even_score <= score;
      end
    end
  end

  assign ram_wr_data = {score, even_score};

endmodule
