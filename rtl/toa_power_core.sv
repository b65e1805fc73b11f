// Solver reset, isolation, clock gate and availability on the core clock, following the sequencer's request.
module toa_power_core #(
  parameter int RESET_CYCLES = 16
) (
  input  logic clk,
  input  logic clk_rst_n,
  input  logic clk_presetn,
  input  logic test_mode,

  // Sequencer handshake
  input  logic power_request,         // pclk flop
  output logic power_acknowledge,

  // Job control and result register
  input  logic config_valid,
  input  logic quiescent,
  input  logic solver_clock_request,
  output logic job_allowed,
  output logic solver_available,

  // Solver controls
  output logic solver_rst_n,
  output logic solver_clock_enable,
  output logic isolate
);

  typedef enum logic [2:0] {
    DOWN,
    RAMP,
    RELEASE,
    OPEN,
    ACTIVE,
    STOP,
    ISOLATE,
    CLOSE
  } state_t;

  state_t     state;
  logic [4:0] count;
  logic       reset_n;
  logic       request_seen;
  logic       allowed;
  logic       solver_reset_n;
  logic       clock_force;
  logic       isolation;

  // Either reset clears this half, so both halves of the handshake start from zero together.
  assign reset_n = clk_rst_n & clk_presetn;

  toa_sync u_request_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (power_request),
    .q     (request_seen)
  );

  // CLOCK GATE
  // The sequence waits in DOWN and ACTIVE for the request to change, with its clock stopped.
  logic sequence_clk;
  logic waiting;
  logic sequence_load;

  assign waiting = ((state == DOWN) & !request_seen) | ((state == ACTIVE) & request_seen);
  assign sequence_load = !waiting | !reset_n;

  toa_clock_gate u_sequence_clock_gate (
    .clk         (clk),
    .enable      (sequence_load),
    .test_enable (test_mode),
    .gated_clk   (sequence_clk)
  );

  // SEQUENCE
  always_ff @(posedge sequence_clk) begin
    if (!reset_n) begin
      state <= DOWN;
      count <= 5'd0;
      allowed <= 1'b0;
      solver_available <= 1'b0;
      isolation <= 1'b1;
      clock_force <= 1'b0;
      solver_reset_n <= 1'b0;
      power_acknowledge <= 1'b0;
    end else begin
      case (state)
        DOWN: begin
          if (request_seen) begin
            state <= RAMP;
            count <= 5'd0;
            clock_force <= 1'b1;
          end
        end

        // The count runs past RESET_CYCLES by the edges that the root and unit gates take to open.
        RAMP: begin
          if (!request_seen) begin
            state <= CLOSE;
          end else if (count == 5'(RESET_CYCLES + 1)) begin
            state <= RELEASE;
            solver_reset_n <= 1'b1;
          end else begin
            count <= count + 5'd1;
          end
        end

        RELEASE: begin
          state <= OPEN;
          isolation <= 1'b0;
          clock_force <= 1'b0;
        end

        OPEN: begin
          state <= ACTIVE;
          allowed <= 1'b1;
          solver_available <= 1'b1;
          power_acknowledge <= 1'b1;
        end

        ACTIVE: begin
          if (!request_seen) begin
            state <= STOP;
            allowed <= 1'b0;
          end
        end

        // A job taken in the cycle before the stop is already busy here, so quiescent covers it.
        STOP: begin
          if (quiescent) begin
            state <= ISOLATE;
            solver_available <= 1'b0;
          end
        end

        ISOLATE: begin
          state <= CLOSE;
          isolation <= 1'b1;
        end

        CLOSE: begin
          state <= DOWN;
          clock_force <= 1'b0;
          solver_reset_n <= 1'b0;
          power_acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // OUTPUTS
  assign job_allowed = allowed & config_valid;
  // rst_n reaches the solver reset at once through the synchronizer's asynchronous clear, so the solver
  // is held from the first instant of a reset, before the sequencer's register has seen a clock edge.
  assign solver_rst_n = (solver_reset_n & clk_rst_n) | test_mode;
  assign isolate = isolation & ~test_mode;

  // Once out of reset the solver's clock runs only while job control asks for it.
  assign solver_clock_enable = clock_force | (solver_reset_n & solver_clock_request);

endmodule
