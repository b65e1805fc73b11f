// Dumps the activity of the design under test in the power windows of the testbench's runs.
module activity_dump;

  localparam int RAIL_OFF_SETTLE_CYCLES = 200;

  string   dump_file = "activity.vcd";
  string   stop_after = "";
  longint  peak_start;
  longint  peak_end;
  longint  idle_start;
  longint  idle_end;
  longint  jacobi_offset;
  longint  off_length;
  realtime jacobi_start;
  realtime scan_start;
  realtime scan_end;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      $fatal(1, "activity_dump: +dump is required");
    void'($value$plusargs("stop_after=%s", stop_after));
    $dumpfile(dump_file);
    $dumpvars(0, toa_tb.dut);
    $dumpoff;

    if ($test$plusargs("idle_only"))
      dump_idle_only();
    else if ($test$plusargs("off_only"))
      dump_rail_off();
    else
      dump_workload();
  end

  final
    $dumpflush;

  // PHASES
  // Every change of the solver's phase port, to place the netlist windows against the RTL's.
  always @(toa_tb.dut.u_solver.phase)
    $display("PHASE %0d at %0d ns", toa_tb.dut.u_solver.phase, longint'($realtime / 1ns));

  task automatic open_window(input string name, input longint start_ns, input longint end_ns);
    $dumpon;
    $display("WINDOW %s %0d %0d", name, start_ns, end_ns);
  endtask

  task automatic close_window(input string name);
    $dumpoff;
    if (stop_after == name) begin
      $dumpflush;
      $display("WINDOW end after %s", name);
      $finish;
    end
  endtask

  // IDLE ONLY
  // The burst_idle test reaches its idle window at about 28 us, so a netlist run dumps that window alone. The test
  // may end before the window does.
  task automatic dump_idle_only();
    if (!$value$plusargs("idle_start_ns=%d", idle_start) || !$value$plusargs("idle_end_ns=%d", idle_end))
      $fatal(1, "activity_dump: +idle_start_ns and +idle_end_ns are required");
    #(idle_start * 1ns);
    open_window("idle", idle_start, idle_end);
    #((idle_end - idle_start) * 1ns);
    $dumpoff;
    $dumpflush;
  endtask

  // RAIL OFF
  // The hold_power test takes VDD_SR down early and then holds the final beat of a measurement for several solve
  // times with the rail still down. The window starts once that beat has waited for RAIL_OFF_SETTLE_CYCLES, and
  // the run fails if pmic_ack rises inside it.
  task automatic dump_rail_off();
    realtime start;
    realtime finish;
    int      held;
    if (!$value$plusargs("off_ns=%d", off_length) || off_length <= 0)
      $fatal(1, "activity_dump: +off_ns is required");
    wait (toa_tb.pmic_ack === 1'b1);
    wait (toa_tb.pmic_ack === 1'b0);
    held = 0;
    while (held < RAIL_OFF_SETTLE_CYCLES) begin
      @(posedge toa_tb.clk);
      if (toa_tb.pmic_ack !== 1'b0)
        $fatal(1, "activity_dump: VDD_SR came up before a final beat was held");
      held = (toa_tb.csi_valid === 1'b1 && toa_tb.csi_ready === 1'b0) ? held + 1 : 0;
    end
    start = $realtime;
    finish = start + off_length * 1ns;
    open_window("off", longint'(start / 1ns), longint'(finish / 1ns));
    while ($realtime + toa_tb.clk_period_ns * 1ns < finish) begin
      @(posedge toa_tb.clk);
      if (toa_tb.pmic_ack !== 1'b0)
        $fatal(1, "activity_dump: VDD_SR came up inside the off window");
    end
    #(finish - $realtime);
    $dumpoff;
    $dumpflush;
    $display("WINDOW end after off");
    $finish;
  endtask

  task automatic dump_workload();
    if (!$value$plusargs("peak_start_ns=%d", peak_start) || !$value$plusargs("peak_end_ns=%d", peak_end))
      $fatal(1, "activity_dump: +peak_start_ns and +peak_end_ns are required");
    if (!$value$plusargs("jacobi_offset_ns=%d", jacobi_offset))
      $fatal(1, "activity_dump: +jacobi_offset_ns is required");
    if (stop_after == "" &&
        (!$value$plusargs("idle_start_ns=%d", idle_start) || !$value$plusargs("idle_end_ns=%d", idle_end)))
      $fatal(1, "activity_dump: +idle_start_ns and +idle_end_ns are required");

    // PEAK
    #(peak_start * 1ns);
    open_window("peak", peak_start, peak_end);
    #((peak_end - peak_start) * 1ns);
    close_window("peak");

    // JACOBI
    // A slice as long as the peak window, from a fixed offset into the Jacobi phase of the same job. The whole
    // phase would give a netlist dump of about 7 GB.
    wait (toa_tb.dut.u_solver.phase == 3'd2);
    @(posedge toa_tb.clk);
    jacobi_start = $realtime;
    #(jacobi_offset * 1ns);
    open_window("jacobi", longint'($realtime / 1ns), longint'($realtime / 1ns) + peak_end - peak_start);
    #((peak_end - peak_start) * 1ns);
    if (toa_tb.dut.u_solver.phase !== 3'd2)
      $fatal(1, "activity_dump: the Jacobi phase ended inside its slice");
    close_window("jacobi");

    // SCAN
    // The coarse scan of the same job, its first stretch of phase 4.
    wait (toa_tb.dut.u_solver.phase == 3'd4);
    @(posedge toa_tb.clk);
    scan_start = $realtime;
    $dumpon;
    wait (toa_tb.dut.u_solver.phase != 3'd4);
    @(posedge toa_tb.clk);
    scan_end = $realtime;
    $display("WINDOW scan %0d %0d", longint'(scan_start / 1ns), longint'(scan_end / 1ns));
    close_window("scan");

    // IDLE
    #(idle_start * 1ns - $realtime);
    open_window("idle", idle_start, idle_end);
    #((idle_end - idle_start) * 1ns);
    $dumpoff;
    $dumpflush;
  endtask

endmodule
