// Test clock mux

module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // The select is static in each mode, so the mux needs no glitch protection.
  INVx1_ASAP7_75t_L u_select_invert (
    .A(select_test),
    .Y(select_functional)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1(clk_functional),
    .A2(select_functional),
    .B1(clk_test),
    .B2(select_test),
    .Y (clk_out)
  );

endmodule
