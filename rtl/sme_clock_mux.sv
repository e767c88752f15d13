// Selects the functional clock or a shift clock for one phase group.
module sme_clock_mux (
  input  logic func_clk,
  input  logic shift_clk,
  input  logic test_mode,
  output logic clk
);

  logic test_mode_n;

  // The library has no 2:1 mux, so the select is built from an AO22.
  INVx2_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1(func_clk),
    .A2(test_mode_n),
    .B1(shift_clk),
    .B2(test_mode),
    .Y (clk)
  );

endmodule
