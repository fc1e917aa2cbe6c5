// 256x64 SRAM wrapper
// The macro's clock runs only in the cycles in which the bank is read or
// written, and never while test_mode is 1, so that scan shift leaves the
// store as it was.

module cec_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gate_enable;
  logic macro_clk;

  // Open the gate in access cycles of functional mode
  assign gate_enable = ce && !test_mode;

  cec_macro_icg u_gate (
    .clk(clk),
    .enable(gate_enable),
    .gclk(macro_clk)
  );

  // Connect the kit macro
  fakeram_256x64 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(ce)
  );

  // Check that every access cycle of functional mode reaches the macro as a clock edge
  // Sampled at the falling edges: an access set up in one low phase must give a high
  // macro clock in the next high phase. A high phase that ends with test_mode at 1 is
  // scan_clk's, through the clock multiplexer, with the gate closed: no access.
  access_has_edge: assert property (@(negedge clk) (ce && !test_mode) |=> (macro_clk || test_mode));

endmodule
