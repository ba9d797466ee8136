// Clock select for test. select is static in each mode (case analysis in the constraints), so the
// mux needs no glitch protection.
module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk
);

  logic select_functional;

  INVx2_ASAP7_75t_L u_select_inv (.A(select_test), .Y(select_functional));
  AO22x2_ASAP7_75t_L u_mux (.A1(functional_clk), .A2(select_functional), .B1(test_clk), .B2(select_test), .Y(clk));

endmodule
