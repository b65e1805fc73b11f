// Watchers bound into the memory derivative's wrappers that hold every cut's pins to the wrapper's ports.

// Samples at the falling clk edge, where every wrapper input is settled, the access that the next rising edge
// makes, and checks that the cut clock rose at that edge exactly when the wrapper's own clock did and the cut
// was accessed.
module toa_rf64_cut_clock_watch (
  input logic  wrapper_clk,
  input logic  cut_clk,
  input logic  access,
  input string name
);

  int edges = 0;
  int wrapper_edges = 0;
  bit expected = 1'b0;
  bit armed = 1'b0;

  always @(posedge cut_clk) edges++;
  always @(posedge wrapper_clk) wrapper_edges++;

  always @(negedge toa_tb.clk) begin
    if (armed && edges != int'(expected && wrapper_edges > 0))
      $error("%m: %s clock rose %0d times in a cycle %s an access", name, edges, expected ? "with" : "without");
    edges = 0;
    wrapper_edges = 0;
    armed = (access === 1'b0 || access === 1'b1);
    expected = (access === 1'b1);
  end

endmodule

// Register file split in depth: both ports of cut k serve addresses with bit 6 equal to k.
module toa_rf64_regfile_watch (
  input logic        clk,
  input logic        rd_en,
  input logic [6:0]  rd_addr,
  input logic [63:0] rd_data,
  input logic        wr_en,
  input logic [6:0]  wr_addr,
  input logic [63:0] wr_data,
  input logic [1:0]  cut_clk,
  input logic [1:0]  cut_ren,
  input logic [1:0]  cut_wen,
  input logic [5:0]  cut_raddr [2],
  input logic [5:0]  cut_waddr [2],
  input logic [63:0] cut_wdata [2],
  input logic [63:0] cut_rdata [2]
);

  logic [1:0] read_cut;
  logic [1:0] write_cut;
  logic       last_cut = 1'bx;

  assign read_cut = {rd_en & rd_addr[6], rd_en & ~rd_addr[6]};
  assign write_cut = {wr_en & wr_addr[6], wr_en & ~wr_addr[6]};

  for (genvar cut = 0; cut < 2; cut++) begin : g_cut
    toa_rf64_cut_clock_watch u_clock (.wrapper_clk(clk), .cut_clk(cut_clk[cut]), .access(read_cut[cut] | write_cut[cut]),
                                      .name($sformatf("cut %0d", cut)));
  end

  always @(negedge toa_tb.clk) begin
    if (^{rd_en, wr_en} !== 1'bx) begin
      for (int cut = 0; cut < 2; cut++) begin
        if (cut_ren[cut] !== read_cut[cut] || cut_wen[cut] !== write_cut[cut])
          $error("%m: cut %0d enables %b%b for a read %b at %h and a write %b at %h", cut, cut_ren[cut],
                 cut_wen[cut], rd_en, rd_addr, wr_en, wr_addr);
        if (read_cut[cut] && cut_raddr[cut] !== rd_addr[5:0])
          $error("%m: cut %0d read at %h for address %h", cut, cut_raddr[cut], rd_addr);
        if (write_cut[cut] && (cut_waddr[cut] !== wr_addr[5:0] || cut_wdata[cut] !== wr_data))
          $error("%m: cut %0d written at %h for address %h", cut, cut_waddr[cut], wr_addr);
      end
    end
    if ((last_cut === 1'b0 || last_cut === 1'b1) && rd_data !== cut_rdata[last_cut])
      $error("%m: read data %h, where cut %0d of the last read holds %h", rd_data, last_cut, cut_rdata[last_cut]);
  end

  always @(posedge toa_tb.clk) begin
    if (rd_en === 1'b1)
      last_cut <= rd_addr[6];
  end

endmodule

// Capture SRAM split by buffer half, each port on its own gated clock.
module toa_rf64_capture_watch (
  input logic        rd_clk,
  input logic        wr_clk,
  input logic        rd_en,
  input logic [6:0]  rd_addr,
  input logic [63:0] rd_data,
  input logic        wr_en,
  input logic [6:0]  wr_addr,
  input logic [63:0] wr_data,
  input logic [1:0]  cut_rclk,
  input logic [1:0]  cut_wclk,
  input logic [1:0]  cut_ren,
  input logic [1:0]  cut_wen,
  input logic [5:0]  cut_raddr [2],
  input logic [5:0]  cut_waddr [2],
  input logic [63:0] cut_wdata [2],
  input logic [63:0] cut_rdata [2]
);

  logic [1:0] read_cut;
  logic [1:0] write_cut;
  logic       last_cut = 1'bx;

  assign read_cut = {rd_en & rd_addr[6], rd_en & ~rd_addr[6]};
  assign write_cut = {wr_en & wr_addr[6], wr_en & ~wr_addr[6]};

  for (genvar cut = 0; cut < 2; cut++) begin : g_cut
    toa_rf64_cut_clock_watch u_read_clock (.wrapper_clk(rd_clk), .cut_clk(cut_rclk[cut]), .access(read_cut[cut]),
                                           .name($sformatf("cut %0d read", cut)));
    toa_rf64_cut_clock_watch u_write_clock (.wrapper_clk(wr_clk), .cut_clk(cut_wclk[cut]), .access(write_cut[cut]),
                                            .name($sformatf("cut %0d write", cut)));
  end

  always @(negedge toa_tb.clk) begin
    if (^{rd_en, wr_en} !== 1'bx) begin
      if (read_cut[0] && write_cut[0] || read_cut[1] && write_cut[1])
        $error("%m: one half read at %h and written at %h in one cycle", rd_addr, wr_addr);
      for (int cut = 0; cut < 2; cut++) begin
        if (cut_ren[cut] !== read_cut[cut] || cut_wen[cut] !== write_cut[cut])
          $error("%m: half %0d enables %b%b for a read %b at %h and a write %b at %h", cut, cut_ren[cut],
                 cut_wen[cut], rd_en, rd_addr, wr_en, wr_addr);
        if (read_cut[cut] && cut_raddr[cut] !== rd_addr[5:0])
          $error("%m: half %0d read at %h for address %h", cut, cut_raddr[cut], rd_addr);
        if (write_cut[cut] && (cut_waddr[cut] !== wr_addr[5:0] || cut_wdata[cut] !== wr_data))
          $error("%m: half %0d written at %h for address %h", cut, cut_waddr[cut], wr_addr);
      end
    end
    if ((last_cut === 1'b0 || last_cut === 1'b1) && rd_data !== cut_rdata[last_cut])
      $error("%m: read data %h, where half %0d of the last read holds %h", rd_data, last_cut, cut_rdata[last_cut]);
  end

  always @(posedge toa_tb.clk) begin
    if (rd_en === 1'b1)
      last_cut <= rd_addr[6];
  end

endmodule

// Bin store split in width: both cuts take every access.
module toa_rf64_ram_watch (
  input logic        clk,
  input logic        en,
  input logic        wr_en,
  input logic [7:0]  addr,
  input logic [63:0] wr_data,
  input logic [63:0] rd_data,
  input logic [1:0]  cut_clk,
  input logic [1:0]  cut_ce,
  input logic [1:0]  cut_we,
  input logic [7:0]  cut_addr [2],
  input logic [31:0] cut_wd [2],
  input logic [31:0] cut_rd [2]
);

  for (genvar cut = 0; cut < 2; cut++) begin : g_cut
    toa_rf64_cut_clock_watch u_clock (.wrapper_clk(clk), .cut_clk(cut_clk[cut]), .access(en), .name(cut ? "high cut" : "low cut"));
  end

  always @(negedge toa_tb.clk) begin
    if (en === 1'b0 || en === 1'b1) begin
      for (int cut = 0; cut < 2; cut++) begin
        if (cut_ce[cut] !== en || (en && cut_we[cut] !== wr_en))
          $error("%m: cut %0d enables %b%b for an access %b%b", cut, cut_ce[cut], cut_we[cut], en, wr_en);
        if (en && cut_addr[cut] !== addr)
          $error("%m: cut %0d at %h for address %h", cut, cut_addr[cut], addr);
        if (en && wr_en && cut_wd[cut] !== wr_data[32 * cut +: 32])
          $error("%m: cut %0d written %h for %h", cut, cut_wd[cut], wr_data);
      end
      if (rd_data !== {cut_rd[1], cut_rd[0]})
        $error("%m: read data %h from cuts %h and %h", rd_data, cut_rd[1], cut_rd[0]);
    end
  end

endmodule

// BINDS
bind toa_regfile toa_rf64_regfile_watch u_rf64_watch (
  .clk(clk), .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
  .cut_clk({u_cut1.rclk, u_cut0.rclk}), .cut_ren({u_cut1.ren_in, u_cut0.ren_in}),
  .cut_wen({u_cut1.wen_in, u_cut0.wen_in}), .cut_raddr('{u_cut0.raddr_in, u_cut1.raddr_in}),
  .cut_waddr('{u_cut0.waddr_in, u_cut1.waddr_in}), .cut_wdata('{u_cut0.wdata_in, u_cut1.wdata_in}),
  .cut_rdata('{u_cut0.rdata_out, u_cut1.rdata_out})
);

bind toa_capture_memory toa_rf64_capture_watch u_rf64_watch (
  .rd_clk(rd_clk), .wr_clk(wr_clk), .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
  .cut_rclk({u_cut1.rclk, u_cut0.rclk}), .cut_wclk({u_cut1.wclk, u_cut0.wclk}),
  .cut_ren({u_cut1.ren_in, u_cut0.ren_in}), .cut_wen({u_cut1.wen_in, u_cut0.wen_in}),
  .cut_raddr('{u_cut0.raddr_in, u_cut1.raddr_in}), .cut_waddr('{u_cut0.waddr_in, u_cut1.waddr_in}),
  .cut_wdata('{u_cut0.wdata_in, u_cut1.wdata_in}), .cut_rdata('{u_cut0.rdata_out, u_cut1.rdata_out})
);

bind toa_ram256 toa_rf64_ram_watch u_rf64_watch (
  .clk(clk), .en(en), .wr_en(wr_en), .addr(addr), .wr_data(wr_data), .rd_data(rd_data),
  .cut_clk({u_cut_high.clk, u_cut_low.clk}), .cut_ce({u_cut_high.ce_in, u_cut_low.ce_in}),
  .cut_we({u_cut_high.we_in, u_cut_low.we_in}), .cut_addr('{u_cut_low.addr_in, u_cut_high.addr_in}),
  .cut_wd('{u_cut_low.wd_in, u_cut_high.wd_in}), .cut_rd('{u_cut_low.rd_out, u_cut_high.rd_out})
);
