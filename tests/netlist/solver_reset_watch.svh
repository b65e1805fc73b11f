  // SOLVER RESET
  // Each solver reset is counted in clean rising edges of the solver clock.
  // The sequencer releases it at the 18th edge once rst_n is high. The
  // solver's reset stage takes it at edge 1 and its units at edge 2, so every
  // SRAM enable is low after edge 2, and no SRAM clock may leave 0 from edge 3
  // until the release. The solver clock comes from an always-on gate, which
  // the power-on reset clears within its first 3 clk edges, so the clock may
  // be unknown only before then. The bench names each reset that it causes
  // with expect_solver_reset, and a reset that nothing caused is a fault.
  `include "solver_sram_clocks.svh"

  localparam int SOLVER_RESET_EDGES = 18;
  localparam int SRAM_WATCH_EDGE = 3;
  localparam int CLOCK_KNOWN_EDGE = 3;    // of clk in the power-on reset

  logic  solver_clock_before = 1'b0;
  logic  reset_in_low_phase = 1'bx;     // solver reset while its clock is low
  string solver_reset_labels [$];       // caused and not yet seen
  string reset_label;
  bit    in_solver_reset = 1'b0;
  bit    sram_watch = 1'b0;
  int    solver_resets = 0;
  int    solver_releases = 0;
  int    reset_edges = 0;
  int    edges_in_rst_n = 0;            // edges while the rst_n port was low
  int    unknown_clock_changes = 0;
  int    clock_edges = 0;
  int    flagged_edges [$];
  int    sram_edges_in_reset = 0;
  bit    [SRAM_CLOCKS-1:0] flagged_at_edge = '0;
  bit    [SRAM_CLOCKS-1:0] flagged_in_reset = '0;
  event  watched_edge;

  function automatic void expect_solver_reset(input string label);
    solver_reset_labels.push_back(label);
  endfunction

  function automatic string edge_ranges(input int edges [$]);
    string text = "";
    int first;
    for (int index = 0; index < edges.size(); index++) begin
      if (index == 0 || edges[index] != edges[index - 1] + 1)
        first = edges[index];
      if (index == edges.size() - 1 || edges[index + 1] != edges[index] + 1)
        text = {text, text == "" ? "" : ", ", first == edges[index] ? $sformatf("%0d", first) :
                $sformatf("%0d-%0d", first, edges[index])};
    end
    return text;
  endfunction

  function automatic string clock_list(input bit [SRAM_CLOCKS-1:0] clocks);
    string text = "";
    string group = "";
    for (int index = 0; index < SRAM_CLOCKS; index++) begin
      if (clocks[index]) begin
        if (sram_clock_groups[index] != group)
          text = {text, group == "" ? "" : "), ", sram_clock_groups[index], " ("};
        else
          text = {text, ", "};
        group = sram_clock_groups[index];
        text = {text, sram_clock_names[index]};
      end
    end
    return group == "" ? text : {text, ")"};
  endfunction

  task automatic check_sram_clocks(input string when);
    bit [SRAM_CLOCKS-1:0] open_clocks = '0;
    for (int index = 0; index < SRAM_CLOCKS; index++) begin
      if (sram_clocks[index] !== 1'b0 && !flagged_at_edge[index])
        open_clocks[index] = 1'b1;
    end
    if (open_clocks != '0) begin
      if (flagged_at_edge == '0) begin
        flagged_edges.push_back(reset_edges);
        sram_edges_in_reset++;
      end
      flagged_at_edge |= open_clocks;
      flagged_in_reset |= open_clocks;
      $display("%t  SRAM CLOCK IN RESET: %s edge %0d, %s: %s", $realtime, reset_label, reset_edges, when,
               clock_list(open_clocks));
    end
  endtask

  task automatic open_solver_reset();
    in_solver_reset = 1'b1;
    solver_resets++;
    if (solver_reset_labels.size() != 0) begin
      reset_label = solver_reset_labels.pop_front();
    end else begin
      reset_label = $sformatf("solver reset %0d", solver_resets);
      fail($sformatf("%s began with no power-up or rst_n to cause it", reset_label));
    end
    reset_edges = 0;
    edges_in_rst_n = 0;
    flagged_edges.delete();
    flagged_in_reset = '0;
  endtask

  task automatic close_solver_reset();
    string summary;
    int    edges_after = reset_edges - edges_in_rst_n;
    in_solver_reset = 1'b0;
    sram_watch = 1'b0;
    solver_releases++;
    summary = $sformatf("%s: %0d edges", reset_label, reset_edges);
    if (edges_in_rst_n != 0)
      summary = {summary, $sformatf(" (%0d while rst_n was low, %0d after)", edges_in_rst_n, edges_after)};
    summary = {summary, $sformatf(", SRAM clocks watched from edge %0d", SRAM_WATCH_EDGE)};
    if (unknown_clock_changes != 0)
      summary = {summary, $sformatf(", unknown clock changes before edge 1: %0d", unknown_clock_changes)};
    unknown_clock_changes = 0;
    $display("%t  %s", $realtime, summary);
    if (edges_after != SOLVER_RESET_EDGES)
      fail($sformatf("the %s was released after %0d edges with rst_n high, not %0d", reset_label, edges_after,
                     SOLVER_RESET_EDGES));
    if (flagged_edges.size() != 0)
      fail($sformatf("a solver SRAM clock was not 0 in the %s at edges %s: %s", reset_label,
                     edge_ranges(flagged_edges), clock_list(flagged_in_reset)));
  endtask

  always @(posedge clk)
    clock_edges++;

  // The reset is taken from the low phase before each edge, since the edge
  // that releases it also changes it in the same time step.
  always @(dut.u_solver.rst_n or negedge dut.u_solver.clk) begin
    if (dut.u_solver.clk === 1'b0) begin
      reset_in_low_phase = dut.u_solver.rst_n;
      if (reset_in_low_phase === 1'b1 && in_solver_reset)
        close_solver_reset();
    end
  end

  always @(dut.u_solver.clk) begin
    if (solver_clock_before === 1'b0 && dut.u_solver.clk === 1'b1) begin
      if (reset_in_low_phase === 1'b0) begin
        if (!in_solver_reset)
          open_solver_reset();
        reset_edges++;
        if (rst_n !== 1'b1)
          edges_in_rst_n++;
        flagged_at_edge = '0;
        if (reset_edges >= SRAM_WATCH_EDGE) begin
          sram_watch = 1'b1;
          -> watched_edge;
        end
      end else if (reset_in_low_phase !== 1'b1) begin
        fail($sformatf("solver reset %b at a solver clock edge", reset_in_low_phase));
      end
    end else if ($isunknown(dut.u_solver.clk) || $isunknown(solver_clock_before)) begin
      if (in_solver_reset && reset_edges > 0)
        fail($sformatf("solver clock %b in the %s after edge %0d", dut.u_solver.clk, reset_label, reset_edges));
      else if (clock_edges > CLOCK_KNOWN_EDGE)
        fail($sformatf("solver clock %b after clk edge %0d of the power-on reset", dut.u_solver.clk,
                       CLOCK_KNOWN_EDGE));
      else
        unknown_clock_changes++;
    end
    solver_clock_before = dut.u_solver.clk;
  end

  // Sampled after each watched edge, and on every change between edges.
  always @(watched_edge) begin
    #0.1;
    if (sram_watch)
      check_sram_clocks("sampled 0.1 ns after the edge");
  end

  always @(sram_clocks) begin
    if (sram_watch)
      check_sram_clocks("on a change");
  end

  // STATUS shows the solver ready only after its reset has been released.
  task automatic check_solver_released(input string what);
    if (in_solver_reset)
      fail($sformatf("%s with the %s not released after %0d edges", what, reset_label, reset_edges));
    else if (solver_reset_labels.size() != 0)
      fail($sformatf("%s, but the %s never began", what, solver_reset_labels[0]));
  endtask

  task automatic report_solver_resets();
    $display("solver resets watched: %0d, SRAM clock edges from edge %0d of a reset: %0d", solver_resets,
             SRAM_WATCH_EDGE, sram_edges_in_reset);
    check_solver_released("at the end");
  endtask
