// ============================================================================
// fse_clock_mux.sv : functional and test clock selection
// ============================================================================

module fse_clock_mux (
  input  logic clk,
  input  logic tclk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  // A kit cell, so that synthesis keeps the mux whole at the clock root
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (tclk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
