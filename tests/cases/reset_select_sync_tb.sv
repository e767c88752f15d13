`timescale 1ns / 1ps

module reset_select_sync_tb;

  logic clk = 1'b0;
  logic rst_n;
  logic meta;
  logic sync;

  // SELECT BITS
  // The number comes from a plusarg at time zero, as in the mutation build,
  // so the simulator cannot fold the select bit into a constant.
  function automatic int chosen();
    if (!$value$plusargs("mutant=%d", chosen)) chosen = 4;
  endfunction

  int        number = chosen();
  wire [3:0] on     = 4'(1) << number;

  reset_select_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .select(on[1]),
    .meta  (meta),
    .sync  (sync)
  );

  always #0.5 clk = ~clk;

  // RESET DRIVER
  // Every write of rst_n is made from the class, as the slice's bench makes
  // its reset writes. A direct write from the initial block makes the
  // simulator compute clear_n at every step, and the case then passes.
  class driver;
    task automatic write_reset(bit value);
      rst_n = value;
    endtask
  endclass

  initial begin
    static driver bench = new;
    bit want_sync;

    bench.write_reset(1'b0);
    repeat (2) @(posedge clk);
    #0.1;
    bench.write_reset(1'b1);
    repeat (3) @(posedge clk);

    // Reset between two edges
    #0.1;
    bench.write_reset(1'b0);
    #0.1;
    want_sync = on[1];
    $display("mutant %0d, 0.1 ns after rst_n fell: meta %b sync %b, the language gives meta 0 sync %b",
             number, meta, sync, want_sync);
    if (meta !== 1'b0 || sync !== want_sync) $error("the asynchronous clear of sync did not act at once");
    @(posedge clk);
    #0.1;
    $display("after the next clock edge: meta %b sync %b", meta, sync);
    $finish;
  end

endmodule
