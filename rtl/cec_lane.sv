// Row decode lane

module cec_lane #(
  parameter int COLS = 640,
  parameter int LANE = 0,
  localparam int WORDS = COLS / 64,
  localparam int WORD_BITS = (WORDS > 8) ? 4 : 3,
  // fill_we of the last word is 1 in cycle go + LANE_LATENCY, where go is the lane_go
  // cycle: WORDS - 1 reads, then macro output, dictionary register, rotate stage 1,
  // rotate stage 2, scramble register and transport register
  /* verilator lint_off UNUSEDPARAM */
  localparam int LANE_LATENCY = WORDS + 5
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                 clk,
  input  logic                 rst,
  // Closes the macro clock gates in scan test
  input  logic                 test_mode,

  input  logic                 wr_valid,
  input  logic [1:0]           wr_target,
  input  logic [1:0]           wr_bank,
  input  logic [3:0]           wr_lanes,
  input  logic [7:0]           wr_addr,
  input  logic [63:0]          wr_data,

  // Sampled at lane_start when the start recipe is the base
  input  logic [7:0]           lane_base,
  // A restart in the cycle of lane_start applies to that start
  input  logic                 lane_restart,
  // Only while the lane is idle: after the last fill write of the previous row
  input  logic                 lane_start,
  input  logic                 lane_go,
  // Falls in the cycle after lane_start
  output logic                 lane_ready,
  output logic                 lane_link_error,

  output logic                 fill_we,
  output logic [WORD_BITS-1:0] fill_word,
  output logic [63:0]          fill_data
);

  localparam logic [1:0]           TARGET_DICTIONARY = 2'd0;
  localparam logic [1:0]           TARGET_RECIPE = 2'd1;
  localparam int                   NEXT_LSB = 48;
  localparam int                   LINK_BIT = 56;
  localparam int                   LAST_BIT = 57;
  localparam logic [3:0]           LINK_LIMIT = 4'd8;
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(WORDS - 1);

  logic                 stage_dictionary_we;
  logic [2:0]           stage_recipe_we;
  logic [7:0]           stage_addr;
  logic [63:0]          stage_data;

  logic                 start_from_base;
  logic [7:0]           recipe_next;
  logic [7:0]           start_addr;

  logic                 fetch_valid;
  logic                 start_fetch;
  logic [3:0]           link_count;
  logic                 follow;
  logic                 found;
  logic                 recipe_cycle;
  logic                 recipe_read;
  logic [7:0]           other_addr;
  logic [7:0]           recipe_addr;
  logic [2:0]           recipe_ce;
  logic [2:0]           recipe_we;
  logic [63:0]          index_rdata;
  // Bits 63:58 of recipe word 1 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          control_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]          seed_rdata;
  logic [63:0]          row_index;
  logic [47:0]          row_rotate;

  logic                 reading;
  logic [WORD_BITS-1:0] read_word;
  logic                 dictionary_read;
  logic [7:0]           read_index;
  logic                 dictionary_ce;
  logic                 dictionary_we;
  logic [7:0]           dictionary_addr;
  logic [63:0]          dictionary_rdata;

  logic [4:0]           word_valid;
  logic [2:0]           read_slot;
  logic [5:0]           rotate_amount;
  logic [63:0]          dictionary_word;
  logic [63:0]          rotated;
  logic [63:0]          scramble;
  logic [63:0]          scrambled;

  // Stage the store write bus
  // The write enables have no reset of their own: they follow wr_valid, which the core reset
  // clears, so a write that the loader issued before the reset still reaches its bank in the
  // reset's first cycle, and the enables are 0 from the edge after. No lane reads then.
  always_ff @(posedge clk) begin
    stage_dictionary_we <= wr_valid && wr_target == TARGET_DICTIONARY;
    for (int bank = 0; bank < 3; bank++) begin
      stage_recipe_we[bank] <= wr_valid && wr_target == TARGET_RECIPE && wr_lanes[LANE] && wr_bank == 2'(bank);
    end
  end

  // Stage the address and data
  always_ff @(posedge clk) begin
    stage_addr <= wr_addr;
    stage_data <= wr_data;
  end

  // Select the start recipe
  assign start_addr = (lane_restart || start_from_base) ? lane_base : recipe_next;

  // Return to the base after a restart or a last recipe
  always_ff @(posedge clk) begin
    if (rst) begin
      start_from_base <= 1'b1;
    end else if (lane_restart) begin
      start_from_base <= 1'b1;
    end else if (start_fetch) begin
      start_from_base <= control_rdata[LAST_BIT];
    end
  end

  // Keep the following recipe address
  always_ff @(posedge clk) begin
    if (lane_start) begin
      recipe_next <= start_addr + 8'd1;
    end
  end

  // Follow a set link up to the limit
  assign follow = fetch_valid && control_rdata[LINK_BIT] && link_count != LINK_LIMIT;
  assign found = fetch_valid && !follow;
  assign recipe_cycle = lane_start || fetch_valid;
  assign recipe_read = lane_start || follow;

  // Track the recipe bank outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      start_fetch <= 1'b0;
    end else begin
      fetch_valid <= recipe_read;
      start_fetch <= lane_start;
    end
  end

  // Count the links
  always_ff @(posedge clk) begin
    if (rst) begin
      link_count <= '0;
    end else if (lane_start) begin
      link_count <= '0;
    end else if (follow) begin
      link_count <= link_count + 4'd1;
    end
  end

  // Drive the recipe address
  // Pointer loop: the next field goes from the bank 1 output through one multiplexer
  // into the address of the same banks in the same cycle.
  assign other_addr = lane_start ? start_addr : stage_addr;
  assign recipe_addr = fetch_valid ? control_rdata[NEXT_LSB +: 8] : other_addr;

  // Clear a staged write when the lane reads
  // The load window keeps writes out of read cycles; the assertions below check it.
  assign recipe_ce = {3{recipe_read}} | stage_recipe_we;
  assign recipe_we = stage_recipe_we & {3{!recipe_cycle}};

  cec_sram_256x64 u_rcp0 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(recipe_ce[0]),
    .we(recipe_we[0]),
    .addr(recipe_addr),
    .wdata(stage_data),
    .rdata(index_rdata)
  );

  cec_sram_256x64 u_rcp1 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(recipe_ce[1]),
    .we(recipe_we[1]),
    .addr(recipe_addr),
    .wdata(stage_data),
    .rdata(control_rdata)
  );

  cec_sram_256x64 u_rcp2 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(recipe_ce[2]),
    .we(recipe_we[2]),
    .addr(recipe_addr),
    .wdata(stage_data),
    .rdata(seed_rdata)
  );

  // Report the row recipe
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_ready <= 1'b0;
      lane_link_error <= 1'b0;
    end else if (lane_start) begin
      lane_ready <= 1'b0;
    end else if (found) begin
      lane_ready <= 1'b1;
      lane_link_error <= control_rdata[LINK_BIT];
    end
  end

  // Register the row recipe
  always_ff @(posedge clk) begin
    if (found) begin
      row_index <= index_rdata;
      row_rotate <= control_rdata[47:0];
    end
  end

  // Count the dictionary reads
  assign dictionary_read = lane_go || reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_word <= '0;
    end else if (dictionary_read) begin
      reading <= read_word != LAST_WORD;
      read_word <= (read_word == LAST_WORD) ? '0 : read_word + 1'b1;
    end
  end

  // Read the dictionary entry of each slot
  assign read_index = row_index[read_word[2:0] * 8 +: 8];
  assign dictionary_ce = dictionary_read || stage_dictionary_we;
  assign dictionary_we = stage_dictionary_we && !dictionary_read;
  assign dictionary_addr = dictionary_read ? read_index : stage_addr;

  cec_sram_256x64 u_dict (
    .clk(clk),
    .test_mode(test_mode),
    .ce(dictionary_ce),
    .we(dictionary_we),
    .addr(dictionary_addr),
    .wdata(stage_data),
    .rdata(dictionary_rdata)
  );

  // Track the words in the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= '0;
    end else begin
      word_valid <= {word_valid[3:0], dictionary_read};
    end
  end

  // Register the word and its rotation
  always_ff @(posedge clk) begin
    read_slot <= read_word[2:0];
    rotate_amount <= row_rotate[read_slot * 6 +: 6];
    dictionary_word <= dictionary_rdata;
  end

  // Rotate in two stages
  cec_rotate u_rotate (
    .clk(clk),
    .data(dictionary_word),
    .amount(rotate_amount),
    .result(rotated)
  );

  // Step the scrambler once per word
  cec_lfsr64 u_lfsr (
    .clk(clk),
    .load(found),
    .seed(seed_rdata),
    .advance(word_valid[3]),
    .state(scramble)
  );

  // Scramble, or send zeros after a link error
  always_ff @(posedge clk) begin
    if (lane_link_error) begin
      scrambled <= '0;
    end else begin
      scrambled <= rotated ^ scramble;
    end
  end

  // Transport to the row buffer
  always_ff @(posedge clk) begin
    fill_data <= scrambled;
  end

  // Write one word per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_we <= 1'b0;
    end else begin
      fill_we <= word_valid[4];
    end
  end

  // Count the written words
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_word <= '0;
    end else if (fill_we) begin
      fill_word <= (fill_word == LAST_WORD) ? '0 : fill_word + 1'b1;
    end
  end

  // Check that a staged write never meets a read
  dictionary_write_without_read: assert property (@(posedge clk) disable iff (rst) !(stage_dictionary_we && dictionary_read));
  recipe_write_without_read: assert property (@(posedge clk) disable iff (rst) !((|stage_recipe_we) && recipe_cycle));

endmodule
