// Core clock half of the register block: configuration copy, counters, snapshot and interrupt line.
module toa_regs_core (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        clk_presetn,
  input  logic        test_mode,

  // Configuration from the APB clock, held while the request is high
  input  logic        config_request,
  input  logic [2:0]  config_d,
  input  logic [31:0] config_threshold,
  output logic        config_acknowledge,

  // Snapshot to the APB clock, held while the acknowledge is high
  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  output logic [15:0] held_results,
  output logic [15:0] held_dropped,
  output logic [15:0] held_repeated,
  output logic [23:0] held_latency_last,
  output logic [23:0] held_latency_max,
  output logic [15:0] held_cycles_covariance,
  output logic [15:0] held_cycles_jacobi,
  output logic [15:0] held_cycles_select,
  output logic [15:0] held_cycles_scan,
  output logic [15:0] held_cycles_detect,
  output logic [2:0]  held_events,          // result, dropped, repeated since the last snapshot

  // Interrupt
  input  logic        irq_line,             // pclk flop
  output logic        irq,

  // Job control
  output logic [2:0]  cfg_d,
  output logic [31:0] cfg_threshold,
  output logic        cfg_valid,

  // Events and statistics
  input  logic        result_taken,
  input  logic        measurement_dropped,
  input  logic        job_repeated,
  input  logic [23:0] latency,
  input  logic [15:0] cycles_covariance,
  input  logic [15:0] cycles_jacobi,
  input  logic [15:0] cycles_select,
  input  logic [15:0] cycles_scan,
  input  logic [15:0] cycles_detect,
  input  logic        stats_update
);

  logic        reset_n;
  logic        config_seen;
  logic        snapshot_seen;
  logic [15:0] results;
  logic [15:0] dropped;
  logic [15:0] repeated;
  logic [23:0] latency_max;
  logic [2:0]  events;
  logic [2:0]  pending_events;
  logic        capture;

  // Handshakes and event flags clear on either reset. The counters describe the data path and clear on rst_n
  // only, and the held values on presetn only.
  assign reset_n = clk_rst_n & clk_presetn;

  // SYNCHRONIZERS
  toa_sync u_config_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (config_request),
    .q     (config_seen)
  );

  toa_sync u_snapshot_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (snapshot_request),
    .q     (snapshot_seen)
  );

  toa_sync u_irq_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (irq_line),
    .q     (irq)
  );

  // CLOCK GATES
  // The configuration copy, each counter and the snapshot load only on their own events, so each
  // takes its clock through a gate.
  logic config_clk;
  logic snapshot_clk;
  logic results_clk;
  logic dropped_clk;
  logic repeated_clk;
  logic latency_clk;
  logic config_load;
  logic snapshot_load;
  logic results_load;
  logic dropped_load;
  logic repeated_load;
  logic latency_load;

  assign config_load = (config_seen & !config_acknowledge) | !reset_n;
  assign snapshot_load = capture | !clk_presetn;
  assign results_load = result_taken | !clk_rst_n;
  assign dropped_load = measurement_dropped | !clk_rst_n;
  assign repeated_load = job_repeated | !clk_rst_n;
  assign latency_load = stats_update | !clk_rst_n;

  toa_clock_gate u_config_clock_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  toa_clock_gate u_snapshot_clock_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  toa_clock_gate u_results_clock_gate (
    .clk         (clk),
    .enable      (results_load),
    .test_enable (test_mode),
    .gated_clk   (results_clk)
  );

  toa_clock_gate u_dropped_clock_gate (
    .clk         (clk),
    .enable      (dropped_load),
    .test_enable (test_mode),
    .gated_clk   (dropped_clk)
  );

  toa_clock_gate u_repeated_clock_gate (
    .clk         (clk),
    .enable      (repeated_load),
    .test_enable (test_mode),
    .gated_clk   (repeated_clk)
  );

  toa_clock_gate u_latency_clock_gate (
    .clk         (clk),
    .enable      (latency_load),
    .test_enable (test_mode),
    .gated_clk   (latency_clk)
  );

  // CONFIGURATION COPY
  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      cfg_d <= 3'd1;
      cfg_threshold <= 32'd0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_d <= config_d;
      cfg_threshold <= config_threshold;
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      config_acknowledge <= 1'b0;
    else if (config_seen & !config_acknowledge)
      config_acknowledge <= 1'b1;
    else if (!config_seen)
      config_acknowledge <= 1'b0;
  end

  // COUNTERS
  always_ff @(posedge results_clk) begin
    if (!clk_rst_n)
      results <= 16'd0;
    else
      results <= results + 16'd1;
  end

  always_ff @(posedge dropped_clk) begin
    if (!clk_rst_n)
      dropped <= 16'd0;
    else
      dropped <= dropped + 16'd1;
  end

  always_ff @(posedge repeated_clk) begin
    if (!clk_rst_n)
      repeated <= 16'd0;
    else
      repeated <= repeated + 16'd1;
  end

  always_ff @(posedge latency_clk) begin
    if (!clk_rst_n)
      latency_max <= 24'd0;
    else if (latency > latency_max)
      latency_max <= latency;
  end

  // EVENT FLAGS
  // An event of the capture cycle goes to the next snapshot, like its count.
  assign events = {job_repeated, measurement_dropped, result_taken};

  always_ff @(posedge clk) begin
    if (!reset_n)
      pending_events <= 3'd0;
    else if (capture)
      pending_events <= events;
    else
      pending_events <= pending_events | events;
  end

  // SNAPSHOT
  // No capture in the cycle the maximum catches up with a new last latency.
  assign capture = snapshot_seen & !snapshot_acknowledge & !stats_update;

  always_ff @(posedge clk) begin
    if (!reset_n)
      snapshot_acknowledge <= 1'b0;
    else if (capture)
      snapshot_acknowledge <= 1'b1;
    else if (!snapshot_seen)
      snapshot_acknowledge <= 1'b0;
  end

  // The held values change only at a capture, so that a read on pclk can load them at any edge of rst_n.
  always_ff @(posedge snapshot_clk) begin
    if (!clk_presetn) begin
      held_results <= 16'd0;
      held_dropped <= 16'd0;
      held_repeated <= 16'd0;
      held_latency_last <= 24'd0;
      held_latency_max <= 24'd0;
      held_cycles_covariance <= 16'd0;
      held_cycles_jacobi <= 16'd0;
      held_cycles_select <= 16'd0;
      held_cycles_scan <= 16'd0;
      held_cycles_detect <= 16'd0;
      held_events <= 3'd0;
    end else begin
      held_results <= results;
      held_dropped <= dropped;
      held_repeated <= repeated;
      held_latency_last <= latency;
      held_latency_max <= latency_max;
      held_cycles_covariance <= cycles_covariance;
      held_cycles_jacobi <= cycles_jacobi;
      held_cycles_select <= cycles_select;
      held_cycles_scan <= cycles_scan;
      held_cycles_detect <= cycles_detect;
      held_events <= pending_events;
    end
  end

endmodule
