// APB transfers across rst_n alone at the toa_top ports: waiting transfers and reads at the first pclk edge of the reset.
`timescale 1ns/1ps

module apb_reset_tb;

  localparam real CLK_HALF = 0.5;
  localparam real PCLK_HALF = 2.5;
  localparam int  RESET_EDGES = 3;           // minimum reset length, edges of each clock
  localparam real SAMPLE_LEAD = 0.05;        // ports are read this long before each pclk edge
  localparam int  TRANSFER_EDGES = 100;      // longest transfer, reset included
  localparam int  STATUS_POLLS = 400;
  localparam logic [31:0] STATUS_UP = 32'h3B;
  localparam logic [31:0] STATUS_UP_IN_RESET = 32'h33;

  // Edges of a trial, counted from the release of its aligning reset
  localparam int  DROP_START = 20;
  localparam int  BEFORE_READ = 40;
  localparam int  TRANSFER_SETUP = 80;
  localparam int  DROPS = 2;

  // rst_n assertion, from the pclk edge named in each case
  localparam real BEFORE_LOAD_NS = 4.0;      // after the edge before the load, 1.0 ns ahead of it
  localparam real WITH_READY_NS = 3.0;       // after the load edge, in the cycle with pready high
  localparam int  OFFSETS = 5;
  localparam real setup_leads [OFFSETS] = '{0.1, 1.2, 2.4, 3.7, 4.9};  // ns before the setup edge

  // DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        csi_valid = 1'b0;
  logic        csi_first = 1'b0;
  logic [95:0] csi_data = '0;
  logic        csi_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b1;
  logic        res_irq;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  toa_top dut (.*);

  toa_tb_pmic u_pmic (
    .pclk     (pclk),
    .pmic_req (pmic_req),
    .pmic_ack (pmic_ack)
  );

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #0.8;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  int pclk_edges = 0;

  always @(posedge pclk)
    pclk_edges++;

  int errors = 0;

  task automatic fail(input string text);
    $error("%s at %t", text, $realtime);
    errors++;
  endtask

  // RESET
  // The reset falls at a set time after a pclk edge and is released 1.0 ns
  // after the third pclk edge that it covers, so it spans at least 3 edges of
  // each clock. reset_pready, when 0 or 1, is the value that pready must have
  // as rst_n falls, which shows that the case reached the intended cycle.
  realtime reset_fall_time = 0.0;
  realtime reset_release_time = 0.0;
  int      reset_release_edge = 0;

  task automatic pulse_rst_n(input int after_edge, input real delay_ns, input string label,
                             input logic reset_pready = 1'bx);
    if (pclk_edges > after_edge)
      fail($sformatf("%s: rst_n was due after pclk edge %0d, which has passed", label, after_edge));
    wait (pclk_edges >= after_edge);
    #(delay_ns);
    if (reset_pready !== 1'bx && pready !== reset_pready)
      fail($sformatf("%s: pready %b as rst_n falls, not %b, so the case missed its cycle", label, pready,
                     reset_pready));
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    repeat (RESET_EDGES) @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    reset_release_time = $realtime;
    reset_release_edge = pclk_edges;
  endtask

  // Every trial of a waiting transfer starts from the release of a reset at
  // the same phase of both clocks, so the snapshot and configuration
  // handshakes, and the load edge with them, repeat from trial to trial.
  // Every time at which rst_n changes lies at least 0.1 ns from an edge of
  // either clock.
  task automatic align_reset(input string label);
    @(posedge pclk);
    pulse_rst_n(pclk_edges, 0.9, label);
  endtask

  // APB
  // Driven at the falling edge. The completer's outputs are read just before
  // each rising edge, where the transfer completes or waits.
  int          setup_edge;
  int          completion_edge;
  realtime     completion_time;
  bit          watch_pready = 1'b0;
  string       transfer_label;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input int setup_at, output logic [31:0] read_data);
    bit completed = 1'b0;
    if (pclk_edges >= setup_at)
      fail($sformatf("%s: setup edge %0d has passed", transfer_label, setup_at));
    wait (pclk_edges >= setup_at - 1);
    @(negedge pclk);
    setup_edge = pclk_edges + 1;
    if (setup_edge != setup_at)
      fail($sformatf("%s: setup at pclk edge %0d, not %0d", transfer_label, setup_edge, setup_at));
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : '0;
    @(negedge pclk);
    penable = 1'b1;
    read_data = 'x;
    for (int edge_index = setup_edge + 1; edge_index <= setup_edge + TRANSFER_EDGES; edge_index++) begin
      #(PCLK_HALF - SAMPLE_LEAD);
      if ($isunknown({pready, pslverr}))
        fail($sformatf("%s: pready %b pslverr %b at pclk edge %0d", transfer_label, pready, pslverr, edge_index));
      if (watch_pready && rst_n === 1'b0 && pready !== 1'b0)
        fail($sformatf("%s: pready %b at pclk edge %0d (setup edge +%0d), %0.1f ns after rst_n fell",
                       transfer_label, pready, edge_index, edge_index - setup_edge,
                       $realtime + SAMPLE_LEAD - reset_fall_time));
      if (pready === 1'b1) begin
        completed = 1'b1;
        completion_edge = edge_index;
        completion_time = $realtime + SAMPLE_LEAD;
        read_data = write ? 32'd0 : prdata;
        if (pslverr !== 1'b0)
          fail($sformatf("%s: pslverr %b", transfer_label, pslverr));
        break;
      end
      @(negedge pclk);
    end
    if (!completed)
      fail($sformatf("%s: no completion within %0d pclk edges of the setup edge", transfer_label, TRANSFER_EDGES));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    apb_transfer(write, address, data, pclk_edges + 2, read_data);
  endtask

  task automatic apb_read(input string label, input logic [11:0] address, output logic [31:0] data);
    transfer_label = label;
    apb_access(1'b0, address, '0, data);
  endtask

  `include "registers.svh"

  task automatic expect_read(input string label, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(label, address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%0h, not 0x%0h", label, data, expected));
  endtask

  task automatic wait_read(input string label, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      apb_read(label, address, data);
      if (data === expected)
        return;
    end
    fail($sformatf("%s: 0x%0h after %0d reads, not 0x%0h", label, data, STATUS_POLLS, expected));
  endtask

  // CSI
  // Two measurements cut short by the next csi_first are dropped, and the
  // third stays open until rst_n clears capture.
  task automatic send_drops(input int start_edge);
    wait (pclk_edges >= start_edge);
    for (int measurement = 0; measurement <= DROPS; measurement++) begin
      for (int beat = 0; beat < (measurement == DROPS ? 1 : 3); beat++) begin
        @(negedge clk);
        csi_valid = 1'b1;
        csi_first = (beat == 0);
        csi_data = {8{measurement[3:0], beat[7:0]}};
        while (csi_ready !== 1'b1)
          @(negedge clk);
        @(posedge clk);
      end
    end
    @(negedge clk);
    csi_valid = 1'b0;
    csi_first = 1'b0;
  endtask

  // FIRST EDGE OF THE RESET
  // rst_n falls the given time before the setup edge of a register read, and
  // the read must see the values of the reset.
  task automatic read_at_reset_start(input string label, input logic [11:0] address, input real lead_ns,
                                     input logic [31:0] expected);
    logic [31:0] data;
    int          setup_at;
    setup_at = pclk_edges + 3;
    transfer_label = label;
    fork
      pulse_rst_n(setup_at - 1, 2 * PCLK_HALF - lead_ns, label);
      apb_transfer(1'b0, address, '0, setup_at, data);
    join
    if (data !== expected)
      fail($sformatf("%s: 0x%02h, not 0x%02h", label, data, expected));
    else
      $display("%t  %s: 0x%02h", $realtime, label, data);
    wait_read({label, ", solver ready again"}, STATUS, STATUS_UP);
  endtask

  // WAITING TRANSFERS
  // A probe trial without the reset gives the load edge, at which pready
  // rises. The same trial then runs with rst_n falling in the cycle before
  // the load edge, or in the cycle after it with pready high. pready must be
  // low at every edge of the reset, and the transfer completes after the
  // release. A read returns the value before the reset or the cleared value.
  typedef enum int {PROBE, BEFORE_LOAD, WITH_READY} timing_t;

  int load_offset = -1;                      // load edge from the setup edge, from the probe

  task automatic waiting_trial(input bit write, input timing_t timing, input logic [31:0] written);
    string       label;
    logic [31:0] data;
    logic [31:0] count_before;
    int          start;
    int          setup_at;
    int          load_at;
    label = $sformatf("%s %s", write ? $sformatf("CONFIG write of %0d", written) : "DROPPED read",
                      timing == PROBE ? "(probe)" : timing == BEFORE_LOAD ? "with rst_n before the load edge" :
                      "with rst_n while pready is high");
    align_reset({label, ", aligning reset"});
    start = reset_release_edge;
    if (!write) begin
      send_drops(start + DROP_START);
      transfer_label = {label, ", read before"};
      apb_transfer(1'b0, DROPPED, '0, start + BEFORE_READ, count_before);
      if (count_before !== DROPS)
        fail($sformatf("%s: DROPPED 0x%0h before the trial, not %0d", label, count_before, DROPS));
    end

    setup_at = start + TRANSFER_SETUP;
    load_at = setup_at + load_offset;
    transfer_label = label;
    if (timing == PROBE) begin
      apb_transfer(write, write ? CONFIG : DROPPED, written, setup_at, data);
      load_offset = completion_edge - 1 - setup_edge;
      $display("%t  %s: load edge at setup edge +%0d", $realtime, label, load_offset);
      if (!write && data !== DROPS)
        fail($sformatf("%s: 0x%0h, not %0d", label, data, DROPS));
    end else begin
      if (load_offset < 1)
        fail($sformatf("%s: no load edge from a probe", label));
      watch_pready = 1'b1;
      fork
        if (timing == BEFORE_LOAD)
          pulse_rst_n(load_at - 1, BEFORE_LOAD_NS, label, 1'b0);
        else
          pulse_rst_n(load_at, WITH_READY_NS, label, 1'b1);
        apb_transfer(write, write ? CONFIG : DROPPED, written, setup_at, data);
      join
      watch_pready = 1'b0;
      $display("%t  %s: rst_n %0.1f to %0.1f ns, completed at setup edge +%0d (%0.1f ns), data 0x%0h", $realtime,
               label, reset_fall_time, reset_release_time, completion_edge - setup_edge, completion_time, data);
      if (completion_time < reset_release_time)
        fail($sformatf("%s: completed at pclk edge %0d, %0.1f ns into the reset, before its release", label,
                       completion_edge, completion_time - reset_fall_time));
      if (!write && data !== DROPS && data !== 32'd0)
        fail($sformatf("%s: 0x%0h, neither the value before the reset (%0d) nor the cleared value", label, data,
                       DROPS));
    end

    if (write)
      expect_read({label, ", CONFIG read back"}, CONFIG, written);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 12);

    // Power-on reset and power-up
    repeat (RESET_EDGES) @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_read("STATUS after power-up", STATUS, STATUS_UP);
    $display("%t  solver up, STATUS 0x%02h", $realtime, STATUS_UP);

    // IRQ_STATUS and STATUS at the first edge of the reset
    for (int index = 0; index < OFFSETS; index++) begin
      wait_read("IRQ_STATUS before the reset", IRQ_STATUS, POWER_IRQ);
      read_at_reset_start($sformatf("IRQ_STATUS read with rst_n %0.1f ns before its setup edge", setup_leads[index]),
                          IRQ_STATUS, setup_leads[index], 32'd0);
    end
    for (int index = 0; index < OFFSETS; index++)
      read_at_reset_start($sformatf("STATUS read with rst_n %0.1f ns before its setup edge", setup_leads[index]),
                          STATUS, setup_leads[index], STATUS_UP_IN_RESET);

    // Statistics reads and CONFIG writes waiting at the reset
    waiting_trial(1'b0, PROBE, '0);
    waiting_trial(1'b0, BEFORE_LOAD, '0);
    waiting_trial(1'b0, WITH_READY, '0);
    load_offset = -1;
    waiting_trial(1'b1, PROBE, 32'd2);
    waiting_trial(1'b1, BEFORE_LOAD, 32'd3);
    waiting_trial(1'b1, WITH_READY, 32'd4);

    if (errors != 0)
      $fatal(1, "APB RESET FAIL: %0d errors", errors);
    $display("APB RESET PASS");
    $finish;
  end

  real timeout_ns = 50000.0;

  initial begin
    void'($value$plusargs("timeout_ns=%f", timeout_ns));
    #(timeout_ns);
    $fatal(1, "APB RESET FAIL: timeout");
  end

endmodule
