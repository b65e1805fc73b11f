// Power sequencer of the solver rail, with the PMIC handshake on the APB clock.
module toa_power (
  input  logic       pclk,
  input  logic       pclk_presetn,
  input  logic       pclk_rst_n,
  input  logic       clk,
  input  logic       clk_rst_n,
  input  logic       clk_presetn,
  input  logic       test_mode,

  // PMIC
  input  logic       pmic_ack,
  output logic       pmic_req,

  // Registers
  input  logic       power_enable,
  output logic [5:0] power_status,
  output logic       power_done,

  // Job control and result register
  input  logic       config_valid,
  input  logic       quiescent,
  input  logic       solver_clock_request,
  output logic       job_allowed,
  output logic       solver_available,

  // Solver controls
  output logic       solver_rst_n,
  output logic       solver_clock_enable,
  output logic       isolate
);

  typedef enum logic [2:0] {
    OFF = 3'd0,
    ACK_LOW = 3'd1,
    ACK_HIGH = 3'd2,
    UP = 3'd3,
    GOING_DOWN = 3'd4
  } state_t;

  state_t     state;
  logic       crossing_rst_n;
  logic [1:0] settle;
  logic       settled;
  logic       ack_seen;
  logic       solver_up_seen;
  logic       power_request;
  logic       power_acknowledge;
  logic       pmic_request;
  logic       ready;
  logic       up_done;
  logic       down_done;

  // Either reset clears both halves of the handshake with the core clock side.
  assign crossing_rst_n = pclk_presetn & pclk_rst_n;

  // SYNCHRONIZERS
  toa_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_presetn),
    .d     (pmic_ack),
    .q     (ack_seen)
  );

  toa_sync u_up_sync (
    .clk   (pclk),
    .rst_n (crossing_rst_n),
    .d     (power_acknowledge),
    .q     (solver_up_seen)
  );

  // The synchronizers hold their cleared value until they refill, so no decision is taken for three edges
  // after either reset.
  always_ff @(posedge pclk) begin
    if (!crossing_rst_n)
      settle <= 2'd0;
    else if (!settled)
      settle <= settle + 2'd1;
  end

  assign settled = settle == 2'd3;

  // SEQUENCER
  // Both resets together are a power-on reset. presetn alone forces a power-down, and pmic_req holds until the
  // core clock side reports the solver isolated. rst_n alone only pauses the sequencer.
  assign up_done = (state == UP) & solver_up_seen & ~ready;
  assign down_done = (state == GOING_DOWN) & ~solver_up_seen;

  always_ff @(posedge pclk) begin
    if (!pclk_presetn & !pclk_rst_n) begin
      state <= OFF;
      pmic_request <= 1'b0;
    end else if (!pclk_presetn) begin
      state <= GOING_DOWN;
    end else if (settled) begin
      case (state)
        OFF: begin
          if (power_enable)
            state <= ACK_LOW;
        end

        // A stale acknowledge from the last power-down must fall before a new request.
        ACK_LOW: begin
          if (!power_enable) begin
            state <= OFF;
          end else if (!ack_seen) begin
            state <= ACK_HIGH;
            pmic_request <= 1'b1;
          end
        end

        ACK_HIGH: begin
          if (ack_seen & power_enable) begin
            state <= UP;
          end else if (ack_seen) begin
            state <= OFF;
            pmic_request <= 1'b0;
          end
        end

        UP: begin
          if (!power_enable & solver_up_seen)
            state <= GOING_DOWN;
        end

        GOING_DOWN: begin
          if (!solver_up_seen) begin
            state <= OFF;
            pmic_request <= 1'b0;
          end
        end

        default: begin
          state <= GOING_DOWN;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (!crossing_rst_n)
      power_request <= 1'b0;
    else
      power_request <= state == UP;
  end

  // STATUS
  always_ff @(posedge pclk) begin
    if (!crossing_rst_n) begin
      ready <= 1'b0;
      power_done <= 1'b0;
    end else begin
      ready <= settled & (state == UP) & solver_up_seen;
      power_done <= settled & (up_done | down_done);
    end
  end

  assign power_status = {ack_seen, pmic_request, ready, state};
  assign pmic_req = pmic_request | test_mode;

  // CORE CLOCK SIDE
  toa_power_core u_core (
    .clk                  (clk),
    .clk_rst_n            (clk_rst_n),
    .clk_presetn          (clk_presetn),
    .test_mode            (test_mode),
    .power_request        (power_request),
    .power_acknowledge    (power_acknowledge),
    .config_valid         (config_valid),
    .quiescent            (quiescent),
    .solver_clock_request (solver_clock_request),
    .job_allowed          (job_allowed),
    .solver_available     (solver_available),
    .solver_rst_n         (solver_rst_n),
    .solver_clock_enable  (solver_clock_enable),
    .isolate              (isolate)
  );

endmodule
