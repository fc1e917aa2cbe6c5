// Macro clock gate wrapper
// Drives one SRAM clock pin (about 25 fF with its short wire). The kit's
// strong gate keeps the edge at the pin within the macro's characterized
// clock slew; the clock tree stage may change its size and threshold flavour.
// The test enable is tied off: the gate follows its enable alone.

module cec_macro_icg (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  // Connect the kit cell
  ICGx8DC_ASAP7_75t_L u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gclk)
  );

endmodule
