// Top of the time-of-arrival engine, with the solver on its own switched rail.
module toa_top (
  // Clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // CSI
  input  logic        csi_valid,
  input  logic        csi_first,
  input  logic [95:0] csi_data,
  output logic        csi_ready,

  // Results
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_irq,
  input  logic        res_ready,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // PMIC
  output logic        pmic_req,
  input  logic        pmic_ack,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic clk_rst_n;
  logic clk_presetn;
  logic pclk_rst_n;
  logic pclk_presetn;

  toa_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (clk_rst_n)
  );

  toa_reset_sync u_rst_sync_pclk (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .rst_n_out (pclk_rst_n)
  );

  toa_reset_sync u_presetn_sync_pclk (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (pclk_presetn)
  );

  // Plain flops, so that the assertion of presetn reaches job control and the result register at a clk edge.
  toa_sync u_presetn_sync_clk (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (clk_presetn)
  );

  // CAPTURE AND JOB CONTROL
  logic         memory_write;
  logic [6:0]   memory_address;
  logic [255:0] memory_data;
  logic         job_allowed;
  logic         solver_available;
  logic         quiescent;
  logic         solver_clock_request;
  logic [2:0]   cfg_d;
  logic [31:0]  cfg_threshold;
  logic         job_start;
  logic         job_half;
  logic [2:0]   job_d;
  logic [31:0]  job_threshold;
  logic [3:0]   job_sequence;
  logic         result_taken;
  logic         result_loaded;
  logic         last_beat;
  logic         measurement_dropped;
  logic         job_repeated;

  toa_capture u_capture (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .test_mode            (test_mode),
    .csi_valid            (csi_valid),
    .csi_first            (csi_first),
    .csi_data             (csi_data),
    .csi_ready            (csi_ready),
    .memory_write         (memory_write),
    .memory_address       (memory_address),
    .memory_data          (memory_data),
    .job_allowed          (job_allowed),
    .solver_available     (solver_available),
    .quiescent            (quiescent),
    .solver_clock_request (solver_clock_request),
    .cfg_d                (cfg_d),
    .cfg_threshold        (cfg_threshold),
    .job_start            (job_start),
    .job_half             (job_half),
    .job_d                (job_d),
    .job_threshold        (job_threshold),
    .job_sequence         (job_sequence),
    .result_taken         (result_taken),
    .last_beat            (last_beat),
    .measurement_dropped  (measurement_dropped),
    .job_repeated         (job_repeated)
  );

  // CAPTURE SRAMS
  logic         csi_rd_en;
  logic [5:0]   csi_rd_addr;
  logic [255:0] csi_rd_data;
  logic [6:0]   csi_read_address;

  assign csi_read_address = {job_half, csi_rd_addr};

  // Each port of the four SRAMs is clocked only in the cycles that access it: the write port on the
  // capture's write strobe, the read port on the solver's read enable after its clamp.
  logic csi_write_clk;
  logic csi_read_clk;

  toa_clock_gate u_csi_write_clock_gate (
    .clk         (clk),
    .enable      (memory_write),
    .test_enable (test_mode),
    .gated_clk   (csi_write_clk)
  );

  toa_clock_gate u_csi_read_clock_gate (
    .clk         (clk),
    .enable      (csi_rd_en),
    .test_enable (test_mode),
    .gated_clk   (csi_read_clk)
  );

  toa_capture_memory u_csi_mem0 (
    .rd_clk  (csi_read_clk),
    .rd_en   (csi_rd_en),
    .rd_addr (csi_read_address),
    .rd_data (csi_rd_data[63:0]),
    .wr_clk  (csi_write_clk),
    .wr_en   (memory_write),
    .wr_addr (memory_address),
    .wr_data (memory_data[63:0])
  );

  toa_capture_memory u_csi_mem1 (
    .rd_clk  (csi_read_clk),
    .rd_en   (csi_rd_en),
    .rd_addr (csi_read_address),
    .rd_data (csi_rd_data[127:64]),
    .wr_clk  (csi_write_clk),
    .wr_en   (memory_write),
    .wr_addr (memory_address),
    .wr_data (memory_data[127:64])
  );

  toa_capture_memory u_csi_mem2 (
    .rd_clk  (csi_read_clk),
    .rd_en   (csi_rd_en),
    .rd_addr (csi_read_address),
    .rd_data (csi_rd_data[191:128]),
    .wr_clk  (csi_write_clk),
    .wr_en   (memory_write),
    .wr_addr (memory_address),
    .wr_data (memory_data[191:128])
  );

  toa_capture_memory u_csi_mem3 (
    .rd_clk  (csi_read_clk),
    .rd_en   (csi_rd_en),
    .rd_addr (csi_read_address),
    .rd_data (csi_rd_data[255:192]),
    .wr_clk  (csi_write_clk),
    .wr_en   (memory_write),
    .wr_addr (memory_address),
    .wr_data (memory_data[255:192])
  );

  // REGISTERS
  logic        power_enable;
  logic [5:0]  power_status;
  logic        power_done;
  logic        config_valid;
  logic [23:0] latency;
  logic [15:0] cycles_covariance;
  logic [15:0] cycles_jacobi;
  logic [15:0] cycles_select;
  logic [15:0] cycles_scan;
  logic [15:0] cycles_detect;
  logic        stats_update;

  toa_regs u_regs (
    .pclk                (pclk),
    .clk                 (clk),
    .pclk_presetn        (pclk_presetn),
    .pclk_rst_n          (pclk_rst_n),
    .clk_rst_n           (clk_rst_n),
    .clk_presetn         (clk_presetn),
    .test_mode           (test_mode),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .power_enable        (power_enable),
    .power_status        (power_status),
    .power_done          (power_done),
    .cfg_d               (cfg_d),
    .cfg_threshold       (cfg_threshold),
    .cfg_valid           (config_valid),
    .result_taken        (result_loaded),
    .measurement_dropped (measurement_dropped),
    .job_repeated        (job_repeated),
    .latency             (latency),
    .cycles_covariance   (cycles_covariance),
    .cycles_jacobi       (cycles_jacobi),
    .cycles_select       (cycles_select),
    .cycles_scan         (cycles_scan),
    .cycles_detect       (cycles_detect),
    .stats_update        (stats_update),
    .irq                 (res_irq)
  );

  // POWER SEQUENCER
  logic solver_rst_n;
  logic solver_clock_enable;
  logic isolate_request;

  toa_power u_power (
    .pclk                 (pclk),
    .clk                  (clk),
    .pclk_presetn         (pclk_presetn),
    .pclk_rst_n           (pclk_rst_n),
    .clk_rst_n            (clk_rst_n),
    .clk_presetn          (clk_presetn),
    .test_mode            (test_mode),
    .pmic_ack             (pmic_ack),
    .pmic_req             (pmic_req),
    .power_enable         (power_enable),
    .power_status         (power_status),
    .power_done           (power_done),
    .config_valid         (config_valid),
    .quiescent            (quiescent),
    .solver_clock_request (solver_clock_request),
    .job_allowed          (job_allowed),
    .solver_available     (solver_available),
    .solver_rst_n         (solver_rst_n),
    .solver_clock_enable  (solver_clock_enable),
    .isolate              (isolate_request)
  );

  // The isolation enable of every clamp leaves this one named cell, where the off mode sets its case.
  logic isolate;

  BUFx2_ASAP7_75t_R u_iso_gate (
    .A (isolate_request),
    .Y (isolate)
  );

  // SOLVER CLOCK
  logic solver_clk;

  toa_clock_gate u_solver_clock_gate (
    .clk         (clk),
    .enable      (solver_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (solver_clk)
  );

  // SOLVER
  logic         solver_csi_rd_en;
  logic [5:0]   solver_csi_rd_addr;
  logic         solver_det_valid;
  logic [63:0]  solver_det_data;
  logic         det_ready;
  logic [2:0]   solver_phase;
  logic [5:0]   solver_scan_out;

  toa_solver u_solver (
    .clk           (solver_clk),
    .rst_n         (solver_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:2]),
    .scan_out      (solver_scan_out),
    .csi_rd_en     (solver_csi_rd_en),
    .csi_rd_addr   (solver_csi_rd_addr),
    .csi_rd_data   (csi_rd_data),
    .cfg_d         (job_d),
    .cfg_threshold (job_threshold),
    .job_start     (job_start),
    .det_valid     (solver_det_valid),
    .det_data      (solver_det_data),
    .det_ready     (det_ready),
    .phase         (solver_phase)
  );

  // CLAMPS
  logic        det_valid;
  logic [63:0] det_data;
  logic [2:0]  phase;

  toa_clamp #(.WIDTH(1)) u_clamp_csi_rd_en (
    .isolate  (isolate),
    .data_in  (solver_csi_rd_en),
    .data_out (csi_rd_en)
  );

  toa_clamp #(.WIDTH(6)) u_clamp_csi_rd_addr (
    .isolate  (isolate),
    .data_in  (solver_csi_rd_addr),
    .data_out (csi_rd_addr)
  );

  toa_clamp #(.WIDTH(1)) u_clamp_det_valid (
    .isolate  (isolate),
    .data_in  (solver_det_valid),
    .data_out (det_valid)
  );

  toa_clamp #(.WIDTH(64)) u_clamp_det_data (
    .isolate  (isolate),
    .data_in  (solver_det_data),
    .data_out (det_data)
  );

  toa_clamp #(.WIDTH(3)) u_clamp_phase (
    .isolate  (isolate),
    .data_in  (solver_phase),
    .data_out (phase)
  );

  logic [5:0] clamped_scan_out;

  toa_clamp #(.WIDTH(6)) u_clamp_scan_out (
    .isolate  (isolate),
    .data_in  (solver_scan_out),
    .data_out (clamped_scan_out)
  );

  // Scan outputs stay low outside test mode, since a chain ends on a register that may hold no reset value.
  assign scan_out[7:2] = clamped_scan_out & {6{test_mode}};

  // Chains 0 and 1 of the top are stitched after placement, each ending on an AND with test_mode.
  assign scan_out[1:0] = 2'b00;

  // RESULT
  toa_result u_result (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .test_mode        (test_mode),
    .solver_available (solver_available),
    .det_valid        (det_valid),
    .det_data         (det_data),
    .det_ready        (det_ready),
    .job_sequence     (job_sequence),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .result_taken     (result_taken),
    .result_loaded    (result_loaded)
  );

  // STATISTICS
  toa_stats u_stats (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .job_start         (job_start),
    .last_beat         (last_beat),
    .result_loaded     (result_loaded),
    .phase             (phase),
    .latency           (latency),
    .cycles_covariance (cycles_covariance),
    .cycles_jacobi     (cycles_jacobi),
    .cycles_select     (cycles_select),
    .cycles_scan       (cycles_scan),
    .cycles_detect     (cycles_detect),
    .stats_update      (stats_update)
  );

endmodule
