// Scan shift through every chain of the toa_top netlist with the solver netlist linked in.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED = 128;     // bits checked after each chain's length
  localparam real HALF_PERIOD = 5.0; // 100 MHz on both clocks

  // DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        csi_valid = 1'b0;
  logic        csi_first = 1'b0;
  logic [95:0] csi_data = '0;
  logic        csi_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        res_irq;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        pmic_req;
  logic        pmic_ack;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  toa_top dut (.*);

  toa_tb_pmic u_pmic (
    .pclk     (pclk),
    .pmic_req (pmic_req),
    .pmic_ack (pmic_ack)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // pclk trails clk by a quarter period, so the two chains never share an edge.
  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) pclk = ~pclk;
  end

  // SETTINGS
  int    chain_length [CHAINS];
  string start = "reset";
  int    seed = 1;
  int    errors = 0;
  bit    shifting = 1'b0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), chain_length[chain]))
        $fatal(1, "no length given for chain %0d", chain);
    end
    void'($value$plusargs("start=%s", start));
    void'($value$plusargs("seed=%d", seed));
  end

  // PMIC REQUEST
  always @(negedge pmic_req) begin
    if (shifting) begin
      $error("pmic_req fell during shift at %t", $realtime);
      errors++;
    end
  end

  always @(posedge pclk) begin
    if (shifting && pmic_req !== 1'b1) begin
      $error("pmic_req is %b during shift at %t", pmic_req, $realtime);
      errors++;
    end
  end

  // SHIFT ONE CHAIN
  // Bits are driven and sampled at the falling edge, half a period from the
  // shifting edge. The bit sampled before edge k entered before edge k - length.
  task automatic shift_chain(input int chain, input int random_seed);
    int    length = chain_length[chain];
    int    total = length + COMPARED;
    int    state = random_seed;
    bit    pattern [];
    logic  seen;
    int    mismatches = 0;
    int    complements = 0;
    int    unknowns = 0;
    bit    polarity = length % 2;

    pattern = new[total];
    foreach (pattern[index])
      pattern[index] = $random(state);

    for (int cycle = 0; cycle < total; cycle++) begin
      if (chain == 1)
        @(negedge pclk);
      else
        @(negedge clk);
      seen = scan_out[chain];
      scan_in[chain] = pattern[cycle];
      if (cycle < length && $isunknown(seen))
        unknowns++;
      if (cycle >= length) begin
        if (seen !== (pattern[cycle - length] ^ polarity))
          mismatches++;
        if (seen === (pattern[cycle - length] ^ !polarity))
          complements++;
      end
    end

    // A random start must leave no flop unknown, or it was not random.
    if (start == "random" && unknowns != 0) begin
      errors++;
      $error("chain %0d: %0d of %0d flops unknown from a random start", chain, unknowns, length);
    end

    if (mismatches != 0) begin
      errors++;
      if (complements == COMPARED)
        $error("chain %0d: the pattern leaves with the wrong polarity after %0d flops", chain, length);
      else
        $error("chain %0d: %0d of %0d bits differ after %0d flops", chain, mismatches, COMPARED, length);
    end else begin
      $display("chain %0d: %0d flops, %0d bits out as they went in, %0d unknown before", chain, length, COMPARED,
               unknowns);
    end
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 10);
    #1;
    if (start == "random")
      scan_en = 1'b1;
    // The solver is reset by its power-up sequence, which test_mode bypasses,
    // so the reset state is reached in functional mode first.
    if (start == "reset") begin
      test_mode = 1'b0;
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (4) @(posedge pclk);
      rst_n = 1'b1;
      presetn = 1'b1;
      wait (dut.u_solver.rst_n === 1'b1);
      repeat (8) @(posedge clk);
      test_mode = 1'b1;
      repeat (4) @(posedge pclk);
    end else if (start != "random") begin
      $fatal(1, "unknown start %s", start);
    end
    $display("shift from the %s state", start);

    @(negedge clk);
    scan_en = 1'b1;
    shifting = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index, seed * 64 + index);
      join_none
    end
    wait fork;
    shifting = 1'b0;

    if (errors != 0)
      $fatal(1, "SCAN FAIL: %0d errors", errors);
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    #(100000.0);
    $fatal(1, "SCAN FAIL: timeout");
  end

endmodule
