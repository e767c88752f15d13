// Two-flop synchroniser for one level or toggle signal.
module sme_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= d;
    sync <= meta;
  end

  assign q = sync;

endmodule
