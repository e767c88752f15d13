`timescale 1ns / 1ps

module reset_select_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic select,
  output logic meta,
  output logic sync
);

  wire clear_n = rst_n | select;

  always @(posedge clk, negedge rst_n)
    if (!rst_n) meta <= 1'b0;
    else meta <= 1'b1;

  always @(posedge clk, negedge clear_n)
    if (!clear_n) sync <= 1'b0;
    else sync <= meta;

endmodule
