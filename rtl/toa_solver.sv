// Solver partition: sequencer, array, covariance, Jacobi, scan and detection with their SRAMs.
module toa_solver
  import toa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  output logic         csi_rd_en,
  output logic [5:0]   csi_rd_addr,
  input  logic [255:0] csi_rd_data,

  input  logic [2:0]   cfg_d,
  input  logic [31:0]  cfg_threshold,

  input  logic         job_start,
  output logic         det_valid,
  output logic [63:0]  det_data,
  input  logic         det_ready,
  output logic [2:0]   phase
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET STAGE
  // The reset is registered once at the partition's edge, so that its fan-out
  // into every unit is a path of one clock inside the block rather than a
  // path from the input budget. Every unit sees the reset one edge later.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};

  // SEQUENCER
  logic [2:0]  job_d;
  logic [31:0] job_threshold;
  logic cov_start;
  logic cov_done;
  logic jacobi_start;
  logic jacobi_done;
  logic jacobi_busy;
  logic select_start;
  logic select_done;
  logic load_start;
  logic load_done;
  logic scan_coarse_start;
  logic scan_fine_start;
  logic scan_done;
  logic detect_coarse_start;
  logic detect_fine_start;
  logic detect_coarse_done;
  logic detect_coarse_found;
  logic detect_result_done;
  logic cov_clock_enable;
  logic jacobi_clock_enable;
  logic array_clock_enable;
  logic scan_clock_enable;
  logic detect_clock_enable;
  logic cov_memory_clock_enable;
  logic eig_memory_clock_enable;
  logic scan_memory_clock_enable;

  toa_seq u_seq (
    .clk                      (clk),
    .rst_n                    (reset_n),
    .job_start                (job_start),
    .cfg_d                    (cfg_d),
    .cfg_threshold            (cfg_threshold),
    .job_d                    (job_d),
    .job_threshold            (job_threshold),
    .det_valid                (det_valid),
    .det_ready                (det_ready),
    .phase                    (phase),
    .cov_start                (cov_start),
    .cov_done                 (cov_done),
    .jacobi_start             (jacobi_start),
    .jacobi_done              (jacobi_done),
    .select_start             (select_start),
    .select_done              (select_done),
    .load_start               (load_start),
    .load_done                (load_done),
    .scan_coarse_start        (scan_coarse_start),
    .scan_fine_start          (scan_fine_start),
    .scan_done                (scan_done),
    .detect_coarse_start      (detect_coarse_start),
    .detect_fine_start        (detect_fine_start),
    .detect_coarse_done       (detect_coarse_done),
    .detect_coarse_found      (detect_coarse_found),
    .detect_result_done       (detect_result_done),
    .cov_clock_enable         (cov_clock_enable),
    .jacobi_clock_enable      (jacobi_clock_enable),
    .array_clock_enable       (array_clock_enable),
    .scan_clock_enable        (scan_clock_enable),
    .detect_clock_enable      (detect_clock_enable),
    .cov_memory_clock_enable  (cov_memory_clock_enable),
    .eig_memory_clock_enable  (eig_memory_clock_enable),
    .scan_memory_clock_enable (scan_memory_clock_enable)
  );

  // CLOCK GATES
  logic cov_clk;
  logic jacobi_clk;
  logic array_clk;
  logic scan_clk;
  logic detect_clk;

  toa_clock_gate u_gate_cov (
    .clk         (clk),
    .enable      (cov_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (cov_clk)
  );

  toa_clock_gate u_gate_jacobi (
    .clk         (clk),
    .enable      (jacobi_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (jacobi_clk)
  );

  toa_clock_gate u_gate_array (
    .clk         (clk),
    .enable      (array_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (array_clk)
  );

  toa_clock_gate u_gate_scan (
    .clk         (clk),
    .enable      (scan_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (scan_clk)
  );

  toa_clock_gate u_gate_detect (
    .clk         (clk),
    .enable      (detect_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (detect_clk)
  );

  // ARRAY
  logic [1:0]             source;
  logic [LANES-1:0][3:0]  cov_op;
  logic [LANES-1:0][23:0] cov_x_re;
  logic [LANES-1:0][23:0] cov_x_im;
  logic [LANES-1:0][17:0] cov_y_re;
  logic [LANES-1:0][17:0] cov_y_im;
  logic [LANES-1:0][3:0]  jac_op;
  logic [LANES-1:0][23:0] jac_x_re;
  logic [LANES-1:0][23:0] jac_x_im;
  logic [LANES-1:0][17:0] jac_y_re;
  logic [LANES-1:0][17:0] jac_y_im;
  logic [LANES-1:0][23:0] jac_z_re;
  logic [LANES-1:0][23:0] jac_z_im;
  logic [LANES-1:0][3:0]  scan_op;
  logic [LANES-1:0][23:0] scan_x_re;
  logic [LANES-1:0][23:0] scan_x_im;
  logic [LANES-1:0][17:0] scan_y_re;
  logic [LANES-1:0][17:0] scan_y_im;
  logic [LANES-1:0][47:0] result_re;
  logic [LANES-1:0][47:0] result_im;
  logic [LANES-1:0]       result_valid;

  always_comb begin
    case (phase)
      3'd1:    source = SOURCE_COVARIANCE;
      3'd2:    source = SOURCE_JACOBI;
      default: source = SOURCE_SCAN;
    endcase
  end

  toa_array u_array (
    .clk          (array_clk),
    .source       (source),
    .cov_op       (cov_op),
    .cov_x_re     (cov_x_re),
    .cov_x_im     (cov_x_im),
    .cov_y_re     (cov_y_re),
    .cov_y_im     (cov_y_im),
    .cov_z_re     ('0),
    .cov_z_im     ('0),
    .jac_op       (jac_op),
    .jac_x_re     (jac_x_re),
    .jac_x_im     (jac_x_im),
    .jac_y_re     (jac_y_re),
    .jac_y_im     (jac_y_im),
    .jac_z_re     (jac_z_re),
    .jac_z_im     (jac_z_im),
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

  // COVARIANCE
  logic [5:0]       shift;
  logic [1:0]       cov_unit_rd_en;
  logic [1:0][6:0]  cov_unit_rd_addr;
  logic [1:0]       cov_unit_wr_en;
  logic [1:0][6:0]  cov_unit_wr_addr;
  logic [1:0][63:0] cov_unit_wr_data;
  logic [1:0]       eig_identity_wr_en;
  logic [1:0][6:0]  eig_identity_wr_addr;
  logic [1:0][63:0] eig_identity_wr_data;
  logic             diag_load_en;
  logic [3:0]       diag_load_index;
  logic [23:0]      diag_load_data;
  logic [1:0][63:0] cov_rd_data;
  logic [1:0][63:0] eig_rd_data;

  toa_cov u_cov (
    .clk             (cov_clk),
    .rst_n           (reset_n),
    .start           (cov_start),
    .done            (cov_done),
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
    .cov_rd_en       (cov_unit_rd_en),
    .cov_rd_addr     (cov_unit_rd_addr),
    .cov_rd_data     (cov_rd_data),
    .cov_wr_en       (cov_unit_wr_en),
    .cov_wr_addr     (cov_unit_wr_addr),
    .cov_wr_data     (cov_unit_wr_data),
    .eig_wr_en       (eig_identity_wr_en),
    .eig_wr_addr     (eig_identity_wr_addr),
    .eig_wr_data     (eig_identity_wr_data),
    .diag_load_en    (diag_load_en),
    .diag_load_index (diag_load_index),
    .diag_load_data  (diag_load_data)
  );

  // JACOBI
  logic [1:0]       jacobi_cov_rd_en;
  logic [1:0][6:0]  jacobi_cov_rd_addr;
  logic [1:0]       jacobi_cov_wr_en;
  logic [1:0][6:0]  jacobi_cov_wr_addr;
  logic [1:0][63:0] jacobi_cov_wr_data;
  logic [1:0]       jacobi_eig_rd_en;
  logic [1:0][6:0]  jacobi_eig_rd_addr;
  logic [1:0]       jacobi_eig_wr_en;
  logic [1:0][6:0]  jacobi_eig_wr_addr;
  logic [1:0][63:0] jacobi_eig_wr_data;
  logic [3:0]       diag_read_index;
  logic [23:0]      diag_read_data;

  toa_jacobi u_jacobi (
    .clk             (jacobi_clk),
    .rst_n           (reset_n),
    .start           (jacobi_start),
    .busy            (jacobi_busy),
    .done            (jacobi_done),
    .cov_rd_en       (jacobi_cov_rd_en),
    .cov_rd_addr     (jacobi_cov_rd_addr),
    .cov_rd_data     (cov_rd_data),
    .cov_wr_en       (jacobi_cov_wr_en),
    .cov_wr_addr     (jacobi_cov_wr_addr),
    .cov_wr_data     (jacobi_cov_wr_data),
    .eig_rd_en       (jacobi_eig_rd_en),
    .eig_rd_addr     (jacobi_eig_rd_addr),
    .eig_rd_data     (eig_rd_data),
    .eig_wr_en       (jacobi_eig_wr_en),
    .eig_wr_addr     (jacobi_eig_wr_addr),
    .eig_wr_data     (jacobi_eig_wr_data),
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

  // SUBSPACE SELECT AND SCAN
  logic [3:0]       order [4];
  logic [1:0]       scan_eig_rd_en;
  logic [1:0][6:0]  scan_eig_rd_addr;
  logic [1:0]       scan_eig_wr_en;
  logic [1:0][6:0]  scan_eig_wr_addr;
  logic [1:0][63:0] scan_eig_wr_data;
  logic [1:0]       scan_cov_rd_en;
  logic [1:0][6:0]  scan_cov_rd_addr;
  logic [1:0]       scan_cov_wr_en;
  logic [1:0][6:0]  scan_cov_wr_addr;
  logic [1:0][63:0] scan_cov_wr_data;
  logic             scan_ram_en;
  logic             scan_ram_wr_en;
  logic [7:0]       scan_ram_addr;
  logic [63:0]      scan_ram_wr_data;
  logic [7:0]       coarse_bin;

  toa_select u_select (
    .clk             (scan_clk),
    .rst_n           (reset_n),
    .start           (select_start),
    .diag_read_index (diag_read_index),
    .diag_read_data  (diag_read_data),
    .done            (select_done),
    .order           (order)
  );

  toa_scan u_scan (
    .clk          (scan_clk),
    .rst_n        (reset_n),
    .load_start   (load_start),
    .order        (order),
    .load_done    (load_done),
    .eig_rd_en    (scan_eig_rd_en),
    .eig_rd_addr  (scan_eig_rd_addr),
    .eig_rd_data  (eig_rd_data),
    .eig_wr_en    (scan_eig_wr_en),
    .eig_wr_addr  (scan_eig_wr_addr),
    .eig_wr_data  (scan_eig_wr_data),
    .cov_rd_en    (scan_cov_rd_en),
    .cov_rd_addr  (scan_cov_rd_addr),
    .cov_rd_data  (cov_rd_data),
    .cov_wr_en    (scan_cov_wr_en),
    .cov_wr_addr  (scan_cov_wr_addr),
    .cov_wr_data  (scan_cov_wr_data),
    .coarse_start (scan_coarse_start),
    .fine_start   (scan_fine_start),
    .coarse_bin   (coarse_bin),
    .d            (job_d),
    .scan_done    (scan_done),
    .scan_op      (scan_op),
    .scan_x_re    (scan_x_re),
    .scan_x_im    (scan_x_im),
    .scan_y_re    (scan_y_re),
    .scan_y_im    (scan_y_im),
    .result_re    (result_re),
    .result_im    (result_im),
    .ram_en       (scan_ram_en),
    .ram_wr_en    (scan_ram_wr_en),
    .ram_addr     (scan_ram_addr),
    .ram_wr_data  (scan_ram_wr_data)
  );

  // DETECTION
  logic        detect_ram_en;
  logic [7:0]  detect_ram_addr;
  logic [63:0] scan_ram_rd_data;

  toa_detect u_detect (
    .clk          (detect_clk),
    .rst_n        (reset_n),
    .coarse_start (detect_coarse_start),
    .fine_start   (detect_fine_start),
    .threshold    (job_threshold),
    .d            (job_d),
    .shift        (shift),
    .coarse_done  (detect_coarse_done),
    .coarse_found (detect_coarse_found),
    .coarse_bin   (coarse_bin),
    .result_done  (detect_result_done),
    .result       (det_data),
    .ram_en       (detect_ram_en),
    .ram_addr     (detect_ram_addr),
    .ram_rd_data  (scan_ram_rd_data)
  );

  // COVARIANCE AND EIGENVECTOR BANKS
  // The Jacobi unit owns all four banks in its phase. The scan unit copies selected
  // columns in phase 3 and reads all four banks in phase 4. Otherwise the covariance
  // unit writes both pairs.
  logic jacobi_phase;
  logic scan_banks;
  logic copy_phase;

  assign jacobi_phase = (phase == 3'd2);
  assign scan_banks = (phase == 3'd3) || (phase == 3'd4);
  assign copy_phase = (phase == 3'd3);

  logic [1:0]       cov_rd_en;
  logic [1:0][6:0]  cov_rd_addr;
  logic [1:0]       cov_wr_en;
  logic [1:0][6:0]  cov_wr_addr;
  logic [1:0][63:0] cov_wr_data;
  logic [1:0]       eig_rd_en;
  logic [1:0][6:0]  eig_rd_addr;
  logic [1:0]       eig_wr_en;
  logic [1:0][6:0]  eig_wr_addr;
  logic [1:0][63:0] eig_wr_data;

  always_comb begin
    if (jacobi_phase) begin
      cov_rd_en = jacobi_cov_rd_en;
      cov_rd_addr = jacobi_cov_rd_addr;
      cov_wr_en = jacobi_cov_wr_en;
      cov_wr_addr = jacobi_cov_wr_addr;
      cov_wr_data = jacobi_cov_wr_data;
    end else if (scan_banks) begin
      cov_rd_en = scan_cov_rd_en;
      cov_rd_addr = scan_cov_rd_addr;
      cov_wr_en = scan_cov_wr_en;
      cov_wr_addr = scan_cov_wr_addr;
      cov_wr_data = scan_cov_wr_data;
    end else begin
      cov_rd_en = cov_unit_rd_en;
      cov_rd_addr = cov_unit_rd_addr;
      cov_wr_en = cov_unit_wr_en;
      cov_wr_addr = cov_unit_wr_addr;
      cov_wr_data = cov_unit_wr_data;
    end
  end

  always_comb begin
    if (jacobi_phase) begin
      eig_rd_en = jacobi_eig_rd_en;
      eig_rd_addr = jacobi_eig_rd_addr;
      eig_wr_en = jacobi_eig_wr_en;
      eig_wr_addr = jacobi_eig_wr_addr;
      eig_wr_data = jacobi_eig_wr_data;
    end else if (copy_phase) begin
      eig_rd_en = scan_eig_rd_en;
      eig_rd_addr = scan_eig_rd_addr;
      eig_wr_en = scan_eig_wr_en;
      eig_wr_addr = scan_eig_wr_addr;
      eig_wr_data = scan_eig_wr_data;
    end else begin
      eig_rd_en = scan_eig_rd_en;
      eig_rd_addr = scan_eig_rd_addr;
      eig_wr_en = eig_identity_wr_en;
      eig_wr_addr = eig_identity_wr_addr;
      eig_wr_data = eig_identity_wr_data;
    end
  end

  // SRAM CLOCK GATES
  // Each SRAM pair is clocked only in the cycles of its phases that access it, so that no SRAM clock
  // runs without a read or a write.
  logic cov_memory_clk;
  logic eig_memory_clk;
  logic scan_memory_clk;
  logic cov_memory_access;
  logic eig_memory_access;
  logic scan_memory_access;
  logic scan_memory_en;

  assign cov_memory_access = cov_memory_clock_enable & ((|cov_rd_en) | (|cov_wr_en));
  assign eig_memory_access = eig_memory_clock_enable & ((|eig_rd_en) | (|eig_wr_en));

  toa_clock_gate u_gate_cov_mem (
    .clk         (clk),
    .enable      (cov_memory_access),
    .test_enable (test_mode),
    .gated_clk   (cov_memory_clk)
  );

  toa_clock_gate u_gate_eig_mem (
    .clk         (clk),
    .enable      (eig_memory_access),
    .test_enable (test_mode),
    .gated_clk   (eig_memory_clk)
  );

  toa_regfile u_cov_mem0 (
    .clk     (cov_memory_clk),
    .rd_en   (cov_rd_en[0]),
    .rd_addr (cov_rd_addr[0]),
    .rd_data (cov_rd_data[0]),
    .wr_en   (cov_wr_en[0]),
    .wr_addr (cov_wr_addr[0]),
    .wr_data (cov_wr_data[0])
  );

  toa_regfile u_cov_mem1 (
    .clk     (cov_memory_clk),
    .rd_en   (cov_rd_en[1]),
    .rd_addr (cov_rd_addr[1]),
    .rd_data (cov_rd_data[1]),
    .wr_en   (cov_wr_en[1]),
    .wr_addr (cov_wr_addr[1]),
    .wr_data (cov_wr_data[1])
  );

  toa_regfile u_eig_mem0 (
    .clk     (eig_memory_clk),
    .rd_en   (eig_rd_en[0]),
    .rd_addr (eig_rd_addr[0]),
    .rd_data (eig_rd_data[0]),
    .wr_en   (eig_wr_en[0]),
    .wr_addr (eig_wr_addr[0]),
    .wr_data (eig_wr_data[0])
  );

  toa_regfile u_eig_mem1 (
    .clk     (eig_memory_clk),
    .rd_en   (eig_rd_en[1]),
    .rd_addr (eig_rd_addr[1]),
    .rd_data (eig_rd_data[1]),
    .wr_en   (eig_wr_en[1]),
    .wr_addr (eig_wr_addr[1]),
    .wr_data (eig_wr_data[1])
  );

  // SCAN SRAM
  logic scan_phase;

  assign scan_phase = (phase == 3'd4);
  assign scan_memory_en = scan_phase ? scan_ram_en : detect_ram_en;
  assign scan_memory_access = scan_memory_clock_enable & scan_memory_en;

  toa_clock_gate u_gate_scan_mem (
    .clk         (clk),
    .enable      (scan_memory_access),
    .test_enable (test_mode),
    .gated_clk   (scan_memory_clk)
  );

  toa_ram256 u_scan_mem (
    .clk     (scan_memory_clk),
    .en      (scan_memory_en),
    .wr_en   (scan_phase && scan_ram_wr_en),
    .addr    (scan_phase ? scan_ram_addr : detect_ram_addr),
    .wr_data (scan_ram_wr_data),
    .rd_data (scan_ram_rd_data)
  );

  logic unused_busy;
  assign unused_busy = jacobi_busy;

endmodule
