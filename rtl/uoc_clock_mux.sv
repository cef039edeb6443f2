// ============================================================================
// uoc_clock_mux.sv : APB clock select for scan test
// ============================================================================

module uoc_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // The kit has no MUX2, so the mux is an AO22 with an inverted select.
  // Both cells are instantiated to give the constraints fixed pin names.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_functional),
    .B2 (functional_select),
    .Y  (clk_out)
  );

endmodule
