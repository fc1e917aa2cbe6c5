// Double row buffer

module cec_rowbuf #(
  parameter int COLS = 640,
  localparam int WORDS = COLS / 64,
  localparam int WORD_BITS = (WORDS > 8) ? 4 : 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 fill_we,
  input  logic [WORD_BITS-1:0] fill_word,
  input  logic [63:0]          fill_data,
  // Sequencer swap pulse, registered here
  input  logic                 swap,
  input  logic                 shift,
  output logic [63:0]          beat_word
);

  logic                   swap_registered;
  logic [WORDS-1:0][63:0] fill_half;
  logic [WORDS-1:0][63:0] shift_half;
  logic                   shift_clk;

  // Register the swap
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_registered <= 1'b0;
    end else begin
      swap_registered <= swap;
    end
  end

  // Write the fill half by word
  for (genvar word = 0; word < WORDS; word++) begin : g_fill
    logic        word_clk;
    logic [63:0] stored;

    cec_icg u_icg (
      .clk(clk),
      .enable(fill_we && fill_word == WORD_BITS'(word)),
      .test_enable(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= fill_data;
    end

    assign fill_half[word] = stored;
  end

  // Gate the shift half
  cec_icg u_shift_icg (
    .clk(clk),
    .enable(swap_registered || shift),
    .test_enable(scan_en),
    .gclk(shift_clk)
  );

  // Load at the swap, else move down one word
  always_ff @(posedge shift_clk) begin
    if (swap_registered) begin
      shift_half <= fill_half;
    end else begin
      shift_half <= {64'd0, shift_half[WORDS-1:1]};
    end
  end

  assign beat_word = shift_half[0];

endmodule
