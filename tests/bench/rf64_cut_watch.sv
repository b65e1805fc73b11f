// Watchers bound into the memory derivative's cuts and into the testbench that hold each cut to its store's rules.

// ACCESS RECORD
// Each cut's watcher records the accesses of its clock edges under its store, the part of its instance name
// before "u_cut", which is the same whether the design is read hierarchically or flattened.
package toa_rf64_watch_pkg;

  int         reads [string];       // store -> cuts read at this edge, one bit each
  int         writes [string];      // store -> cuts written at this edge
  logic [8:0] ram_access [string][int];

  function automatic string store_of(string path, output int cut);
    for (int index = 0; index + 5 <= path.len(); index++) begin
      if (path.substr(index, index + 4) == "u_cut") begin
        cut = (path.len() > index + 6 && (path[index + 5] == "1" || path.substr(index + 5, index + 6) == "_h")) ? 1 : 0;
        return path.substr(0, index - 1);
      end
    end
    cut = -1;
    return "";
  endfunction

endpackage

// Register-file cut: every rising edge of a port's clock comes with an access on that cut, and the access is
// recorded for the store's checks.
module toa_rf64_regfile_cut_watch (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);
  import toa_rf64_watch_pkg::*;

  string store;
  int    cut;

  initial begin
    store = store_of($sformatf("%m"), cut);
    if (cut < 0)
      $error("%m: no cut in the instance name");
  end

  always @(posedge rclk) begin
    if (ren_in !== 1'b1 && wen_in !== 1'b1)
      $error("%m: read clock rose without an access");
    if (ren_in === 1'b1)
      reads[store] = reads.exists(store) ? reads[store] | (1 << cut) : (1 << cut);
  end

  always @(posedge wclk) begin
    if (wen_in !== 1'b1 && ren_in !== 1'b1)
      $error("%m: write clock rose without an access");
    if (wen_in === 1'b1)
      writes[store] = writes.exists(store) ? writes[store] | (1 << cut) : (1 << cut);
  end

endmodule

// Bin-store cut: its clock rises only with the store enabled, and both cuts take the same access.
module toa_rf64_ram_cut_watch (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);
  import toa_rf64_watch_pkg::*;

  string store;
  int    cut;

  initial begin
    store = store_of($sformatf("%m"), cut);
    if (cut < 0)
      $error("%m: no cut in the instance name");
  end

  always @(posedge clk) begin
    if (ce_in !== 1'b1)
      $error("%m: clock rose without an access");
    ram_access[store][cut] = {we_in, addr_in};
  end

endmodule

// Store checks at every falling clk edge, over the edge before it: the two cuts of a depth split are never
// read or written together, a capture half is never read and written in one cycle, and the bin store's
// two cuts see one access.
module toa_rf64_store_watch (
  input logic clk
);
  import toa_rf64_watch_pkg::*;

  always @(negedge clk) begin
    foreach (reads[store])
      if (reads[store] == 3)
        $error("%m: %s read in both cuts at one edge", store);
    foreach (writes[store])
      if (writes[store] == 3)
        $error("%m: %s written in both cuts at one edge", store);
    foreach (reads[store])
      if (writes.exists(store) && (reads[store] & writes[store]) != 0 && is_capture(store))
        $error("%m: %s read and written in one half at one edge", store);
    foreach (ram_access[store]) begin
      if (!ram_access[store].exists(0) || !ram_access[store].exists(1))
        $error("%m: %s accessed in one cut only", store);
      else if (ram_access[store][0] !== ram_access[store][1])
        $error("%m: %s cuts accessed as %h and %h at one edge", store, ram_access[store][0], ram_access[store][1]);
    end
    reads.delete();
    writes.delete();
    ram_access.delete();
  end

  function automatic bit is_capture(string store);
    for (int index = 0; index + 5 <= store.len(); index++)
      if (store.substr(index, index + 4) == "u_csi")
        return 1'b1;
    return 1'b0;
  endfunction

endmodule

// BINDS
bind fakeregfile_64x64 toa_rf64_regfile_cut_watch u_rf64_watch (
  .rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in)
);
bind fakeram7_256x32 toa_rf64_ram_cut_watch u_rf64_watch (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in)
);
bind toa_tb toa_rf64_store_watch u_rf64_store_watch (.clk(clk));
