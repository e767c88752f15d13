// Loadable register whose bit i is clocked by phase clock i % 4.
module sme_wide_reg #(
  parameter int WIDTH = 1
) (
  input  logic [3:0]       clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic bit_q;

    always_ff @(posedge clk[i % 4]) begin
      if (enable) begin
        bit_q <= d[i];
      end
    end

    assign q[i] = bit_q;
  end

endmodule
