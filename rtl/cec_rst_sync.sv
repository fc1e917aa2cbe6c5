// Reset synchronizer

module cec_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;

  // Sample assertion and release alike
  always_ff @(posedge clk) begin
    stages <= {stages[0], ~rst_n};
  end

  // Hold the reset inactive in test mode
  assign rst = stages[1] & ~test_mode;

endmodule
