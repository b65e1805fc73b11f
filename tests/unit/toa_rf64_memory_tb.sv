// Unit testbench of the memory derivative's SRAM wrappers against the base's single macros.
`timescale 1ns/1ps
module toa_rf64_memory_tb;

  logic        clk = 1'b0;

  // capture SRAM
  logic        capture_rd_en = 1'b0;
  logic [6:0]  capture_rd_addr = '0;
  logic [63:0] capture_rd_data;
  logic [63:0] capture_expected;
  logic        capture_wr_en = 1'b0;
  logic [6:0]  capture_wr_addr = '0;
  logic [63:0] capture_wr_data = '0;

  // solver register file
  logic        regfile_rd_en = 1'b0;
  logic [6:0]  regfile_rd_addr = '0;
  logic [63:0] regfile_rd_data;
  logic [63:0] regfile_expected;
  logic        regfile_wr_en = 1'b0;
  logic [6:0]  regfile_wr_addr = '0;
  logic [63:0] regfile_wr_data = '0;

  // bin store
  logic        ram_en = 1'b0;
  logic        ram_wr_en = 1'b0;
  logic [7:0]  ram_addr = '0;
  logic [63:0] ram_wr_data = '0;
  logic [63:0] ram_rd_data;
  logic [63:0] ram_expected;

  logic        swap_traffic = 1'b0;   // capture traffic of a buffer swap, halves kept apart
  int          errors = 0;
  int          cycles = 0;
  int          idle_cycles = 0;
  int          same_word_cycles = 0;
  int          cut_changes = 0;
  string       section = "power-up";

  // The unknown states of the selection registers need a four-state simulator, which Verilator is not.
`ifdef VERILATOR
  localparam bit FOUR_STATE = 1'b0;
