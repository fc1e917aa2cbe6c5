// Scrambler state

module cec_lfsr64 (
  input  logic        clk,
  input  logic        load,
  input  logic [63:0] seed,
  input  logic        advance,
  output logic [63:0] state
);

  // Build the matrix of 64 steps of x^64 + x^63 + x^61 + x^60 + 1
  // Row i is the set of state bits whose sum is bit i after 64 steps.
  function automatic logic [63:0][63:0] advance_matrix();
    logic [63:0][63:0] rows;
    logic [63:0]       feedback;
    for (int i = 0; i < 64; i++) begin
      rows[i] = 64'd1 << i;
    end
    for (int step = 0; step < 64; step++) begin
      feedback = rows[63] ^ rows[62] ^ rows[60] ^ rows[59];
      for (int i = 63; i > 0; i--) begin
        rows[i] = rows[i - 1];
      end
      rows[0] = feedback;
    end
    return rows;
  endfunction

  localparam logic [63:0][63:0] ADVANCE = advance_matrix();

  logic [63:0] advanced;

  // Apply the matrix
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      advanced[i] = ^(ADVANCE[i] & state);
    end
  end

  // Load the seed or advance one word
  always_ff @(posedge clk) begin
    if (load) begin
      state <= seed;
    end else if (advance) begin
      state <= advanced;
    end
  end

endmodule
