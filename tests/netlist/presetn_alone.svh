  // PRESETN ALONE
  // A forced power-down. presetn falls in a low phase of clk and is held for
  // the minimum length. pmic_req keeps its value while presetn is low, and
  // the configuration, POWER and the interrupt registers read their reset
  // values after the release, while the statistics keep their counts. The
  // solver reset that follows belongs to the power-up after the forced off,
  // in which the job that was running is repeated first.
  bit   presetn_hold = 1'b0;
  logic presetn_pmic_kept;

  always @(pmic_req) begin
    if (presetn_hold && pmic_req !== presetn_pmic_kept)
      fail($sformatf("pmic_req changed to %b while presetn alone was low", pmic_req));
  end

  task automatic presetn_alone(input string label, input int results_before);
    string when;
    when = $sformatf("after %s", label);
    @(negedge clk);
    #0.2;
    expect_solver_reset($sformatf("power-up after %s", label));
    $display("%t  %s: presetn falls, pmic_req %b", $realtime, label, pmic_req);
    presetn_pmic_kept = pmic_req;
    presetn_hold = 1'b1;
    presetn = 1'b0;
    repeat (RESET_EDGES) @(posedge pclk);
    #1.0;
    presetn_hold = 1'b0;
    presetn = 1'b1;
    $display("%t  %s: presetn released", $realtime, label);
    expect_register("CONFIG", CONFIG, '1, 32'd1, when);
    expect_register("THRESHOLD", THRESHOLD, '1, 32'd0, when);
    expect_register("POWER", POWER, '1, 32'd1, when);
    expect_register("IRQ_ENABLE", IRQ_ENABLE, '1, 32'd0, when);
    expect_register("IRQ_STATUS", IRQ_STATUS, RESULT_IRQ | DROPPED_IRQ | REPEATED_IRQ, 32'd0, when);
    expect_register("RESULTS", RESULTS, '1, 32'(results_before), when);
    show_register_reads(when);
  endtask
