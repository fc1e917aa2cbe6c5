// Mask bus transmitter

module cec_bond_tx #(
  parameter int COLS = 640,
  localparam int WORDS = COLS / 64,
  localparam int WORD_BITS = (WORDS > 8) ? 4 : 3
) (
  input  logic             clk,
  input  logic             scan_clk,
  input  logic             test_mode,
  input  logic             rst,
  // Sequencer swap pulse, in the cycle that the row buffers receive it
  input  logic             swap,
  // Group of the swapped rows, sampled with swap
  input  logic [9:0]       swap_group,
  input  logic [3:0][63:0] beat_word,
  output logic             shift,
  output logic             mask_clk,
  output logic [255:0]     mask_data,
  output logic [9:0]       mask_grp,
  output logic             mask_valid
);

  localparam logic [WORD_BITS-1:0] LAST_BEAT = WORD_BITS'(WORDS - 1);

  logic                 divided_clk;
  logic                 bond_clk;
  logic [1:0]           phase;
  logic                 launch;
  logic                 reset_held;
  logic                 valid_register;
  logic                 bus_idle;
  logic                 bus_idle_next;
  logic                 swap_registered;
  logic                 start_late;
  logic                 start;
  logic [9:0]           group;
  logic                 beat_valid;
  logic [WORD_BITS-1:0] beats_left;

  // Divide the core clock
  cec_clkdiv4 u_clkdiv (
    .clk(clk),
    .rst(rst),
    .mask_valid(valid_register),
    .bond_clk(divided_clk),
    .mask_clk(mask_clk),
    .phase(phase),
    .launch(launch),
    .reset_held(reset_held)
  );

  // Select scan_clk in test mode
  cec_clkmux u_bond_clkmux (
    .func_clk(divided_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(bond_clk)
  );

  // Register the swap with the row buffers
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_registered <= 1'b0;
    end else begin
      swap_registered <= swap;
    end
  end

  // Hold the group number
  always_ff @(posedge clk) begin
    if (swap) begin
      group <= swap_group;
    end
  end

  // Start the group between bond_clk edges
  always_ff @(posedge clk) begin
    if (rst) begin
      start_late <= 1'b0;
    end else begin
      start_late <= swap_registered && launch;
    end
  end

  assign start = (swap_registered && !launch) || start_late;

  // Shift the row buffers in the cycle after each valid launch
  assign shift = phase == 2'd0 && beat_valid;

  // Mark the beats to launch
  // beat_valid changes only on core edges that are not bond_clk edges, so the bond registers
  // never sample it as it changes and a zero-delay simulation cannot order the two clocks wrongly.
  always_ff @(posedge clk) begin
    if (!launch) begin
      if (rst) begin
        beat_valid <= 1'b0;
      end else if (start) begin
        beat_valid <= 1'b1;
      end else if (shift && beats_left == '0) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // Count the remaining beats
  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
    end else if (start) begin
      beats_left <= LAST_BEAT;
    end else if (shift) begin
      beats_left <= beats_left - 1'b1;
    end
  end

  // Launch the beat
  always_ff @(posedge bond_clk) begin
    valid_register <= beat_valid;
  end

  // Mark the bus idle from a launch in reset to the first launch after it
  // The flag changes on bond_clk edges only, or once the divider has stopped, so
  // mask_valid never changes near a mask_clk edge. It also gives mask_valid a
  // known value in a reset from an unknown start state.
  always_comb begin
    bus_idle_next = bus_idle;
    if (rst && (launch || reset_held)) begin
      bus_idle_next = 1'b1;
    end else if (launch) begin
      bus_idle_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    bus_idle <= bus_idle_next;
  end

  // Check the multicycle path from bus_idle to mask_valid in the functional SDC
  bus_idle_on_launch: assert property (@(posedge clk) bus_idle_next == bus_idle || launch || reset_held);

  assign mask_valid = valid_register && !bus_idle;

  // Hold the data between groups
  always_ff @(posedge bond_clk) begin
    if (beat_valid) begin
      mask_data <= beat_word;
      mask_grp <= group;
    end
  end

endmodule
