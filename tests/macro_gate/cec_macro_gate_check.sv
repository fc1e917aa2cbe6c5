// Macro clock gate checker, bound into both SRAM wrappers
// (a) Counts the access cycles of the macro (ce high at a rising edge of the
// wrapper's ungated clock while test_mode is 0) and the rising edges of the
// macro's gated clock, and prints both at the end of the run.
// (b) At every rising edge of the ungated clock without an access the gate
// stays closed and the macro holds its output. The checker then overwrites the
// macro model's rd_out with a fresh random word, with a nonblocking deposit
// on the model's variable, as the model did with X on an idle edge before the
// gate; the next macro edge writes rd_out again. Verilator simulates two
// states, so the random word stands in for X: a design that uses a bank
// output after a cycle without access takes a wrong word and fails the
// locked bench's comparison with its model.
// MACRO_GATE_NO_DEPOSIT leaves the held outputs alone; the self-test builds it
// so to show that a damage is caught by the overwritten outputs alone.

module cec_macro_gate_check #(
  parameter int WIDTH = 64
) (
  input logic clk,
  input logic test_mode,
  input logic ce,
  input logic macro_clk
);

  longint unsigned accesses = 0;
  longint unsigned edges = 0;
  longint unsigned deposits = 0;
  string macro_path;

  // Name the wrapper instance: the checker's own path without its last name
  initial begin
    macro_path = $sformatf("%m");
    for (int i = macro_path.len() - 1; i >= 0; i--) begin
      if (macro_path[i] == ".") begin
        macro_path = macro_path.substr(0, i - 1);
        break;
      end
    end
  end

  // Count the access cycles, and put a fresh word on the held output after each cycle without one
  always @(posedge clk) begin
    if (ce && !test_mode) begin
      accesses <= accesses + 1;
    end else begin
`ifndef MACRO_GATE_NO_DEPOSIT
      u_macro.rd_out <= WIDTH'({$urandom, $urandom});
      deposits <= deposits + 1;
`endif
    end
  end

  // Count the macro's clock edges
  always @(posedge macro_clk) begin
    edges <= edges + 1;
  end

  // Report the counts; the run script judges them
  final begin
    $display("macro_gate: %s accesses %0d edges %0d deposits %0d", macro_path, accesses, edges, deposits);
    if (edges != accesses) begin
      $display("macro_gate: FAIL %s has %0d macro clock edges for %0d access cycles", macro_path, edges, accesses);
    end
  end

endmodule

bind cec_sram_256x64 cec_macro_gate_check #(.WIDTH(64)) u_macro_gate_check (
  .clk(clk),
  .test_mode(test_mode),
  .ce(ce),
  .macro_clk(u_macro.clk)
);

bind cec_sram_256x32 cec_macro_gate_check #(.WIDTH(32)) u_macro_gate_check (
  .clk(clk),
  .test_mode(test_mode),
  .ce(ce),
  .macro_clk(u_macro.clk)
);
