// Coded exposure controller

module cec #(
  parameter int COLS = 640
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         rd_clk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_rd_n,
  input  logic [63:0]  ms_tdata,
  input  logic         ms_tvalid,
  input  logic         ms_tlast,
  output logic         ms_tready,
  input  logic         tg_sof,
  input  logic         tg_grp,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic         cfg_irq,
  output logic [255:0] mask_data,
  output logic [9:0]   mask_grp,
  output logic         mask_valid,
  output logic         mask_clk,
  output logic [63:0]  tag_data,
  output logic         tag_valid,
  input  logic         tag_ready,
  // The scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int WORDS = COLS / 64;
  localparam int WORD_BITS = (WORDS > 8) ? 4 : 3;
  // Cycles from lane_go to the last fill write, as cec_lane counts them
  localparam int LANE_LATENCY = WORDS + 5;

  // Clocks and resets
  logic                 core_clock;
  logic                 cfg_clock;
  logic                 rd_clock;
  logic                 core_rst;
  logic                 cfg_rst;
  logic                 rd_rst;

  // Store write bus
  logic                 wr_valid;
  logic [1:0]           wr_target;
  logic [1:0]           wr_bank;
  logic [3:0]           wr_lanes;
  logic [7:0]           wr_addr;
  logic [63:0]          wr_data;
  logic                 window;
  logic                 rec_error;

  // Schedule reads
  logic                 sch_read;
  logic [7:0]           sch_addr;
  logic [63:0]          sch_data;

  // Sequencer and lanes
  logic                 enable;
  logic [31:0]          lane_base;
  logic                 lane_restart;
  logic                 lane_start;
  logic                 lane_go;
  logic [3:0]           lane_ready;
  logic [3:0]           lane_link_error;
  logic                 swap;
  logic [9:0]           swap_group;
  logic                 shift;
  logic [3:0][63:0]     beat_word;

  // Tags
  logic [7:0]           tag_subframe;
  logic [1:0]           tag_user;
  logic [3:0]           tag_link_error;
  logic                 fifo_write;
  logic [63:0]          fifo_data;
  logic                 fifo_ready;
  logic [4:0]           fifo_level;
  logic [39:0]          time_count;

  // Status and events
  logic                 running;
  logic                 waiting;
  logic [9:0]           next_group;
  logic [7:0]           subframe;
  logic [7:0]           entry;
  logic                 underrun;
  logic                 sync_error;
  logic                 tag_drop;
  logic                 group_drop;
  logic                 link_error;

  // Select scan_clk in test mode
  cec_clkmux u_core_clkmux (
    .func_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  cec_clkmux u_cfg_clkmux (
    .func_clk(cfg_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(cfg_clock)
  );

  cec_clkmux u_rd_clkmux (
    .func_clk(rd_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(rd_clock)
  );

  // Synchronize the resets
  cec_rst_sync u_rst_core (
    .clk(core_clock),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  cec_rst_sync u_rst_cfg (
    .clk(cfg_clock),
    .rst_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst(cfg_rst)
  );

  cec_rst_sync u_rst_rd (
    .clk(rd_clock),
    .rst_n(rst_rd_n),
    .test_mode(test_mode),
    .rst(rd_rst)
  );

  // Parse the mask stream
  cec_loader u_loader (
    .clk(core_clock),
    .rst(core_rst),
    .ms_tdata(ms_tdata),
    .ms_tvalid(ms_tvalid),
    .ms_tlast(ms_tlast),
    .ms_tready(ms_tready),
    .window(window),
    .wr_valid(wr_valid),
    .wr_target(wr_target),
    .wr_bank(wr_bank),
    .wr_lanes(wr_lanes),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rec_error(rec_error)
  );

  // Store the schedule
  cec_schedule u_schedule (
    .clk(core_clock),
    .rst(core_rst),
    .test_mode(test_mode),
    .wr_valid(wr_valid),
    .wr_target(wr_target),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .sch_read(sch_read),
    .sch_addr(sch_addr),
    .sch_data(sch_data)
  );

  // Pace the groups
  cec_sequencer #(
    .COLS(COLS),
    .LANE_LATENCY(LANE_LATENCY)
  ) u_sequencer (
    .clk(core_clock),
    .rst(core_rst),
    .enable(enable),
    .tg_sof(tg_sof),
    .tg_grp(tg_grp),
    .sch_read(sch_read),
    .sch_addr(sch_addr),
    .sch_data(sch_data),
    .window(window),
    .lane_base(lane_base),
    .lane_restart(lane_restart),
    .lane_start(lane_start),
    .lane_ready(lane_ready),
    .lane_go(lane_go),
    .lane_link_error(lane_link_error),
    .swap(swap),
    .swap_group(swap_group),
    .tag_subframe(tag_subframe),
    .tag_user(tag_user),
    .tag_link_error(tag_link_error),
    .running(running),
    .waiting(waiting),
    .next_group(next_group),
    .subframe(subframe),
    .entry(entry),
    .underrun(underrun),
    .sync_error(sync_error)
  );

  // Decode one row per lane
  for (genvar l = 0; l < 4; l++) begin : lane
    logic                 fill_we;
    logic [WORD_BITS-1:0] fill_word;
    logic [63:0]          fill_data;

    cec_lane #(
      .COLS(COLS),
      .LANE(l)
    ) u_lane (
      .clk(core_clock),
      .rst(core_rst),
      .test_mode(test_mode),
      .wr_valid(wr_valid),
      .wr_target(wr_target),
      .wr_bank(wr_bank),
      .wr_lanes(wr_lanes),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .lane_base(lane_base[8 * l +: 8]),
      .lane_restart(lane_restart),
      .lane_start(lane_start),
      .lane_go(lane_go),
      .lane_ready(lane_ready[l]),
      .lane_link_error(lane_link_error[l]),
      .fill_we(fill_we),
      .fill_word(fill_word),
      .fill_data(fill_data)
    );

    cec_rowbuf #(
      .COLS(COLS)
    ) u_rowbuf (
      .clk(core_clock),
      .rst(core_rst),
      .scan_en(scan_en),
      .fill_we(fill_we),
      .fill_word(fill_word),
      .fill_data(fill_data),
      .swap(swap),
      .shift(shift),
      .beat_word(beat_word[l])
    );
  end

  // Send the mask bus
  cec_bond_tx #(
    .COLS(COLS)
  ) u_bond (
    .clk(core_clock),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst(core_rst),
    .swap(swap),
    .swap_group(swap_group),
    .beat_word(beat_word),
    .shift(shift),
    .mask_clk(mask_clk),
    .mask_data(mask_data),
    .mask_grp(mask_grp),
    .mask_valid(mask_valid)
  );

  // Tag the rows sent
  cec_tagger u_tagger (
    .clk(core_clock),
    .rst(core_rst),
    .swap(swap),
    .swap_group(swap_group),
    .tag_subframe(tag_subframe),
    .tag_user(tag_user),
    .tag_link_error(tag_link_error),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .fifo_ready(fifo_ready),
    .time_count(time_count),
    .tag_drop(tag_drop),
    .group_drop(group_drop),
    .link_error(link_error)
  );

  cec_tag_fifo u_tag_fifo (
    .core_clk(core_clock),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .write(fifo_write),
    .write_data(fifo_data),
    .write_ready(fifo_ready),
    .level(fifo_level),
    .rd_clk(rd_clock),
    .rd_rst(rd_rst),
    .tag_data(tag_data),
    .tag_valid(tag_valid),
    .tag_ready(tag_ready)
  );

  // Serve the registers
  cec_csr #(
    .COLS(COLS)
  ) u_csr (
    .cfg_clk(cfg_clock),
    .cfg_rst(cfg_rst),
    .core_clk(core_clock),
    .core_rst(core_rst),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_irq(cfg_irq),
    .enable(enable),
    .running(running),
    .waiting(waiting),
    .next_group(next_group),
    .fifo_level(fifo_level),
    .subframe(subframe),
    .entry(entry),
    .time_count(time_count),
    .record_error(rec_error),
    .link_error(link_error),
    .underrun(underrun),
    .sync_error(sync_error),
    .tag_drop(tag_drop),
    .group_drop(group_drop),
    .group_sent(swap)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 16'd0;

endmodule
