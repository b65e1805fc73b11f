// Probe bound into the pivot unit that sets its registers without reset at each power-up of the pivot_start run.
module toa_pivot_start_probe (
  input logic rst_n
);

  localparam int STARTS = 19;

  bit         enabled = 1'b1;
  int         start = 0;                    // next start to deposit
  bit         released = 1'b1;
  logic [3:0] shift [2];
  logic [7:0] control [2];

  initial begin
    enabled = !$test$plusargs("pivot_probe_off");
    if (!enabled)
      $display("pivot probe: deposits off");
  end

  // START VALUES
  // Starts 0 to 15 leave both engines idle (group 3), which keeps every shift index up to the first pivot load.
  // Between them each entry takes every index value and every pair of the two flags. Starts 16 to 18 put both
  // engines in groups 0, 1 and 2, from which they count on through the reset.
  task automatic start_values(input int number);
    logic [3:0] value;
    logic [1:0] group;
    if (number < 16) begin
      value = 4'(number);
      shift[0] = value;
      shift[1] = ~value;
      control[0] = {2'd3, value, value[0], value[1]};
      control[1] = {2'd3, ~value, value[2], value[3]};
    end else begin
      group = 2'(number - 16);
      shift[0] = 4'(number - 9);
      shift[1] = 4'(number - 3);
      control[0] = {group, 4'(3 * number), group[0], !group[0]};
      control[1] = {group, 4'(2 * number + 1), !group[1], group[1]};
    end
  endtask

  // DEPOSIT
  // The registers are written at the first falling clk edge after pmic_ack rises, away from the rising edges
  // at which the pivot unit samples. The solver reset must still be asserted at the solver's pin then; the
  // pivot unit takes it one edge after the solver's clock runs.
  always @(posedge toa_tb.pmic_ack) begin
    if (enabled && toa_tb.pivot_power_up) begin
      @(negedge toa_tb.clk);
      if (start >= STARTS)
        toa_tb.fail($sformatf("pivot probe: power-up %0d, only %0d starts", start, STARTS));
      if (!released)
        toa_tb.fail($sformatf("pivot probe: no reset release after start %0d", start - 1));
      if (toa_tb.dut.u_solver.rst_n !== 1'b0)
        toa_tb.fail($sformatf("pivot probe: start %0d came after the solver reset", start));
      start_values(start);
      for (int entry = 0; entry < 2; entry++) begin
        toa_pivot.shift_y_index[entry] = shift[entry];
        toa_pivot.engine_control[entry] = control[entry];
      end
      $display("pivot probe: start %0d deposited, shift_y_index %h %h, engine_control %h %h", start, shift[0],
               shift[1], control[0], control[1]);
      released = 1'b0;
      start++;
      toa_tb.pivot_deposits++;
    end
  end

  // An idle start must still be in place when the reset ends.
  always @(posedge rst_n) begin
    if (!released) begin
      released = 1'b1;
      for (int entry = 0; entry < 2; entry++)
        if (start <= 16 && (toa_pivot.shift_y_index[entry] !== shift[entry] ||
                            8'(toa_pivot.engine_control[entry]) !== control[entry]))
          toa_tb.fail($sformatf("pivot probe: start %0d, entry %0d: shift_y_index %h, engine_control %h at release",
                                start - 1, entry, toa_pivot.shift_y_index[entry],
                                8'(toa_pivot.engine_control[entry])));
    end
  end

endmodule

bind toa_pivot toa_pivot_start_probe pivot_start_probe (.rst_n(rst_n));
