// Unit testbench of the APB registers, their crossings to the core clock and their resets.
`timescale 1ns/1ps
module toa_regs_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        clk_rst_n;
  logic        clk_presetn;
  logic        pclk_presetn;
  logic        pclk_rst_n;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        power_enable;
  logic [5:0]  power_status = 6'b101011;
  logic        power_done = 1'b0;
  logic [2:0]  cfg_d;
  logic [31:0] cfg_threshold;
  logic        cfg_valid;
  logic        result_taken = 1'b0;
  logic        measurement_dropped = 1'b0;
  logic        job_repeated = 1'b0;
  logic [23:0] latency = '0;
  logic [15:0] cycles [0:4];
  logic        stats_update = 1'b0;
  logic        irq;

  int          errors = 0;
  int          section = 0;                 // sequential parts of the test, each its own process
  int          seed;

  // REGISTER MAP
  localparam logic [11:0] CONFIG = 12'h000;
  localparam logic [11:0] THRESHOLD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] POWER = 12'h00c;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] LATENCY_LAST = 12'h020;
  localparam logic [11:0] LATENCY_MAX = 12'h024;
  localparam logic [11:0] CYCLES_COV = 12'h030;
  localparam logic [11:0] RESULTS = 12'h050;
  localparam logic [11:0] DROPPED = 12'h054;
  localparam logic [11:0] REPEATED = 12'h058;

  // CLOCKS
  always #0.5555 clk = ~clk;

  initial begin
    #0.37;
    forever #2.5 pclk = ~pclk;
  end

  // RESET SYNCHRONIZERS AS IN THE TOP
  toa_reset_sync u_clk_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (clk_rst_n)
  );

  toa_sync u_clk_presetn (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (clk_presetn)
  );

  toa_reset_sync u_pclk_presetn (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (pclk_presetn)
  );

  toa_reset_sync u_pclk_rst (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .rst_n_out (pclk_rst_n)
  );

  initial begin
    for (int index = 0; index < 5; index++)
      cycles[index] = '0;
  end

  toa_regs dut (
    .pclk                (pclk),
    .pclk_presetn        (pclk_presetn),
    .pclk_rst_n          (pclk_rst_n),
    .clk                 (clk),
    .clk_rst_n           (clk_rst_n),
    .clk_presetn         (clk_presetn),
    .test_mode           (1'b0),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .power_enable        (power_enable),
    .power_status        (power_status),
    .power_done          (power_done),
    .cfg_d               (cfg_d),
    .cfg_threshold       (cfg_threshold),
    .cfg_valid           (cfg_valid),
    .result_taken        (result_taken),
    .measurement_dropped (measurement_dropped),
    .job_repeated        (job_repeated),
    .latency             (latency),
    .cycles_covariance   (cycles[0]),
    .cycles_jacobi       (cycles[1]),
    .cycles_select       (cycles[2]),
    .cycles_scan         (cycles[3]),
    .cycles_detect       (cycles[4]),
    .stats_update        (stats_update),
    .irq                 (irq)
  );

  task automatic fail(input string message);
    $error("%0t: %s", $realtime, message);
    errors++;
  endtask

  // EVENT COUNTS ON THE CORE CLOCK
  int results = 0;
  int dropped = 0;
  int repeated = 0;

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      results = 0;
      dropped = 0;
      repeated = 0;
    end else begin
      results += int'(result_taken);
      dropped += int'(measurement_dropped);
      repeated += int'(job_repeated);
    end
  end

  // One pulse of the chosen events, driven between clk edges.
  task automatic pulse_events(input logic [2:0] which);
    @(posedge clk);
    #0.2;
    result_taken = which[0];
    measurement_dropped = which[1];
    job_repeated = which[2];
    @(posedge clk);
    #0.2;
    result_taken = 1'b0;
    measurement_dropped = 1'b0;
    job_repeated = 1'b0;
  endtask

  // A burst of random events on consecutive cycles.
  task automatic event_burst(input int length);
    @(posedge clk);
    #0.2;
    for (int index = 0; index < length; index++) begin
      {job_repeated, measurement_dropped, result_taken} = 3'($urandom);
      @(posedge clk);
      #0.2;
    end
    result_taken = 1'b0;
    measurement_dropped = 1'b0;
    job_repeated = 1'b0;
  endtask

  // APB
  // Requester signals change 0.5 ns after an edge, and the completer is sampled 0.1 ns before one.
  int longest_read_wait = 0;
  int longest_config_wait = 0;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output int waits);
    @(posedge pclk);
    #0.5;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #0.5;
    penable = 1'b1;
    waits = 0;
    forever begin
      #4.4;
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("transfer to %h never completed", address));
        $finish;
      end
      #0.6;
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #0.5;
    psel = 1'b0;
    penable = 1'b0;
    paddr = 12'($urandom);
    pwdata = $urandom;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    int          waits;
    apb(1'b0, address, 32'd0, data, error, waits);
    if (address >= 12'h020)
      longest_read_wait = (waits > longest_read_wait) ? waits : longest_read_wait;
    if (error | (data !== value))
      fail($sformatf("read %h gave %h error %b, expected %h", address, data, error, value));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    logic [31:0] data;
    logic        error;
    int          waits;
    apb(1'b1, address, value, data, error, waits);
    if ((address == CONFIG) | (address == THRESHOLD))
      longest_config_wait = (waits > longest_config_wait) ? waits : longest_config_wait;
    if ((error !== expect_error) | (data !== 32'd0))
      fail($sformatf("write %h = %h gave error %b data %h", address, value, error, data));
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // A reset is held across exactly three pclk edges, which covers at least three clk edges.
  task automatic pulse_reset(input bit core, input bit apb_reset);
    if (core)
      rst_n = 1'b0;
    if (apb_reset)
      presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // CHECKS
  // Nothing may be accepted while the register block is in reset.
  always @(posedge pclk) begin
    if ((!presetn | !pclk_presetn) & (pready === 1'b1))
      fail("pready high in reset");
  end

  string       trial = "";                  // directed case in progress, named in messages
  realtime     clk_edge_time = 0.0;
  realtime     release_time = 0.0;          // last release of rst_n on pclk
  realtime     completion_time = 0.0;
  logic [2:0]  completion_cfg_d;
  logic        completion_cfg_valid;

  function automatic bit is_statistics(input logic [11:0] address);
    return (address[1:0] == 2'd0)
           & (((address >= LATENCY_LAST) & (address <= LATENCY_MAX))
              | ((address >= CYCLES_COV) & (address <= CYCLES_COV + 12'h010))
              | ((address >= RESULTS) & (address <= REPEATED)));
  endfunction

  function automatic string trial_label();
    return (trial == "") ? "" : {trial, ": "};
  endfunction

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge pclk_rst_n)
    release_time = $realtime;

  always @(posedge pclk) begin
    if (psel & penable & (pready === 1'b1)) begin
      completion_time = $realtime;
      completion_cfg_d = cfg_d;
      completion_cfg_valid = cfg_valid;
    end
  end

  // Statistics reads and CONFIG or THRESHOLD writes also wait while rst_n is asserted, and until its synchronizer
  // on pclk has released it.
  always @(posedge pclk) begin
    if (psel & (pready === 1'b1) & (!rst_n | !pclk_rst_n)) begin
      if (!pwrite & is_statistics(paddr))
        fail($sformatf("%sstatistics read of %h saw pready high at a pclk edge in rst_n (rst_n %b, synchronized %b)",
                       trial_label(), paddr, rst_n, pclk_rst_n));
      if (pwrite & ((paddr == THRESHOLD) | ((paddr == CONFIG) & (pwdata[2:0] >= 3'd1) & (pwdata[2:0] <= 3'd4))))
        fail($sformatf("%swrite of %h = %h saw pready high at a pclk edge in rst_n (rst_n %b, synchronized %b)",
                       trial_label(), paddr, pwdata, rst_n, pclk_rst_n));
    end
  end

  // HELD STATISTICS AGAINST THE READ LOAD
  // The path from the held statistics to prdata is timed to 1.0 ns with hold waived, which holds only while they
  // stay still. A statistics read therefore must not load prdata within 1.0 ns after any of them changed. The load
  // is seen as a change of prdata or a rise of pready, and the read before each directed one leaves a prdata
  // value that no statistic can have.
  wire [175:0] held_values = {dut.u_core.held_results, dut.u_core.held_dropped, dut.u_core.held_repeated,
                              dut.u_core.held_latency_last, dut.u_core.held_latency_max,
                              dut.u_core.held_cycles_covariance, dut.u_core.held_cycles_jacobi,
                              dut.u_core.held_cycles_select, dut.u_core.held_cycles_scan,
                              dut.u_core.held_cycles_detect};
  realtime     held_change_time = -10.0;

  initial begin
    forever begin
      @(held_values);
      held_change_time = $realtime;
    end
  end

  always @(posedge pclk) begin
    realtime     edge_time;
    realtime     change_time;
    logic [31:0] previous_prdata;
    logic        previous_pready;
    logic        reading;
    edge_time = $realtime;
    change_time = held_change_time;
    previous_prdata = prdata;
    previous_pready = pready;
    reading = psel & !pwrite & is_statistics(paddr) & pclk_presetn;

    // A change at this very edge counts, in whichever order the two processes ran.
    #0.001;
    if (held_change_time == edge_time)
      change_time = edge_time;
    if (reading & ((prdata !== previous_prdata) | ((pready === 1'b1) & (previous_pready !== 1'b1)))
        & (edge_time - change_time < 1.0))
      fail($sformatf("%sstatistics read of %h loaded prdata %h at a pclk edge %0.3f ns after %s",
                     trial_label(), paddr, prdata, edge_time - change_time,
                     "the held statistics changed, within the 1.0 ns of their path to prdata"));
  end

  // A read started during presetn completes after it, and pready stays low meanwhile.
  task automatic read_across_presetn();
    fork
      begin
        presetn = 1'b0;
        wait_pclk(6);
        presetn = 1'b1;
      end
      begin
        wait_pclk(1);
        expect_read(POWER, 32'd1);
      end
    join
  endtask

  // RESET AT EVERY OFFSET OF A TRANSFER
  task automatic sweep_resets();
    logic [31:0] data;
    logic        error;
    int          waits;
    int          sweep_kind;
    int          sweep_step;
    logic [31:0] threshold_read;
    logic [31:0] config_read;

    // Each kind of reset lands at every 0.37 ns step across a THRESHOLD write and its crossing. The write may
    // take effect before or after the reset, but the core side must always end with the register's value.
    for (int sweep = 0; sweep < 270; sweep++) begin
      sweep_kind = sweep / 90;
      sweep_step = sweep % 90;
      fork
        begin
          apb(1'b1, THRESHOLD, 32'(sweep_step + 1), data, error, waits);
        end
        begin
          @(posedge pclk);
          #(sweep_step * 0.37);
          pulse_reset(sweep_kind != 1, sweep_kind != 0);
        end
      join
      apb(1'b0, THRESHOLD, 32'd0, threshold_read, error, waits);
      apb(1'b0, CONFIG, 32'd0, config_read, error, waits);
      if ((cfg_threshold != threshold_read) | (cfg_d != config_read[2:0]) | !cfg_valid)
        fail($sformatf("core copy %h/%0d differs from the registers %h/%0d after reset kind %0d step %0d",
                       cfg_threshold, cfg_d, threshold_read, config_read[2:0], sweep_kind, sweep_step));
      expect_read(IRQ_STATUS, 32'd0);
      if (irq)
        fail("res_irq high after a reset without events");
    end
  endtask

  // RESETS IN WAITING TRANSFERS
  // A sequence that starts at a pclk edge with the same offset from the last clk edge meets the same order of
  // edges of both clocks all the way through, so an undisturbed run of it shows the edge at which pready will rise
  // in a second run. The sequence begins with an rst_n pulse, which leaves every handshake in a known state.
  localparam logic [31:0] PRDATA_MARK = 32'h5a5a_a5a5;
  logic [2:0]  config_value;

  task automatic start_sequence(input realtime wanted_phase, output realtime phase);
    forever begin
      @(posedge pclk);
      phase = $realtime - clk_edge_time;
      if ((wanted_phase < 0.0) ? ((phase >= 0.24) & (phase < 0.28))
                               : ((phase > wanted_phase - 0.002) & (phase < wanted_phase + 0.002)))
        break;
    end

    // Both transitions of the pulse lie about 0.5 ns from the nearest clk edge.
    #0.33;
    rst_n = 1'b0;
    #15.5;
    rst_n = 1'b1;
    wait_pclk(10);
    repeat (3)
      pulse_events(3'b001);
    expect_read(THRESHOLD, PRDATA_MARK);
  endtask

  // A RESULTS read or CONFIG write. With reset_edge -1 it counts the access edges up to the one at which pready
  // rises. Otherwise rst_n is asserted offset ns after the edge reset_edge cycles past the setup edge.
  task automatic waiting_transfer(input bit write, input logic [31:0] value, input int reset_edge,
                                  input realtime offset, output logic [31:0] read_data, output logic error,
                                  output int load_edge, output logic pready_at_reset, output realtime reset_time);
    load_edge = 0;
    pready_at_reset = 1'bx;
    reset_time = 0.0;
    fork
      begin
        int waits;
        apb(write, write ? CONFIG : RESULTS, value, read_data, error, waits);
      end
      begin
        wait_pclk(2);
        if (reset_edge < 0) begin
          while ((pready !== 1'b1) & (load_edge < 400)) begin
            @(posedge pclk);
            load_edge++;
            #0.1;
          end
        end else begin
          wait_pclk(reset_edge);
          #(offset);
          pready_at_reset = pready;
          reset_time = $realtime;
          pulse_reset(1'b1, 1'b0);
        end
      end
    join
  endtask

  // One transfer run twice from the same start, the second time with rst_n asserted offset ns after the edge at
  // which pready rose in the first run (edge_from_load 0) or after the edge before it (edge_from_load -1).
  task automatic reset_in_transfer(input bit write, input int edge_from_load, input realtime offset);
    realtime     phase;
    logic [31:0] value;
    logic [31:0] data;
    logic        error;
    int          load_edge;
    int          unused_edge;
    logic        pready_at_reset;
    realtime     reset_time;
    int          count_before;
    int          waits;
    string       name;

    // Undisturbed run
    trial = "";
    value = {29'd0, (config_value == 3'd2) ? 3'd4 : 3'd2};
    start_sequence(-1.0, phase);
    waiting_transfer(write, value, -1, 0.0, data, error, load_edge, pready_at_reset, reset_time);
    if (write)
      config_value = value[2:0];

    // Run with rst_n
    if (write)
      name = "CONFIG write";
    else
      name = "RESULTS read";
    if (edge_from_load == 0)
      name = $sformatf("%s with rst_n asserted %0.2f ns into the cycle in which pready is high", name, offset);
    else
      name = $sformatf("%s with rst_n asserted %0.2f ns into the cycle before pready rises", name, offset);
    value = {29'd0, (config_value == 3'd2) ? 3'd4 : 3'd2};
    start_sequence(phase, phase);
    trial = name;
    count_before = results;
    waiting_transfer(write, value, load_edge + edge_from_load, offset, data, error, unused_edge, pready_at_reset,
                     reset_time);
    wait (pclk_rst_n === 1'b1);
    wait_pclk(1);

    if (pready_at_reset !== ((edge_from_load == 0) ? 1'b1 : 1'b0))
      fail($sformatf("%s: pready was %b as rst_n was asserted, so the run did not repeat the undisturbed one %s %0d",
                     name, pready_at_reset, "in which pready rose at access edge", load_edge));
    if (completion_time <= release_time)
      fail($sformatf("%s: completed at %0.3f ns, before rst_n asserted at %0.3f ns was released on pclk at %0.3f ns",
                     name, completion_time, reset_time, release_time));
    if (error)
      fail($sformatf("%s: error response", name));
    if (!write & (data != 32'(count_before)) & (data != 32'd0))
      fail($sformatf("%s: returned %0d, neither the count %0d before the reset nor the cleared 0",
                     name, data, count_before));
    if (write) begin
      if (data !== 32'd0)
        fail($sformatf("%s: returned prdata %h", name, data));
      // No job starts while the copy is invalid, so from the completion on a valid copy must hold the new value.
      if (completion_cfg_valid & (completion_cfg_d != value[2:0]))
        fail($sformatf("%s: at completion the clk side held d %0d, expected the written %0d",
                       name, completion_cfg_d, value[2:0]));
      config_value = value[2:0];
      apb(1'b0, CONFIG, 32'd0, data, error, waits);
      if (error | (data !== value))
        fail($sformatf("%s: CONFIG read back %h error %b, expected %h", name, data, error, value));
      for (int cycle = 0; (cycle < 20) & (cfg_valid !== 1'b1); cycle++)
        wait_pclk(1);
      if (!cfg_valid | (cfg_d != value[2:0]))
        fail($sformatf("%s: the clk side holds d %0d (valid %b) after the write, expected %0d",
                       name, cfg_d, cfg_valid, value[2:0]));
    end
    trial = "";
  endtask

  // A read whose setup edge is the first pclk edge of rst_n, which falls lead ns before it.
  task automatic read_at_reset(input logic [11:0] address, input realtime lead, output logic [31:0] data,
                               output logic error);
    fork
      begin
        int waits;
        apb(1'b0, address, 32'd0, data, error, waits);
      end
      begin
        @(posedge pclk);
        #(5.0 - lead);
        pulse_reset(1'b1, 1'b0);
      end
    join
    wait (pclk_rst_n === 1'b1);
    wait_pclk(2);
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    int          waits;
    logic [2:0]  d_value;
    logic [31:0] threshold_value;
    logic [23:0] maximum;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // POWER-ON
    wait_pclk(4);
    if ($isunknown({prdata, pready, pslverr, power_enable, cfg_d, cfg_threshold, cfg_valid, irq}))
      fail("output unknown in reset");
    rst_n = 1'b1;
    presetn = 1'b1;

    // RESET VALUES
    expect_read(CONFIG, 32'd1);
    expect_read(THRESHOLD, 32'd0);
    expect_read(STATUS, 32'b101011);
    expect_read(POWER, 32'd1);
    expect_read(IRQ_STATUS, 32'd0);
    expect_read(IRQ_ENABLE, 32'd0);
    expect_read(LATENCY_LAST, 32'd0);
    expect_read(LATENCY_MAX, 32'd0);
    for (int index = 0; index < 5; index++)
      expect_read(CYCLES_COV + 12'(4 * index), 32'd0);
    expect_read(RESULTS, 32'd0);
    expect_read(DROPPED, 32'd0);
    expect_read(REPEATED, 32'd0);
    if (!cfg_valid | (cfg_d != 3'd1) | (cfg_threshold != 32'd0))
      fail("configuration not copied after reset");

    // CONFIGURATION
    for (int round = 0; round < 20; round++) begin
      d_value = 3'($urandom_range(1, 4));
      threshold_value = $urandom;
      expect_write(CONFIG, {29'($urandom), d_value}, 1'b0);
      if (cfg_d != d_value)
        fail("CONFIG write completed before the core side had it");
      expect_write(THRESHOLD, threshold_value, 1'b0);
      if (cfg_threshold != threshold_value)
        fail("THRESHOLD write completed before the core side had it");
      expect_read(CONFIG, {29'd0, d_value});
      expect_read(THRESHOLD, threshold_value);
    end

    // ERROR RESPONSES
    expect_write(CONFIG, 32'd0, 1'b1);
    expect_write(CONFIG, 32'd5, 1'b1);
    expect_write(CONFIG, 32'd7, 1'b1);
    expect_read(CONFIG, {29'd0, d_value});
    if (cfg_d != d_value)
      fail("refused CONFIG write reached the core side");
    expect_write(STATUS, 32'hffff_ffff, 1'b1);
    expect_write(LATENCY_LAST, 32'hffff_ffff, 1'b1);
    expect_write(RESULTS, 32'hffff_ffff, 1'b1);
    expect_write(12'h044, 32'd1, 1'b1);
    expect_write(12'h018, 32'd1, 1'b1);
    apb(1'b0, 12'h028, 32'd0, data, error, waits);
    if (!error | (data != 32'd0))
      fail("unmapped read not refused");
    apb(1'b0, 12'hffc, 32'd0, data, error, waits);
    if (!error)
      fail("unmapped read not refused");
    apb(1'b0, THRESHOLD + 12'd2, 32'd0, data, error, waits);
    if (!error)
      fail("unaligned read not refused");
    apb(1'b1, POWER + 12'd1, 32'd0, data, error, waits);
    if (!error)
      fail("unaligned write not refused");
    expect_read(POWER, 32'd1);

    // RW REGISTERS
    expect_write(POWER, 32'hffff_fffe, 1'b0);
    expect_read(POWER, 32'd0);
    if (power_enable)
      fail("POWER.on not driven to the sequencer");
    expect_write(POWER, 32'd1, 1'b0);
    expect_write(IRQ_ENABLE, 32'hffff_fff5, 1'b0);
    expect_read(IRQ_ENABLE, 32'd5);

    // COUNTERS AND FRESH READS
    pulse_events(3'b111);
    expect_read(RESULTS, 32'd1);
    expect_read(DROPPED, 32'd1);
    expect_read(REPEATED, 32'd1);
    for (int round = 0; round < 30; round++) begin
      int lower;
      fork
        event_burst($urandom_range(1, 200));
        begin
          #($urandom_range(0, 100) * 1.0);
          lower = results;
          apb(1'b0, RESULTS, 32'd0, data, error, waits);
          if ((int'(data) < lower) | (int'(data) > results))
            fail($sformatf("RESULTS read %0d outside %0d to %0d", data, lower, results));
        end
      join
    end
    expect_read(RESULTS, 32'(results));
    expect_read(DROPPED, 32'(dropped));
    expect_read(REPEATED, 32'(repeated));

    // STATISTICS
    maximum = 0;
    for (int round = 0; round < 8; round++) begin
      @(posedge clk);
      #0.2;
      latency = 24'($urandom_range(1000, 40000));
      for (int index = 0; index < 5; index++)
        cycles[index] = 16'($urandom);
      @(posedge clk);
      #0.2;
      stats_update = 1'b1;
      @(posedge clk);
      #0.2;
      stats_update = 1'b0;
      maximum = (latency > maximum) ? latency : maximum;
      expect_read(LATENCY_LAST, {8'd0, latency});
      expect_read(LATENCY_MAX, {8'd0, maximum});
      for (int index = 0; index < 5; index++)
        expect_read(CYCLES_COV + 12'(4 * index), {16'd0, cycles[index]});
    end
    section = 1;
  end

  initial begin
    logic [31:0] data;
    logic        error;
    int          waits;
    realtime     event_time;
    realtime     longest_irq;

    wait (section == 1);
    void'($urandom(seed + 1));

    // INTERRUPTS
    expect_write(IRQ_STATUS, 32'hf, 1'b0);
    expect_write(IRQ_ENABLE, 32'hf, 1'b0);
    expect_read(IRQ_STATUS, 32'd0);
    if (irq)
      fail("res_irq high with no status");
    longest_irq = 0;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      wait_pclk($urandom_range(1, 20));
      #($urandom_range(0, 5000) * 0.001);
      pulse_events(3'b1 << bit_index);
      event_time = $realtime;
      while (irq !== 1'b1) begin
        @(posedge clk);
        if ($realtime - event_time > 200.0) begin
          fail("res_irq did not follow an event");
          $finish;
        end
      end
      longest_irq = ($realtime - event_time > longest_irq) ? $realtime - event_time : longest_irq;
      expect_read(IRQ_STATUS, 32'(1 << bit_index));
      expect_write(IRQ_STATUS, 32'(1 << bit_index), 1'b0);
      expect_read(IRQ_STATUS, 32'd0);
      wait_pclk(2);
      if (irq)
        fail("res_irq stayed high after the clear");
    end

    // A new event wins over a clear of its bit in the same cycle.
    fork
      expect_write(IRQ_STATUS, 32'h8, 1'b0);
      begin
        @(posedge pclk);
        #0.5;
        power_done = 1'b1;
        @(posedge pclk);
        #0.5;
        power_done = 1'b0;
      end
    join
    expect_read(IRQ_STATUS, 32'h8);
    expect_write(IRQ_STATUS, 32'h8, 1'b0);
    expect_read(IRQ_STATUS, 32'd0);

    // Many events in a burst set their bits, and one write clears them.
    event_burst(100);
    wait_pclk(30);
    expect_read(IRQ_STATUS, 32'h7);
    expect_write(IRQ_STATUS, 32'h7, 1'b0);
    expect_read(IRQ_STATUS, 32'd0);

    // Waits are bounded with both clocks running and no reset.
    $display("longest waits: statistics read %0d, configuration write %0d; longest interrupt delay %0.1f ns",
             longest_read_wait, longest_config_wait, longest_irq);
    if (longest_read_wait > 20)
      fail("statistics read waited more than 20 cycles");
    if (longest_config_wait > 12)
      fail("configuration write waited more than 12 cycles");
    if (longest_irq > 16 * 5.0)
      fail("interrupt later than 16 pclk cycles");
    section = 2;
  end

  initial begin
    logic [31:0] data;
    logic        error;
    int          waits;

    wait (section == 2);
    void'($urandom(seed + 2));

    // RESETS WITHOUT EVENTS
    // No interrupt and no command may appear without its event, at any offset of the handshakes.
    expect_write(CONFIG, 32'd3, 1'b0);
    expect_write(THRESHOLD, 32'h1234_5678, 1'b0);
    for (int round = 0; round < 150; round++) begin
      int kind;
      kind = $urandom_range(0, 2);
      fork
        if (kind != 0)
          apb(1'b0, RESULTS, 32'd0, data, error, waits);
        else if ($urandom_range(0, 1) == 1)
          expect_write(THRESHOLD, 32'h1234_5678, 1'b0);
        else begin
          // The count is from before or after the clear, never another value.
          int count_before;
          count_before = results;
          apb(1'b0, RESULTS, 32'd0, data, error, waits);
          if (error | ((data != 32'(count_before)) & (data != 32'd0)))
            fail($sformatf("RESULTS read %0d across rst_n, count was %0d", data, count_before));
        end
        begin
          wait_pclk($urandom_range(0, 8));
          #($urandom_range(0, 5000) * 0.001);
          pulse_reset(kind != 1, kind != 0);
        end
      join

      // An access in the first cycle after the release.
      if (kind == 0) begin
        expect_read(IRQ_STATUS, 32'd0);
        expect_read(RESULTS, 32'd0);
        expect_read(CONFIG, 32'd3);
        if ((cfg_d != 3'd3) | (cfg_threshold != 32'h1234_5678) | !cfg_valid)
          fail("configuration not sent again after rst_n");
      end else begin
        expect_read(CONFIG, 32'd1);
        expect_read(IRQ_STATUS, 32'd0);
        expect_read(RESULTS, 32'(results));
        if ((cfg_d != 3'd1) | (cfg_threshold != 32'd0) | !cfg_valid)
          fail("configuration not reset by presetn");
        expect_write(CONFIG, 32'd3, 1'b0);
        expect_write(THRESHOLD, 32'h1234_5678, 1'b0);
        expect_write(IRQ_ENABLE, 32'hf, 1'b0);
      end
      if (irq)
        fail("res_irq high after a reset without events");
    end

    sweep_resets();

    read_across_presetn();
    section = 3;
  end

  initial begin
    logic [31:0] data;
    logic        error;
    int          waits;
    realtime     leads [6];

    wait (section == 3);
    void'($urandom(seed + 3));

    // RESETS IN WAITING TRANSFERS
    // rst_n in the cycle in which pready is high, and at every 0.37 ns step of the cycle before pready rises.
    expect_write(THRESHOLD, PRDATA_MARK, 1'b0);
    expect_write(CONFIG, 32'd3, 1'b0);
    config_value = 3'd3;
    for (int write = 0; write < 2; write++) begin
      for (int step = 0; step < 3; step++)
        reset_in_transfer(write == 1, 0, 0.3 + step * 2.2);
      for (int step = 0; step < 13; step++)
        reset_in_transfer(write == 1, -1, 0.2 + step * 0.37);
    end

    // STATUS AND IRQ_STATUS AT THE FIRST EDGE OF RST_N
    // Each read has its setup edge at the first pclk edge of rst_n, which falls up to 5 ns before it.
    leads = '{0.01, 0.1, 1.3, 2.5, 3.7, 4.9};
    power_status = 6'h3b;
    expect_read(STATUS, 32'h3b);
    foreach (leads[index]) begin
      read_at_reset(STATUS, leads[index], data, error);
      if (error | (data !== 32'h33))
        fail($sformatf("STATUS read set up %0.2f ns into rst_n returned %h, expected 33 (solver ready 0)",
                       leads[index], data));
    end
    power_status = 6'b101011;

    foreach (leads[index]) begin
      expect_write(IRQ_STATUS, 32'hf, 1'b0);
      @(posedge pclk);
      #0.5;
      power_done = 1'b1;
      @(posedge pclk);
      #0.5;
      power_done = 1'b0;
      apb(1'b0, IRQ_STATUS, 32'd0, data, error, waits);
      if (data !== 32'h8)
        fail($sformatf("IRQ_STATUS read %h after power_done, expected 08", data));
      read_at_reset(IRQ_STATUS, leads[index], data, error);
      if (error | (data !== 32'h0))
        fail($sformatf("IRQ_STATUS read set up %0.2f ns into rst_n returned %h, expected 00",
                       leads[index], data));
    end

    if (errors == 0)
      $display("PASS toa_regs_tb");
    else
      $display("FAIL toa_regs_tb %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog");
    $finish;
  end

endmodule
