// Schedule store

module cec_schedule (
  input  logic        clk,
  // Not read: the write stage follows the loader's reset-cleared wr_valid (below)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst,
  /* verilator lint_on UNUSEDSIGNAL */
  // Closes the macro clock gates in scan test
  input  logic        test_mode,
  input  logic        wr_valid,
  input  logic [1:0]  wr_target,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        sch_read,
  input  logic [7:0]  sch_addr,
  output logic [63:0] sch_data
);

  localparam logic [1:0] TARGET_SCHEDULE = 2'd2;

  logic        schedule_write;
  logic        stage_valid;
  logic [7:0]  stage_addr;
  logic [63:0] stage_data;
  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr;

  // Stage the loader's writes
  // The stage has no reset of its own: it follows wr_valid, which the core reset clears, so a
  // write that the loader issued before the reset still reaches the banks in the reset's first
  // cycle, and the stage is 0 from the edge after. The sequencer does not read then.
  assign schedule_write = wr_valid && wr_target == TARGET_SCHEDULE;

  always_ff @(posedge clk) begin
    stage_valid <= schedule_write;
  end

  always_ff @(posedge clk) begin
    if (schedule_write) begin
      stage_addr <= wr_addr;
      stage_data <= wr_data;
    end
  end

  // Give the sequencer's read priority over a staged write
  assign bank_ce = sch_read || stage_valid;
  assign bank_we = stage_valid && !sch_read;
  assign bank_addr = sch_read ? sch_addr : stage_addr;

  // Store bits 31:0
  cec_sram_256x32 u_sch0 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(bank_ce),
    .we(bank_we),
    .addr(bank_addr),
    .wdata(stage_data[31:0]),
    .rdata(sch_data[31:0])
  );

  // Store bits 63:32
  cec_sram_256x32 u_sch1 (
    .clk(clk),
    .test_mode(test_mode),
    .ce(bank_ce),
    .we(bank_we),
    .addr(bank_addr),
    .wdata(stage_data[63:32]),
    .rdata(sch_data[63:32])
  );

endmodule
