  // ISOLATION ENABLE
  // The enable is read at the output of u_iso_gate and at every cell input
  // that it reaches through buffers and inverters, each in the enable's own
  // polarity, and sampled in every low phase of clk from the first edge of
  // the power-on reset. It must be known at every input, and it must be 1
  // whenever the solver reset is asserted,
  // which covers every stretch with VDD_SR off. While it is 1, every clamp
  // (each cell that a solver output reaches) must give 0. It changes only at
  // a clk edge. It rises one edge before the solver reset falls in a
  // power-down, and at the edge at which the reset falls when a reset port
  // causes it, which for presetn alone is the third edge after presetn falls
  // (two synchronizer flops, then the sequencer's own). It falls one edge
  // after the solver reset is released. The bench names a power-down with
  // note_power_down and the states that its run must visit in
  // isolation_states_expected.
  `include "isolation_pins.svh"

  localparam int ISOLATION_STATES = 8;
  localparam int VDD_SR_OFF = 0;
  localparam int SOLVER_RESET = 1;
  localparam int ISOLATION_RELEASE = 2;
  localparam int SOLVER_AVAILABLE = 3;
  localparam int POWER_DOWN = 4;
  localparam int PRESETN_ALONE = 5;
  localparam int RST_N_ALONE = 6;
  localparam int BOTH_RESETS = 7;
  localparam int PRESETN_ISOLATION_EDGE = 3;
  localparam int ISOLATION_WAIT_EDGES = 8;    // before a missing release or solver reset is reported

  string isolation_state_names [ISOLATION_STATES] = '{"VDD_SR off", "solver reset", "release", "available",
                                                       "power-down", "presetn alone", "rst_n alone", "both resets"};
  int                        isolation_samples [ISOLATION_STATES] = '{default: 0};
  bit [ISOLATION_STATES-1:0] isolation_states_expected = '0;

  int      isolation_edges = 0;
  realtime isolation_edge_time = 0.0;
  logic    isolation_before = 1'bx;
  logic    solver_reset_before = 1'bx;
  int      isolation_rise_edge = -1;      // rose, solver reset not yet fallen
  int      solver_release_edge = -1;      // solver reset released, isolation not yet
  int      isolation_lead = 0;            // edges from the rise to the solver reset's fall
  int      presetn_fall_edge = -1;
  bit      power_down_requested = 1'b0;
  bit      isolation_pins_reported = 1'b0;
  bit      clamps_reported = 1'b0;
  bit      isolation_reset_reported = 1'b0;
  bit      isolation_release_reported = 1'b0;
  bit      isolation_change_reported = 1'b0;

  function automatic void note_power_down();
    power_down_requested = 1'b1;
    isolation_lead = 1;
  endfunction

  always @(posedge clk) begin
    isolation_edges++;
    isolation_edge_time = $realtime;
  end

  always @(negedge presetn) begin
    if (rst_n === 1'b1 && isolation_pins[0] === 1'b0)
      presetn_fall_edge = isolation_edges;
  end

  always @(posedge presetn) begin
    if (presetn_fall_edge >= 0)
      fail("isolation did not rise while presetn alone was low");
    presetn_fall_edge = -1;
  end

  always @(isolation_pins) begin
    if (isolation_edges > 0 && $realtime != isolation_edge_time && !isolation_change_reported) begin
      fail($sformatf("isolation enable changed %0.3f ns after clk edge %0d", $realtime - isolation_edge_time,
                     isolation_edges));
      isolation_change_reported = 1'b1;
    end
  end

  task automatic isolation_rose_with_reset(input int lead);
    if (lead != isolation_lead)
      fail($sformatf("isolation rose %0d clk edges before the solver reset fell%s, not %0d", lead,
                     power_down_requested ? " in a power-down" : "", isolation_lead));
    isolation_rise_edge = -1;
    power_down_requested = 1'b0;
    isolation_lead = 0;
  endtask

  always @(negedge clk) begin
    logic isolation;
    logic solver_reset;
    int   state;
    int   first;
    int   count;
    isolation = isolation_pins[0];
    solver_reset = dut.u_solver.rst_n;

    // Known at every input, reported once in a run
    if (!isolation_pins_reported && $isunknown(isolation_pins)) begin
      first = -1;
      count = 0;
      for (int index = 0; index < ISOLATION_PINS; index++) begin
        if ($isunknown(isolation_pins[index])) begin
          count++;
          if (first < 0)
            first = index;
        end
      end
      fail($sformatf("isolation enable %b at %s%s after clk edge %0d", isolation_pins[first],
                     isolation_pin_names[first], count > 1 ? $sformatf(" and %0d more inputs", count - 1) : "",
                     isolation_edges));
      isolation_pins_reported = 1'b1;
    end

    // Clamps at 0 while isolated, once for each stretch of isolation
    if (isolation !== 1'b1) begin
      clamps_reported = 1'b0;
    end else if (!clamps_reported && clamp_outputs !== '0) begin
      first = -1;
      count = 0;
      for (int index = 0; index < CLAMP_OUTPUTS; index++) begin
        if (clamp_outputs[index] !== 1'b0) begin
          count++;
          if (first < 0)
            first = index;
        end
      end
      fail($sformatf("clamp %s gives %b%s with the isolation enable 1 after clk edge %0d", clamp_names[first],
                     clamp_outputs[first], count > 1 ? $sformatf(", and %0d more clamps not 0", count - 1) : "",
                     isolation_edges));
      clamps_reported = 1'b1;
    end

    // Rises and falls against the solver reset
    if (!$isunknown({isolation_before, solver_reset_before, isolation, solver_reset})) begin
      if (isolation_before == 1'b0 && isolation == 1'b1) begin
        if (presetn_fall_edge >= 0 && isolation_edges - presetn_fall_edge != PRESETN_ISOLATION_EDGE)
          fail($sformatf("isolation rose at clk edge %0d after presetn fell, not %0d",
                         isolation_edges - presetn_fall_edge, PRESETN_ISOLATION_EDGE));
        presetn_fall_edge = -1;
        if (solver_reset == 1'b1)
          isolation_rise_edge = isolation_edges;
        else if (solver_reset_before == 1'b1)
          isolation_rose_with_reset(0);
      end
      if (solver_reset_before == 1'b1 && solver_reset == 1'b0 && isolation_rise_edge >= 0)
        isolation_rose_with_reset(isolation_edges - isolation_rise_edge);
      if (solver_reset_before == 1'b0 && solver_reset == 1'b1) begin
        solver_release_edge = isolation_edges;
        isolation_release_reported = 1'b0;
      end
      if (isolation_before == 1'b1 && isolation == 1'b0) begin
        if (isolation_rise_edge >= 0)
          fail($sformatf("isolation rose at clk edge %0d and fell at %0d with no solver reset", isolation_rise_edge,
                         isolation_edges));
        else if (solver_release_edge < 0)
          fail($sformatf("isolation released at clk edge %0d with no solver reset release before it",
                         isolation_edges));
        else if (isolation_edges - solver_release_edge != 1)
          fail($sformatf("isolation released %0d clk edges after the solver reset, not 1",
                         isolation_edges - solver_release_edge));
        isolation_rise_edge = -1;
        solver_release_edge = -1;
      end
    end
    if (isolation_rise_edge >= 0 && isolation_edges - isolation_rise_edge >= ISOLATION_WAIT_EDGES) begin
      fail($sformatf("isolation rose at clk edge %0d with no solver reset after it", isolation_rise_edge));
      isolation_rise_edge = -1;
    end
    if (solver_release_edge >= 0 && isolation === 1'b1 && !isolation_release_reported &&
        isolation_edges - solver_release_edge >= ISOLATION_WAIT_EDGES) begin
      fail($sformatf("isolation still %b %0d clk edges after the solver reset was released", isolation,
                     isolation_edges - solver_release_edge));
      isolation_release_reported = 1'b1;
    end

    // Power state, as the ports and the solver reset show it
    if (rst_n !== 1'b1 && presetn !== 1'b1)
      state = BOTH_RESETS;
    else if (rst_n !== 1'b1)
      state = RST_N_ALONE;
    else if (presetn !== 1'b1)
      state = PRESETN_ALONE;
    else if (pmic_ack !== 1'b1)
      state = VDD_SR_OFF;
    else if (solver_reset !== 1'b1)
      state = SOLVER_RESET;
    else if (solver_release_edge >= 0)
      state = ISOLATION_RELEASE;
    else if (power_down_requested)
      state = POWER_DOWN;
    else
      state = SOLVER_AVAILABLE;
    isolation_samples[state]++;

    if (solver_reset === 1'b1)
      isolation_reset_reported = 1'b0;
    else if (isolation !== 1'b1 && !isolation_reset_reported) begin
      fail($sformatf("isolation enable %b with the solver reset asserted after clk edge %0d (%s)", isolation,
                     isolation_edges, isolation_state_names[state]));
      isolation_reset_reported = 1'b1;
    end

    isolation_before = isolation;
    solver_reset_before = solver_reset;
  end

  // A STATUS read that shows the solver ready
  task automatic check_isolation_ready(input logic [31:0] status);
    if (status[3] === 1'b1 && isolation_pins[0] !== 1'b0)
      fail($sformatf("STATUS 0x%02h shows the solver ready with the isolation enable %b", status, isolation_pins[0]));
  endtask

  task automatic report_isolation();
    string text = "";
    int    total = 0;
    for (int state = 0; state < ISOLATION_STATES; state++) begin
      total += isolation_samples[state];
      text = {text, state == 0 ? "" : ", ", $sformatf("%s %0d", isolation_state_names[state],
                                                     isolation_samples[state])};
    end
    $display("isolation enable at %0d inputs sampled at %0d clk edges: %s", ISOLATION_PINS, total, text);
    for (int state = 0; state < ISOLATION_STATES; state++) begin
      if (isolation_states_expected[state] && isolation_samples[state] == 0)
        fail($sformatf("isolation enable never sampled in the %s state", isolation_state_names[state]));
    end
  endtask
