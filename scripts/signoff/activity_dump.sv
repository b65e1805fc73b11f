// Dumps the activity of the design under test in the power windows of the workload.
module activity_dump;

  string   dump_file = "activity.vcd";
  longint  peak_start;
  longint  peak_end;
  longint  idle_start;
  longint  idle_end;
  realtime scan_start;
  realtime scan_end;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file) ||
        !$value$plusargs("idle_start_ns=%d", idle_start) ||
        !$value$plusargs("idle_end_ns=%d", idle_end))
      $fatal(1, "activity_dump: +dump, +idle_start_ns and +idle_end_ns are required");
    $dumpfile(dump_file);
    $dumpvars(0, toa_tb.dut);
    $dumpoff;

    // IDLE ONLY
    // The burst_idle test reaches its idle window at about 28 us, so a netlist run dumps that window alone. The
    // test may end before the window does.
    if ($test$plusargs("idle_only")) begin
      #(idle_start * 1ns);
      $dumpon;
      $display("WINDOW idle %0d %0d", idle_start, idle_end);
      #((idle_end - idle_start) * 1ns);
      $dumpoff;
      $dumpflush;
    end else begin
      if (!$value$plusargs("peak_start_ns=%d", peak_start) || !$value$plusargs("peak_end_ns=%d", peak_end))
        $fatal(1, "activity_dump: +peak_start_ns and +peak_end_ns are required");
      dump_workload();
    end
  end

  final
    $dumpflush;

  task automatic dump_workload();
    // PEAK
    #(peak_start * 1ns);
    $dumpon;
    $display("WINDOW peak %0d %0d", peak_start, peak_end);
    #((peak_end - peak_start) * 1ns);
    $dumpoff;
    // A netlist run takes about 7 minutes to here and would need hours more to reach the idle window.
    if ($test$plusargs("peak_only")) begin
      $dumpflush;
      $display("WINDOW end after peak");
      $finish;
    end

    // SCAN
    // The scan phase of the job after the peak window, which runs the array on VDD_SR only.
    wait (toa_tb.dut.u_solver.phase == 3'd4);
    @(posedge toa_tb.clk);
    scan_start = $realtime;
    $dumpon;
    wait (toa_tb.dut.u_solver.phase != 3'd4);
    @(posedge toa_tb.clk);
    scan_end = $realtime;
    $dumpoff;
    $display("WINDOW scan %0d %0d", longint'(scan_start / 1ns), longint'(scan_end / 1ns));

    // IDLE
    #(idle_start * 1ns - $realtime);
    $dumpon;
    $display("WINDOW idle %0d %0d", idle_start, idle_end);
    #((idle_end - idle_start) * 1ns);
    $dumpoff;
    $dumpflush;
  endtask

endmodule
