// Root clock mux

module eq_clock_mux (
  input  logic function_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic root_clk
);

  logic function_select;

  assign function_select = ~test_select;

  // The kit has no two-input mux, so one AND-OR cell is the fixed switch point.
  // Both clocks pass through the same single stage, and the select is static.
  AO22x2_ASAP7_75t_R u_mux (
    .A1(function_clk),
    .A2(function_select),
    .B1(test_clk),
    .B2(test_select),
    .Y (root_clk)
  );

endmodule
