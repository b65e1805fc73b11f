// Phase sequencer of the solver: job handshake, unit starts and clock gate enables.
module toa_seq (
  input  logic        clk,
  input  logic        rst_n,

  // JOB
  input  logic        job_start,
  input  logic [2:0]  cfg_d,
  input  logic [31:0] cfg_threshold,
  output logic [2:0]  job_d,                // configuration of the running job
  output logic [31:0] job_threshold,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [2:0]  phase,

  // UNITS
  output logic        cov_start,
  input  logic        cov_done,
  output logic        jacobi_start,
  input  logic        jacobi_done,
  output logic        select_start,
  input  logic        select_done,
  output logic        load_start,
  input  logic        load_done,
  output logic        scan_coarse_start,
  output logic        scan_fine_start,
  input  logic        scan_done,
  output logic        detect_coarse_start,
  output logic        detect_fine_start,
  input  logic        detect_coarse_done,
  input  logic        detect_coarse_found,
  input  logic        detect_result_done,

  // CLOCK GATE ENABLES
  output logic        cov_clock_enable,
  output logic        jacobi_clock_enable,
  output logic        array_clock_enable,
  output logic        scan_clock_enable,
  output logic        detect_clock_enable,
  output logic        cov_memory_clock_enable,
  output logic        eig_memory_clock_enable,
  output logic        scan_memory_clock_enable
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_COVARIANCE = 3'd1;
  localparam logic [2:0] PHASE_JACOBI = 3'd2;
  localparam logic [2:0] PHASE_SELECT = 3'd3;
  localparam logic [2:0] PHASE_SCAN = 3'd4;
  localparam logic [2:0] PHASE_DETECT = 3'd5;
  localparam logic [2:0] PHASE_RESULT = 3'd6;

  // The fine scan and fine search revisit phases 4 and 5, told apart by fine.
  logic fine;
  logic loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      det_valid <= 1'b0;
      fine <= 1'b0;
      loading <= 1'b0;
      cov_start <= 1'b0;
      jacobi_start <= 1'b0;
      select_start <= 1'b0;
      load_start <= 1'b0;
      scan_coarse_start <= 1'b0;
      scan_fine_start <= 1'b0;
      detect_coarse_start <= 1'b0;
      detect_fine_start <= 1'b0;
    end else begin
      cov_start <= 1'b0;
      jacobi_start <= 1'b0;
      select_start <= 1'b0;
      load_start <= 1'b0;
      scan_coarse_start <= 1'b0;
      scan_fine_start <= 1'b0;
      detect_coarse_start <= 1'b0;
      detect_fine_start <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (job_start) begin
            phase <= PHASE_COVARIANCE;
            fine <= 1'b0;
            cov_start <= 1'b1;
          end
        end
        PHASE_COVARIANCE: begin
          if (cov_done) begin
            phase <= PHASE_JACOBI;
            jacobi_start <= 1'b1;
          end
        end
        PHASE_JACOBI: begin
          if (jacobi_done) begin
            phase <= PHASE_SELECT;
            loading <= 1'b0;
            select_start <= 1'b1;
          end
        end
        PHASE_SELECT: begin
          if (!loading && select_done) begin
            loading <= 1'b1;
            load_start <= 1'b1;
          end else if (loading && load_done) begin
            phase <= PHASE_SCAN;
            scan_coarse_start <= 1'b1;
          end
        end
        PHASE_SCAN: begin
          if (scan_done) begin
            phase <= PHASE_DETECT;
            detect_coarse_start <= !fine;
            detect_fine_start <= fine;
          end
        end
        PHASE_DETECT: begin
          if (!fine && detect_coarse_done && detect_coarse_found) begin
            phase <= PHASE_SCAN;
            fine <= 1'b1;
            scan_fine_start <= 1'b1;
          end else if (detect_result_done) begin
            phase <= PHASE_RESULT;
            det_valid <= 1'b1;
          end
        end
        PHASE_RESULT: begin
          if (det_ready) begin
            phase <= PHASE_IDLE;
            det_valid <= 1'b0;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
          det_valid <= 1'b0;
        end
      endcase
    end
  end

  // JOB CONFIGURATION
  // The top holds the configuration for the whole job, but a copy taken with job_start
  // keeps its ports off the scan and detection paths.
  always_ff @(posedge clk) begin
    if (job_start && (phase == PHASE_IDLE)) begin
      job_d <= cfg_d;
      job_threshold <= cfg_threshold;
    end
  end

  // GATE ENABLES
  // A unit's gate stays open two cycles past its phase, so that its done pulse and last
  // writes are clocked out before the clock stops. Reset opens every gate. The covariance
  // banks are open in the select and scan phases too, because they hold copies of two
  // selected columns.
  logic [7:0] wanted;
  logic [7:0] wanted_1;
  logic [7:0] wanted_2;
  logic [7:0] open;

  always_comb begin
    wanted = '0;
    case (phase)
      PHASE_COVARIANCE: wanted = 8'b0110_0111;
      PHASE_JACOBI:     wanted = 8'b0110_0110;
      PHASE_SELECT:     wanted = 8'b0110_1010;
      PHASE_SCAN:       wanted = 8'b1110_1100;
      PHASE_DETECT:     wanted = 8'b1001_0000;
      default:          wanted = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wanted_1 <= '1;
      wanted_2 <= '1;
    end else begin
      wanted_1 <= wanted;
      wanted_2 <= wanted_1;
    end
  end

  assign open = wanted | wanted_1 | wanted_2 | {8{!rst_n}};

  assign cov_clock_enable = open[0];
  assign jacobi_clock_enable = open[1];
  assign array_clock_enable = open[2];
  assign scan_clock_enable = open[3];
  assign detect_clock_enable = open[4];
  assign cov_memory_clock_enable = open[5];
  assign eig_memory_clock_enable = open[6];
  assign scan_memory_clock_enable = open[7];

endmodule
