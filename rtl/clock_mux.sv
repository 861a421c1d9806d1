// Clock root selection for test, built from fixed kit cells
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_mode;

  // test_mode is static, so a small inverter will do for the select
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(func_mode)
  );

  // Each clock passes one AND-OR arc of the same depth. AO22x2 is used
  // because its rise and fall delays lie within a few ps of each other
  // and it drives the root buffer of a tree.
  AO22x2_ASAP7_75t_R u_clock_select (
    .A1(clk_func),
    .A2(func_mode),
    .B1(clk_test),
    .B2(test_mode),
    .Y (clk_out)
  );

endmodule
