// Reset synchroniser: asserts at once, releases on the second clock edge.
module sme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Held inactive in test mode, so that shift never sees a reset.
  assign rst_sync_n = sync | test_mode;

endmodule
