// Register whose bit i is clocked by phase clock i % 4.
module sme_phase_reg #(
  parameter int WIDTH = 1
) (
  input  logic [3:0]       clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar ph = 0; ph < 4; ph++) begin : g_phase
    localparam int COUNT = (WIDTH + 3 - ph) / 4;

    if (COUNT > 0) begin : g_bank
      logic [COUNT-1:0] bank_d;
      logic [COUNT-1:0] bank_q;

      for (genvar j = 0; j < COUNT; j++) begin : g_bit
        assign bank_d[j] = d[4 * j + ph];
        assign q[4 * j + ph] = bank_q[j];
      end

      always_ff @(posedge clk[ph]) begin
        bank_q <= bank_d;
      end
    end
  end

endmodule