`else
  localparam bit FOUR_STATE = 1'b1;
`endif

  always #0.5 clk = ~clk;

  // DERIVATIVE WRAPPERS
  toa_capture_memory u_capture (
    .rd_clk  (clk),
    .rd_en   (capture_rd_en),
    .rd_addr (capture_rd_addr),
    .rd_data (capture_rd_data),
    .wr_clk  (clk),
    .wr_en   (capture_wr_en),
    .wr_addr (capture_wr_addr),
    .wr_data (capture_wr_data)
  );

  toa_regfile u_regfile (
    .clk     (clk),
    .rd_en   (regfile_rd_en),
    .rd_addr (regfile_rd_addr),
    .rd_data (regfile_rd_data),
    .wr_en   (regfile_wr_en),
    .wr_addr (regfile_wr_addr),
    .wr_data (regfile_wr_data)
  );

  toa_ram256 u_ram (
    .clk     (clk),
    .en      (ram_en),
    .wr_en   (ram_wr_en),
    .addr    (ram_addr),
    .wr_data (ram_wr_data),
    .rd_data (ram_rd_data)
  );

  // BASE MACROS
  fakeregfile_128x64 u_capture_base (
    .rclk      (clk),
    .ren_in    (capture_rd_en),
    .raddr_in  (capture_rd_addr),
    .rdata_out (capture_expected),
    .wclk      (clk),
    .wen_in    (capture_wr_en),
    .waddr_in  (capture_wr_addr),
    .wdata_in  (capture_wr_data),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_regfile_base (
    .rclk      (clk),
    .ren_in    (regfile_rd_en),
    .raddr_in  (regfile_rd_addr),
    .rdata_out (regfile_expected),
    .wclk      (clk),
    .wen_in    (regfile_wr_en),
    .waddr_in  (regfile_wr_addr),
    .wdata_in  (regfile_wr_data),
    .wmask_in  ({64{1'b1}})
  );

  fakeram_256x64 u_ram_base (
    .clk     (clk),
    .ce_in   (ram_en),
    .we_in   (ram_wr_en),
    .addr_in (ram_addr),
    .wd_in   (ram_wr_data),
    .rd_out  (ram_expected)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("cycle %0d, %s: %s", cycles, section, message);
      errors++;
    end
  endtask

  task automatic compare_read_data(input string moment);
    check(capture_rd_data === capture_expected,
          $sformatf("capture read %h, base %h, %s", capture_rd_data, capture_expected, moment));
    check(regfile_rd_data === regfile_expected,
          $sformatf("register file read %h, base %h, %s", regfile_rd_data, regfile_expected, moment));
    check(ram_rd_data === ram_expected,
          $sformatf("bin store read %h, base %h, %s", ram_rd_data, ram_expected, moment));
  endtask

  // CUT CLOCK EDGES
  // Clock pins of the eight cuts: capture read 0 and 1, capture write 0 and 1, register file 0 and 1,
  // bin store low and high.
  int edges [8];
  bit expected_edge [8];

  always @(posedge u_capture.u_cut0.rclk) edges[0]++;
  always @(posedge u_capture.u_cut1.rclk) edges[1]++;
  always @(posedge u_capture.u_cut0.wclk) edges[2]++;
  always @(posedge u_capture.u_cut1.wclk) edges[3]++;
  always @(posedge u_regfile.u_cut0.rclk) edges[4]++;
  always @(posedge u_regfile.u_cut1.rclk) edges[5]++;
  always @(posedge u_ram.u_cut_low.clk) edges[6]++;
  always @(posedge u_ram.u_cut_high.clk) edges[7]++;

  // The register file's two ports share one clock pin a cut, so its write pin must follow the read pin.
  always @(posedge u_regfile.u_cut0.wclk) check(u_regfile.u_cut0.rclk === 1'b1, "register file cut 0 write clock apart");
  always @(posedge u_regfile.u_cut1.wclk) check(u_regfile.u_cut1.rclk === 1'b1, "register file cut 1 write clock apart");

  // Each cut runs exactly in the cycles whose request selects it by address bit 6.
  always @(posedge clk) begin
    expected_edge[0] = capture_rd_en && !capture_rd_addr[6];
    expected_edge[1] = capture_rd_en && capture_rd_addr[6];
    expected_edge[2] = capture_wr_en && !capture_wr_addr[6];
    expected_edge[3] = capture_wr_en && capture_wr_addr[6];
    expected_edge[4] = (regfile_rd_en && !regfile_rd_addr[6]) || (regfile_wr_en && !regfile_wr_addr[6]);
    expected_edge[5] = (regfile_rd_en && regfile_rd_addr[6]) || (regfile_wr_en && regfile_wr_addr[6]);
    expected_edge[6] = ram_en;
    expected_edge[7] = ram_en;
  end

  // PER-CYCLE COMPARISON
  // Clock edges are counted a quarter period after the rising edge, when the cuts have settled and
  // before the stimulus changes at the falling edge. Read data is compared then and again a quarter
  // period before the next rising edge, where the reading flops sample it behind the next request.
  string cut_names [8] = '{"capture read 0", "capture read 1", "capture write 0", "capture write 1",
                           "register file 0", "register file 1", "bin store low", "bin store high"};

  always @(posedge clk) begin
    #0.25;
    cycles++;
    if (!(capture_rd_en || capture_wr_en || regfile_rd_en || regfile_wr_en || ram_en))
      idle_cycles++;
    for (int cut = 0; cut < 8; cut++) begin
      check(edges[cut] == int'(expected_edge[cut]),
            $sformatf("%s clock: %0d edges, expected %0d", cut_names[cut], edges[cut], expected_edge[cut]));
      edges[cut] = 0;
    end
    compare_read_data("after the edge");
    #0.5;
    compare_read_data("before the next edge");
  end

  // ONE CUT A REQUEST
  // Every read and every write request reaches the port of the one cut that its address selects, so
  // no port of a cut is asked for a second access in the cycle.
  capture_read_one_cut: assert property (@(posedge clk)
    {u_capture.u_cut1.ren_in, u_capture.u_cut0.ren_in} == (capture_rd_en ? (2'b01 << capture_rd_addr[6]) : 2'b00))
    else begin $error("capture read enables %b%b for a read of %b at %h", u_capture.u_cut1.ren_in,
                      u_capture.u_cut0.ren_in, capture_rd_en, capture_rd_addr); errors++; end

  capture_write_one_cut: assert property (@(posedge clk)
    {u_capture.u_cut1.wen_in, u_capture.u_cut0.wen_in} == (capture_wr_en ? (2'b01 << capture_wr_addr[6]) : 2'b00))
    else begin $error("capture write enables %b%b for a write of %b at %h", u_capture.u_cut1.wen_in,
                      u_capture.u_cut0.wen_in, capture_wr_en, capture_wr_addr); errors++; end

  regfile_read_one_cut: assert property (@(posedge clk)
    {u_regfile.u_cut1.ren_in, u_regfile.u_cut0.ren_in} == (regfile_rd_en ? (2'b01 << regfile_rd_addr[6]) : 2'b00))
    else begin $error("register file read enables %b%b for a read of %b at %h", u_regfile.u_cut1.ren_in,
                      u_regfile.u_cut0.ren_in, regfile_rd_en, regfile_rd_addr); errors++; end

  regfile_write_one_cut: assert property (@(posedge clk)
    {u_regfile.u_cut1.wen_in, u_regfile.u_cut0.wen_in} == (regfile_wr_en ? (2'b01 << regfile_wr_addr[6]) : 2'b00))
    else begin $error("register file write enables %b%b for a write of %b at %h", u_regfile.u_cut1.wen_in,
                      u_regfile.u_cut0.wen_in, regfile_wr_en, regfile_wr_addr); errors++; end

  // While capture fills one half and the solver reads the other, no capture cut is read and written in
  // one cycle.
  capture_halves_apart: assert property (@(posedge clk) disable iff (!swap_traffic)
    !(u_capture.u_cut0.ren_in && u_capture.u_cut0.wen_in) && !(u_capture.u_cut1.ren_in && u_capture.u_cut1.wen_in))
    else begin $error("capture cut read and written in one cycle of the buffer swap, read %h, write %h",
                      capture_rd_addr, capture_wr_addr); errors++; end

  // STIMULUS
  // Requests change at the falling edge and hold to the next. Addresses and data move in every
  // cycle without a request too, so that read data may follow no input but the last read.
  task automatic idle();
    capture_rd_en = 1'b0;
    capture_rd_addr = 7'($urandom);
    capture_wr_en = 1'b0;
    capture_wr_addr = 7'($urandom);
    capture_wr_data = {$urandom, $urandom};
    regfile_rd_en = 1'b0;
    regfile_rd_addr = 7'($urandom);
    regfile_wr_en = 1'b0;
    regfile_wr_addr = 7'($urandom);
    regfile_wr_data = {$urandom, $urandom};
    ram_en = 1'b0;
    ram_wr_en = 1'b0;
    ram_addr = 8'($urandom);
    ram_wr_data = {$urandom, $urandom};
  endtask

  task automatic next_cycle();
    @(negedge clk);
    if (capture_rd_en && capture_wr_en && capture_rd_addr == capture_wr_addr)
      same_word_cycles++;
    if (regfile_rd_en && regfile_wr_en && regfile_rd_addr == regfile_wr_addr)
      same_word_cycles++;
    idle();
  endtask

  task automatic capture_write(input logic [6:0] address, input logic [63:0] data);
    capture_wr_en = 1'b1;
    capture_wr_addr = address;
    capture_wr_data = data;
  endtask

  task automatic capture_read(input logic [6:0] address);
    capture_rd_en = 1'b1;
    capture_rd_addr = address;
  endtask

  task automatic regfile_write(input logic [6:0] address, input logic [63:0] data);
    regfile_wr_en = 1'b1;
    regfile_wr_addr = address;
    regfile_wr_data = data;
  endtask

  task automatic regfile_read(input logic [6:0] address);
    regfile_rd_en = 1'b1;
    regfile_rd_addr = address;
  endtask

  function automatic logic [63:0] word();
    return {$urandom, $urandom};
  endfunction

  logic [6:0]  pending_address [4];
  logic [6:0]  address;
  logic [6:0]  previous_read;
  logic [63:0] pending_word;

  initial begin
    @(negedge clk);

    // POWER-UP
    // Neither selection register has a reset, so each is unknown until its wrapper's first read.
    repeat (3) next_cycle();
    if (FOUR_STATE) begin
      check(u_regfile.read_upper === 1'bx, $sformatf("register file selection %b at power-up", u_regfile.read_upper));
      check(u_capture.read_half === 1'bx, $sformatf("capture selection %b at power-up", u_capture.read_half));
      check(regfile_rd_data === 64'bx && capture_rd_data === 64'bx, "read data known before a read");
    end
    regfile_write(7'd70, 64'h0123_4567_89ab_cdef);
    capture_write(7'd70, 64'h0000_fedc_ba98_7654);
    next_cycle();
    if (FOUR_STATE) begin
      check(u_regfile.read_upper === 1'bx, "register file selection set by a write");
      check(u_capture.read_half === 1'bx, "capture selection set by a write");
    end
    regfile_read(7'd70);
    capture_read(7'd70);
    next_cycle();
    check(u_regfile.read_upper === 1'b1, $sformatf("register file selection %b after a read of cut 1", u_regfile.read_upper));
    check(u_capture.read_half === 1'b1, $sformatf("capture selection %b after a read of half 1", u_capture.read_half));
    check(regfile_rd_data === 64'h0123_4567_89ab_cdef, "first register file read");
    check(capture_rd_data === 64'h0000_fedc_ba98_7654, "first capture read");

    // FILL
    section = "fill";
    for (int index = 0; index < 256; index++) begin
      if (index < 128) begin
        capture_write(index[6:0], word());
        regfile_write(index[6:0], word());
      end
      ram_en = 1'b1;
      ram_wr_en = 1'b1;
      ram_addr = index[7:0];
      ram_wr_data = word();
      next_cycle();
    end

    // READS ALTERNATING BETWEEN THE CUTS
    section = "alternating reads";
    for (int index = 0; index < 64; index++) begin
      capture_read({1'b0, index[5:0]});
      regfile_read({1'b1, index[5:0]});
      next_cycle();
      capture_read({1'b1, index[5:0]});
      regfile_read({1'b0, index[5:0]});
      next_cycle();
      if (index % 4 == 3)
        repeat (2) next_cycle();
    end

    // READ DATA HOLDS ACROSS A WRITE TO THE OTHER CUT
    section = "hold";
    capture_read(7'd5);
    regfile_read(7'd69);
    next_cycle();
    capture_write(7'd69, word());
    regfile_write(7'd5, word());
    next_cycle();
    next_cycle();

    // READ-DURING-WRITE OF ONE WORD
    // The read returns the old word, in either cut, then the new word on the next read.
    section = "read-during-write";
    foreach (pending_address[index]) begin
      address = {index[0], 6'(17 * index + 3)};
      capture_read(address);
      capture_write(address, word());
      regfile_read(address);
      regfile_write(address, word());
      next_cycle();
      capture_read(address);
      regfile_read(address);
      next_cycle();
    end

    // JACOBI-LIKE CYCLES
    // A read-modify-write stream over a bank of 68 words, written back three cycles after its read,
    // as the Jacobi unit updates a column. Words 0 to 63 sit in cut 0 and 64 to 67 in cut 1, so the
    // stream reads and writes one cut, then reads one cut while it writes the other.
    section = "Jacobi stream";
    for (int pass = 0; pass < 4; pass++) begin
      foreach (pending_address[index])
        pending_address[index] = 'x;
      for (int step = 0; step < 68 + 3; step++) begin
        if (step < 68) begin
          address = pass[0] ? 7'(67 - step) : 7'(step);
          regfile_read(address);
        end
        if (step >= 3) begin
          pending_word = {regfile_rd_data[31:0], regfile_rd_data[63:32]} ^ word();
          regfile_write(pending_address[0], pending_word);
        end
        pending_address[0] = pending_address[1];
        pending_address[1] = pending_address[2];
        pending_address[2] = address;
        next_cycle();
      end
    end

    // Reads and writes of the same bank in both cuts each cycle, in all four pairings and with the
    // write two words behind the read.
    section = "Jacobi pairings";
    for (int step = 0; step < 256; step++) begin
      address = 7'($urandom_range(0, 127));
      regfile_read(address);
      case (step % 4)
        0: regfile_write({address[6], 6'(address[5:0] - 2)}, word());
        1: regfile_write({~address[6], address[5:0]}, word());
        2: regfile_write(address, word());
        default: regfile_write({~address[6], 6'(address[5:0] + 2)}, word());
      endcase
      next_cycle();
    end

    // CAPTURE BUFFER SWAP
    // Four measurements: capture writes the 64 words of one half, a word every other cycle, while the
    // solver reads the other half every cycle. At the boundary the last word of the filled half is
    // written in the cycle of the last read of the other half, and the next cycle reads the new half
    // while capture starts on the old one.
    section = "buffer swap";
    swap_traffic = 1'b1;
    for (int measurement = 0; measurement < 4; measurement++) begin
      for (int beat = 0; beat < 128; beat++) begin
        if (beat[0])
          capture_write({measurement[0], 6'(beat >> 1)}, word());
        if (measurement > 0)
          capture_read({~measurement[0], 6'($urandom_range(0, 63))});
        next_cycle();
      end
    end
    for (int beat = 0; beat < 64; beat++) begin
      capture_write(7'(beat), word());
      capture_read({1'b1, 6'(63 - beat)});
      next_cycle();
    end
    capture_read(7'd64);
    capture_write(7'd0, word());
    next_cycle();
    swap_traffic = 1'b0;

    // RANDOM TRAFFIC
    // One request in eight of each pair reads and writes the same word, and reads alternate between
    // the cuts in about half of the cycles.
    section = "random";
    previous_read = '0;
    for (int step = 0; step < 20000; step++) begin
      if ($urandom_range(0, 3) != 0) begin
        address = ($urandom_range(0, 1) != 0) ? {~previous_read[6], 6'($urandom)} : 7'($urandom);
        capture_read(address);
        regfile_read(address ^ 7'd64);
        if (address[6] != previous_read[6])
          cut_changes++;
        previous_read = address;
      end
      if ($urandom_range(0, 2) != 0) begin
        capture_write(($urandom_range(0, 7) == 0 && capture_rd_en) ? capture_rd_addr : 7'($urandom), word());
        regfile_write(($urandom_range(0, 7) == 0 && regfile_rd_en) ? regfile_rd_addr : 7'($urandom), word());
      end
      if ($urandom_range(0, 4) < 3) begin
        ram_en = 1'b1;
        ram_wr_en = $urandom_range(0, 2) == 0;
        ram_addr = 8'($urandom);
        ram_wr_data = word();
      end
      next_cycle();
    end

    // READ OUT
    section = "read-out";
    for (int index = 0; index < 256; index++) begin
      if (index < 128) begin
        capture_read(index[6:0]);
        regfile_read(index[6:0]);
      end
      ram_en = 1'b1;
      ram_addr = index[7:0];
      next_cycle();
    end

    // POWER CYCLE
    // VDD_SR off and on: the register file's cuts and its selection register come back unknown, as
    // does the base macro. The next measurement writes before it reads, and its first read defines
    // the selection.
    // A two-state simulator holds no unknown state, so this section runs in four states only.
    if (FOUR_STATE) begin
      section = "power cycle";
      force u_regfile.read_upper = 1'bx;
      u_regfile.u_cut0.read_word = 64'bx;
      u_regfile.u_cut1.read_word = 64'bx;
      u_regfile_base.read_word = 64'bx;
      for (int index = 0; index < 64; index++) begin
        u_regfile.u_cut0.memory[index] = 64'bx;
        u_regfile.u_cut1.memory[index] = 64'bx;
      end
      for (int index = 0; index < 128; index++)
        u_regfile_base.memory[index] = 64'bx;
      next_cycle();
      release u_regfile.read_upper;
      for (int index = 0; index < 68; index++) begin
        regfile_write(7'(index), word());
        next_cycle();
        check(u_regfile.read_upper === 1'bx, "register file selection set by a write after the power cycle");
      end
      regfile_read(7'd66);
      next_cycle();
      check(u_regfile.read_upper === 1'b1, "register file selection not set by the first read after the power cycle");
      for (int index = 0; index < 68; index++) begin
        regfile_read(7'(67 - index));
        next_cycle();
      end
    end

    // IDLE
    section = "idle";
    repeat (200) next_cycle();
    @(posedge clk);
    #0.5;

    $display("%0d cycles compared, %0d idle, %0d same-word read-during-write, %0d reads changing cut",
             cycles, idle_cycles, same_word_cycles, cut_changes);
    if (errors == 0) begin
      $display("PASS toa_rf64_memory_tb");
      $display("BENCH PASS");
    end else begin
      $display("FAIL toa_rf64_memory_tb %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
