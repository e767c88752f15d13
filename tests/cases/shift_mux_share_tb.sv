`timescale 1ns / 1ps

module shift_mux_share_tb;

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;
  logic test_mode  = 1'b0;
  logic shift_clk2 = 1'b0;
  logic shift_clk3 = 1'b0;
  int   edges2       = 0;
  int   edges3       = 0;
  int   edges_fabric = 0;

  // CLOCK MUXES
  // shift_clk3 feeds two muxes, as it feeds phase 3 and the fabric clock in the slice.
  wire clk2        = (core_clk & ~test_mode) | (shift_clk2 & test_mode);
  wire clk3        = (core_clk & ~test_mode) | (shift_clk3 & test_mode);
  wire fabric_clk3 = (fabric_clk & ~test_mode) | (shift_clk3 & test_mode);

  always @(posedge clk2) edges2++;
  always @(posedge clk3) edges3++;
  always @(posedge fabric_clk3) edges_fabric++;

  // SHIFT DRIVER
  // test_mode is written from the class, as the bench's shift run does.
  class driver;
    task automatic shift(int phase);
      test_mode = 1'b1;
      #1;
      repeat (400) begin
        if (phase == 2) shift_clk2 = 1'b1;
        else shift_clk3 = 1'b1;
        #0.625;
        if (phase == 2) shift_clk2 = 1'b0;
        else shift_clk3 = 1'b0;
        #0.625;
      end
    endtask
  endclass

  initial begin
    static driver bench = new;
    static int    phase = 3;
    void'($value$plusargs("phase=%d", phase));
    repeat (4) begin
      core_clk   = 1'b1;
      fabric_clk = 1'b1;
      #0.5;
      core_clk   = 1'b0;
      fabric_clk = 1'b0;
      #0.5;
    end
    bench.shift(phase);
    $display("phase %0d: edges of clk2 %0d, clk3 %0d, fabric_clk3 %0d", phase, edges2, edges3, edges_fabric);
    if ((phase == 2 ? edges2 : edges3) != 404) $error("phase %0d did not shift", phase);
    $finish;
  end

endmodule
