// Scan clock multiplexer

module cec_clkmux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // Invert the select
  INVx2_ASAP7_75t_L u_select_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  // Select scan_clk in test mode
  AO22x2_ASAP7_75t_L u_mux (
    .A1(scan_clk),
    .A2(test_mode),
    .B1(func_clk),
    .B2(test_mode_n),
    .Y(clk_out)
  );

endmodule
