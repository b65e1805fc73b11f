// Unit testbench of the SRAM wrappers and their behavioural models.
`timescale 1ns/1ps
module toa_regfile_tb;

  logic        clk = 1'b0;
  logic        rd_en = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic [63:0] rd_data;
  logic        wr_en = 1'b0;
  logic [6:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        ram_en = 1'b0;
  logic        ram_wr_en = 1'b0;
  logic [7:0]  ram_addr = '0;
  logic [63:0] ram_wr_data = '0;
  logic [63:0] ram_rd_data;

  logic [63:0] regfile_words [0:127];
  logic [63:0] ram_words [0:255];
  int          errors = 0;

  always #0.5 clk = ~clk;

  toa_regfile u_regfile (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  toa_ram256 u_ram (
    .clk     (clk),
    .en      (ram_en),
    .wr_en   (ram_wr_en),
    .addr    (ram_addr),
    .wr_data (ram_wr_data),
    .rd_data (ram_rd_data)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  initial begin
    // FILL BOTH
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      wr_en = address < 128;
      wr_addr = address[6:0];
      wr_data = {$urandom, $urandom};
      ram_en = 1'b1;
      ram_wr_en = 1'b1;
      ram_addr = address[7:0];
      ram_wr_data = {$urandom, $urandom};
      if (address < 128)
        regfile_words[address] = wr_data;
      ram_words[address] = ram_wr_data;
    end
    @(negedge clk);
    wr_en = 1'b0;
    ram_en = 1'b0;
    ram_wr_en = 1'b0;

    // REGISTERED READ
    for (int address = 0; address < 128; address++) begin
      rd_en = 1'b1;
      rd_addr = address[6:0];
      @(negedge clk);
      check(rd_data === regfile_words[address], $sformatf("regfile word %0d", address));
    end

    // READ DATA HOLDS WHILE DISABLED
    rd_en = 1'b0;
    rd_addr = 7'd3;
    repeat (3) @(negedge clk);
    check(rd_data === regfile_words[127], "regfile read data did not hold");

    // READ AND WRITE OF ONE ADDRESS AT ONE EDGE
    rd_en = 1'b1;
    rd_addr = 7'd9;
    wr_en = 1'b1;
    wr_addr = 7'd9;
    wr_data = ~regfile_words[9];
    @(negedge clk);
    check(rd_data === regfile_words[9], "same-edge read did not return the old word");
    wr_en = 1'b0;
    @(negedge clk);
    check(rd_data === ~regfile_words[9], "write lost");

    // SINGLE PORT
    for (int address = 0; address < 256; address++) begin
      ram_en = 1'b1;
      ram_addr = address[7:0];
      @(negedge clk);
      check(ram_rd_data === ram_words[address], $sformatf("ram word %0d", address));
    end
    ram_wr_en = 1'b1;
    ram_addr = 8'd7;
    ram_wr_data = 64'd0;
    @(negedge clk);
    check(ram_rd_data === ram_words[255], "ram read data changed on a write");
    ram_en = 1'b0;
    ram_wr_en = 1'b0;
    ram_addr = 8'd8;
    @(negedge clk);
    check(ram_rd_data === ram_words[255], "ram read data did not hold");
    ram_en = 1'b1;
    ram_addr = 8'd7;
    @(negedge clk);
    check(ram_rd_data === 64'd0, "ram write lost");

    if (errors == 0)
      $display("PASS toa_regfile_tb");
    else
      $display("FAIL toa_regfile_tb %0d errors", errors);
    $finish;
  end

endmodule
