// Single-port 2048x39 SRAM with its clock gated by each access.
module sme_ram_2048x39 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [10:0]   addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic access;
  logic gclk;

  // No access in test mode: the SRAM is neither clocked nor enabled.
  assign access = ce & ~test_mode;

  sme_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(1'b0),
    .gclk       (gclk)
  );

  fakeram7_2048x39 u_ram (
    .clk    (gclk),
    .ce_in  (access),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
