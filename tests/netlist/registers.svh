  // REGISTER MAP
  localparam logic [11:0] CONFIG = 12'h000;
  localparam logic [11:0] THRESHOLD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] POWER = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] LATENCY_LAST = 12'h020;
  localparam logic [11:0] LATENCY_MAX = 12'h024;
  localparam logic [11:0] RESULTS = 12'h050;
  localparam logic [11:0] DROPPED = 12'h054;
  localparam logic [11:0] REPEATED = 12'h058;
  localparam logic [31:0] RESULT_IRQ = 32'h1;
  localparam logic [31:0] DROPPED_IRQ = 32'h2;
  localparam logic [31:0] REPEATED_IRQ = 32'h4;
  localparam logic [31:0] POWER_IRQ = 32'h8;

  // Every statistics register, in address order
  localparam int STATISTICS = 10;
  localparam logic [11:0] statistic_addresses [STATISTICS] = '{12'h020, 12'h024, 12'h030, 12'h034, 12'h038, 12'h03C,
                                                               12'h040, 12'h050, 12'h054, 12'h058};
  string statistic_names [STATISTICS] = '{"LATENCY_LAST", "LATENCY_MAX", "CYCLES_COV", "CYCLES_JACOBI",
                                          "CYCLES_SELECT", "CYCLES_SCAN", "CYCLES_DETECT", "RESULTS", "DROPPED",
                                          "REPEATED"};

  // The bits under the mask must read as expected. Each read is listed on
  // the line that the caller displays.
  string register_reads = "";

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string when);
    logic [31:0] data;
    apb_access(1'b0, address, '0, data);
    register_reads = {register_reads, register_reads == "" ? "" : ", ", $sformatf("%s 0x%0h", name, data)};
    if ((data & mask) !== expected)
      fail($sformatf("%s 0x%0h %s, not 0x%0h%s", name, data, when, expected,
                     mask == '1 ? "" : $sformatf(" under mask 0x%0h", mask)));
  endtask

  function automatic void show_register_reads(input string when);
    $display("%t  read %s: %s", $realtime, when, register_reads);
    register_reads = "";
  endfunction
