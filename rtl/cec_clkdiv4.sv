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
  output logic       launch,
  // Reset has lasted ten cycles, so the divider has stopped
  output logic       reset_held
);

  localparam logic [1:0] PARK_PHASE = 2'd2;
  localparam logic [1:0] LAUNCH_PHASE = 2'd3;

  logic [9:0] reset_age;
  logic       reset_launched;
  logic       park;
  logic [1:0] phase_next;
  logic       bond_register;

  assign launch = phase == LAUNCH_PHASE;

  // Age the reset
  // A running divider stops within seven cycles of a reset. From ten cycles on
  // its phase is also forced, which changes nothing then but gives a known
  // phase from an unknown start state (four-state simulation). All ten samples
  // of the age must be in reset, so the ones of a reset that ended less than ten
  // cycles ago do not count: a reset soon after a release is aged from its start.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[8:0], rst};
  end

  assign reset_held = rst && (&reset_age);

  // Note a launch during reset
  always_ff @(posedge clk) begin
    reset_launched <= rst && (reset_launched || launch);
  end

  // Stop in phase 2 once an invalid beat has launched in reset
  assign park = rst && reset_launched && !mask_valid && phase == PARK_PHASE;

  always_comb begin
    if (reset_held) begin
      phase_next = PARK_PHASE;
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
