// Bond clock divider

module cec_clkdiv4 (
  input  logic       clk,
  input  logic       rst,
  // Mask bus valid register, read back to stop only after an invalid beat
  input  logic       mask_valid,
  output logic       bond_clk,
  output logic       mask_clk,
  output logic [1:0] phase,
  // Closing edge of this cycle enters phase 0 and raises bond_clk
  output logic       launch
);

  localparam logic [1:0] PARK_PHASE = 2'd2;
  localparam logic [1:0] LAUNCH_PHASE = 2'd3;

  logic [8:0] reset_age;
  logic       restart;
  logic       reset_launched;
  logic       park;
  logic [1:0] phase_next;
  logic       bond_register;

  assign launch = phase == LAUNCH_PHASE;

  // Age the reset
  // A reset that has lasted nine cycles sends the divider once more from
  // phase 3. This gives a known phase from any start state, at the cost of
  // one more full mask_clk pulse with mask_valid at 0.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[7:0], rst};
  end

  assign restart = rst && reset_age[7] && !reset_age[8];

  // Note a launch during reset
  always_ff @(posedge clk) begin
    reset_launched <= rst && (reset_launched || launch);
  end

  // Stop in phase 2 once an invalid beat has launched in reset
  assign park = rst && reset_launched && !mask_valid && phase == PARK_PHASE;

  always_comb begin
    if (restart) begin
      phase_next = LAUNCH_PHASE;
    end else if (park) begin
      phase_next = phase;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  // Count the phases
  // The counter has no plain reset: a core reset lets it run until the bus is idle.
  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // Register both clocks
  always_ff @(posedge clk) begin
    bond_register <= !phase_next[1];
    mask_clk <= phase_next == 2'd3 || phase_next == 2'd0;
  end

  // Buffer the bond clock root
  BUFx4_ASAP7_75t_L u_clkbuf (
    .A(bond_register),
    .Y(bond_clk)
  );

endmodule
