// APB registers of the engine: configuration, power control, interrupts and statistics.
module toa_regs (
  input  logic        pclk,
  input  logic        pclk_presetn,
  input  logic        pclk_rst_n,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        clk_presetn,
  input  logic        test_mode,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Power sequencer
  output logic        power_enable,
  input  logic [5:0]  power_status,
  input  logic        power_done,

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
  input  logic        stats_update,

  output logic        irq
);

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_CONFIG = 12'h000;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_POWER = 12'h00c;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDRESS_LATENCY_LAST = 12'h020;
  localparam logic [11:0] ADDRESS_LATENCY_MAX = 12'h024;
  localparam logic [11:0] ADDRESS_CYCLES_COVARIANCE = 12'h030;
  localparam logic [11:0] ADDRESS_CYCLES_JACOBI = 12'h034;
  localparam logic [11:0] ADDRESS_CYCLES_SELECT = 12'h038;
  localparam logic [11:0] ADDRESS_CYCLES_SCAN = 12'h03c;
  localparam logic [11:0] ADDRESS_CYCLES_DETECT = 12'h040;
  localparam logic [11:0] ADDRESS_RESULTS = 12'h050;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h054;
  localparam logic [11:0] ADDRESS_REPEATED = 12'h058;

  typedef enum logic [1:0] {
    IDLE,
    CONFIG_WRITE,
    CONFIG_WAIT,
    CORE_READ
  } state_t;

  state_t      state;
  logic        crossing_rst_n;

  logic [2:0]  config_d;
  logic [31:0] config_threshold;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic        irq_line;

  logic        config_request;
  logic        config_acknowledge;
  logic        config_acknowledge_seen;
  logic        config_pending;
  logic        config_idle;
  logic        config_commit;
  logic        config_resend;
  logic        config_done;

  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic        snapshot_acknowledge_seen;
  logic        snapshot_start;
  logic        snapshot_done;
  logic        read_armed;

  logic [15:0] held_results;
  logic [15:0] held_dropped;
  logic [15:0] held_repeated;
  logic [23:0] held_latency_last;
  logic [23:0] held_latency_max;
  logic [15:0] held_cycles_covariance;
  logic [15:0] held_cycles_jacobi;
  logic [15:0] held_cycles_select;
  logic [15:0] held_cycles_scan;
  logic [15:0] held_cycles_detect;
  logic [2:0]  held_events;

  logic        transfer_ready;
  logic        transfer_waits;
  logic        start;
  logic        is_config;
  logic        is_threshold;
  logic        is_local;
  logic        is_core;
  logic        d_legal;
  logic        error;
  logic [31:0] local_data;
  logic [31:0] core_data;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_set;

  // Handshakes, interrupt flags and the interrupt line clear on either reset.
  assign crossing_rst_n = pclk_presetn & pclk_rst_n;

  // DECODE
  assign start = (state == IDLE) & psel & !transfer_ready;
  assign is_config = paddr == ADDRESS_CONFIG;
  assign is_threshold = paddr == ADDRESS_THRESHOLD;
  assign d_legal = (pwdata[2:0] >= 3'd1) & (pwdata[2:0] <= 3'd4);

  always_comb begin
    is_local = 1'b1;
    local_data = 32'd0;
    case (paddr)
      ADDRESS_CONFIG: local_data = {29'd0, config_d};
      ADDRESS_THRESHOLD: local_data = config_threshold;
      ADDRESS_STATUS: local_data = {26'd0, power_status[5:4], power_status[3] & pclk_rst_n, power_status[2:0]};
      ADDRESS_POWER: local_data = {31'd0, power_enable};
      ADDRESS_IRQ_STATUS: local_data = {28'd0, irq_status & {4{pclk_rst_n}}};
      ADDRESS_IRQ_ENABLE: local_data = {28'd0, irq_enable};
      default: is_local = 1'b0;
    endcase
  end

  always_comb begin
    is_core = 1'b1;
    core_data = 32'd0;
    case (paddr)
      ADDRESS_LATENCY_LAST: core_data = {8'd0, held_latency_last};
      ADDRESS_LATENCY_MAX: core_data = {8'd0, held_latency_max};
      ADDRESS_CYCLES_COVARIANCE: core_data = {16'd0, held_cycles_covariance};
      ADDRESS_CYCLES_JACOBI: core_data = {16'd0, held_cycles_jacobi};
      ADDRESS_CYCLES_SELECT: core_data = {16'd0, held_cycles_select};
      ADDRESS_CYCLES_SCAN: core_data = {16'd0, held_cycles_scan};
      ADDRESS_CYCLES_DETECT: core_data = {16'd0, held_cycles_detect};
      ADDRESS_RESULTS: core_data = {16'd0, held_results};
      ADDRESS_DROPPED: core_data = {16'd0, held_dropped};
      ADDRESS_REPEATED: core_data = {16'd0, held_repeated};
      default: is_core = 1'b0;
    endcase
  end

  // Writes need a writable address, and CONFIG a subspace size of 1 to 4. An unaligned address matches nothing.
  always_comb begin
    if (pwrite)
      error = !(is_local & (paddr != ADDRESS_STATUS)) | (is_config & !d_legal);
    else
      error = !(is_local | is_core);
  end

  // TRANSFERS
  // Outputs are registered because the south edge budget leaves no room for a path from paddr to prdata.
  always_ff @(posedge pclk) begin
    if (!pclk_presetn) begin
      state <= IDLE;
      transfer_ready <= 1'b0;
      transfer_waits <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      // A requester that sampled pready just before rst_n gated it has ended the transfer, which its next
      // setup phase or idle cycle shows.
      if (pready | !(psel & penable))
        transfer_ready <= 1'b0;

      case (state)
        IDLE: begin
          if (start)
            transfer_waits <= !error & (pwrite ? is_config | is_threshold : is_core);

          if (start & error) begin
            transfer_ready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
          end else if (start & pwrite & (is_config | is_threshold)) begin
            state <= CONFIG_WRITE;
          end else if (start & !pwrite & is_core) begin
            state <= CORE_READ;
          end else if (start) begin
            transfer_ready <= 1'b1;
            pslverr <= 1'b0;
            prdata <= pwrite ? 32'd0 : local_data;
          end
        end

        CONFIG_WRITE: begin
          if (config_commit)
            state <= CONFIG_WAIT;
        end

        CONFIG_WAIT: begin
          if (config_done) begin
            state <= IDLE;
            transfer_ready <= 1'b1;
            pslverr <= 1'b0;
            prdata <= 32'd0;
          end
        end

        CORE_READ: begin
          if (snapshot_done & read_armed) begin
            state <= IDLE;
            transfer_ready <= 1'b1;
            pslverr <= 1'b0;
            prdata <= core_data;
          end
        end
      endcase
    end
  end

  // The synchronized resets assert at once, so no transfer completes in the cycle presetn begins, and
  // a statistics read or a configuration write waits through rst_n.
  assign pready = transfer_ready & pclk_presetn & (pclk_rst_n | !transfer_waits);

  // LOCAL REGISTERS
  always_ff @(posedge pclk) begin
    if (!pclk_presetn) begin
      config_d <= 3'd1;
      config_threshold <= 32'd0;
      power_enable <= 1'b1;
      irq_enable <= 4'd0;
    end else begin
      if (config_commit & is_config)
        config_d <= pwdata[2:0];
      if (config_commit & is_threshold)
        config_threshold <= pwdata;
      if (start & !error & pwrite & (paddr == ADDRESS_POWER))
        power_enable <= pwdata[0];
      if (start & !error & pwrite & (paddr == ADDRESS_IRQ_ENABLE))
        irq_enable <= pwdata[3:0];
    end
  end

  // INTERRUPTS
  // A new event wins over a clear of the same bit in the same cycle.
  assign irq_clear = {4{start & !error & pwrite & (paddr == ADDRESS_IRQ_STATUS)}} & pwdata[3:0];
  assign irq_set = {power_done, held_events & {3{snapshot_done}}};

  always_ff @(posedge pclk) begin
    if (!crossing_rst_n) begin
      irq_status <= 4'd0;
      irq_line <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_line <= |(irq_status & irq_enable);
    end
  end

  // CONFIGURATION HANDSHAKE
  // The held values may change only while the request is low, and a write waits for the acknowledge.
  // After a reset the registers are sent once without a write, because the copy was cleared.
  toa_sync u_config_sync (
    .clk   (pclk),
    .rst_n (crossing_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_seen)
  );

  assign config_idle = !config_request & !config_acknowledge_seen;
  assign config_commit = (state == CONFIG_WRITE) & config_idle;
  assign config_resend = config_idle & config_pending & (state != CONFIG_WRITE);
  assign config_done = config_request & config_acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (!crossing_rst_n) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
    end else if (config_commit | config_resend) begin
      config_request <= 1'b1;
      config_pending <= 1'b0;
    end else if (config_done) begin
      config_request <= 1'b0;
    end
  end

  // SNAPSHOT HANDSHAKE
  // Snapshots run back to back. A read waits for one whose request rose after the read began.
  toa_sync u_snapshot_sync (
    .clk   (pclk),
    .rst_n (crossing_rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_seen)
  );

  assign snapshot_start = !snapshot_request & !snapshot_acknowledge_seen;
  assign snapshot_done = snapshot_request & snapshot_acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (!crossing_rst_n)
      snapshot_request <= 1'b0;
    else if (snapshot_start)
      snapshot_request <= 1'b1;
    else if (snapshot_done)
      snapshot_request <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (!crossing_rst_n)
      read_armed <= 1'b0;
    else if (state != CORE_READ)
      read_armed <= 1'b0;
    else if (snapshot_start)
      read_armed <= 1'b1;
  end

  // CORE CLOCK SIDE
  toa_regs_core u_core (
    .clk                    (clk),
    .clk_rst_n              (clk_rst_n),
    .clk_presetn            (clk_presetn),
    .test_mode              (test_mode),
    .config_request         (config_request),
    .config_d               (config_d),
    .config_threshold       (config_threshold),
    .config_acknowledge     (config_acknowledge),
    .snapshot_request       (snapshot_request),
    .snapshot_acknowledge   (snapshot_acknowledge),
    .held_results           (held_results),
    .held_dropped           (held_dropped),
    .held_repeated          (held_repeated),
    .held_latency_last      (held_latency_last),
    .held_latency_max       (held_latency_max),
    .held_cycles_covariance (held_cycles_covariance),
    .held_cycles_jacobi     (held_cycles_jacobi),
    .held_cycles_select     (held_cycles_select),
    .held_cycles_scan       (held_cycles_scan),
    .held_cycles_detect     (held_cycles_detect),
    .held_events            (held_events),
    .irq_line               (irq_line),
    .irq                    (irq),
    .cfg_d                  (cfg_d),
    .cfg_threshold          (cfg_threshold),
    .cfg_valid              (cfg_valid),
    .result_taken           (result_taken),
    .measurement_dropped    (measurement_dropped),
    .job_repeated           (job_repeated),
    .latency                (latency),
    .cycles_covariance      (cycles_covariance),
    .cycles_jacobi          (cycles_jacobi),
    .cycles_select          (cycles_select),
    .cycles_scan            (cycles_scan),
    .cycles_detect          (cycles_detect),
    .stats_update           (stats_update)
  );

endmodule
