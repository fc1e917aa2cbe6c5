// Coded exposure controller testbench

`timescale 1ns / 1ps

module cec_tb;

  import cec_model_pkg::*;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_ERR = 12'h00C;
  localparam bit [11:0] ADDR_IRQ_EN = 12'h010;
  localparam bit [11:0] ADDR_SUBFRAME = 12'h014;
  localparam bit [11:0] ADDR_REC_ERRORS = 12'h020;
  localparam bit [11:0] ADDR_LINK_ERRORS = 12'h024;
  localparam bit [11:0] ADDR_UNDERRUNS = 12'h028;
  localparam bit [11:0] ADDR_SYNC_ERRORS = 12'h02C;
  localparam bit [11:0] ADDR_TAG_DROPS = 12'h030;
  localparam bit [11:0] ADDR_GROUPS_SENT = 12'h034;
  localparam bit [11:0] ADDR_COUNT_CLEAR = 12'h038;
  localparam bit [11:0] ADDR_TIME_LO = 12'h040;
  localparam bit [11:0] ADDR_TIME_HI = 12'h044;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam bit [31:0] ID_VALUE = 32'hCEC0_0000 + COLS;
  localparam int SCAN_PERIODS = 10;

  // Ports
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic rd_clk = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;
  logic rst_rd_n = 0;
  logic [63:0] ms_tdata = '0;
  logic ms_tvalid = 0;
  logic ms_tlast = 0;
  wire ms_tready;
  logic tg_sof = 0;
  logic tg_grp = 0;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_awvalid = 0;
  wire cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_wvalid = 0;
  wire cfg_wready;
  wire [1:0] cfg_bresp;
  wire cfg_bvalid;
  logic cfg_bready = 0;
  logic [11:0] cfg_araddr = '0;
  logic cfg_arvalid = 0;
  wire cfg_arready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_rvalid;
  logic cfg_rready = 0;
  wire cfg_irq;
  wire [255:0] mask_data;
  wire [9:0] mask_grp;
  wire mask_valid;
  wire mask_clk;
  wire [63:0] tag_data;
  wire tag_valid;
  logic tag_ready = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic scan_en = 0;
  logic test_mode = 0;

  cec dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .rd_clk(rd_clk),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_rd_n(rst_rd_n),
    .ms_tdata(ms_tdata),
    .ms_tvalid(ms_tvalid),
    .ms_tlast(ms_tlast),
    .ms_tready(ms_tready),
    .tg_sof(tg_sof),
    .tg_grp(tg_grp),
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
    .mask_data(mask_data),
    .mask_grp(mask_grp),
    .mask_valid(mask_valid),
    .mask_clk(mask_clk),
    .tag_data(tag_data),
    .tag_valid(tag_valid),
    .tag_ready(tag_ready),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Expected group on the mask bus
  class expected_group;
    cec_group group;
    longint strobe_cycle;
    longint order;
  endclass

  // Expected tag
  class expected_tag;
    bit [63:0] word;
    longint time_low;
    longint time_high;
    longint order;
    int epoch;
    bit optional;
    longint stale_after;
  endclass

  // Run state
  typedef class cec_bench;
  cec_bench bench;
  cec_model model;
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real rd_period_ns = 2.5;
  real rd_offset_ns = 0.56;
  bit setup_done = 0;
  bit checking = 0;
  bit failed = 0;
  longint watchdog_cycles = 400000;

  // Reset state
  bit core_reset_active = 1;
  bit cfg_reset_active = 1;
  bit rd_reset_active = 1;
  longint core_assert_cycle = 0;
  longint core_release_cycle = 0;
  longint cfg_assert_cycle = 0;
  longint cfg_release_cycle = 0;
  longint rd_assert_cycle = 0;
  longint rd_release_cycle = -1000;
  int rd_edges = 0;
  int rd_assert_edge = 0;
  int core_epoch = 0;
  int cfg_reset_count = 0;

  // Register state on the cfg side
  bit ctrl_enable = 0;
  bit [4:0] irq_enable = '0;
  bit irq_must_be_low = 0;

  // Stream sender
  bit [64:0] beat_queue [$];
  int stream_gap_percent = 0;
  bit stream_transfer = 0;
  bit stream_mid_record = 0;
  bit stream_reset_request = 0;
  bit stream_reset_abandon = 0;
  longint beat_present_cycle = 0;
  longint fill_busy_until = -1;
  bit fill_pending = 0;
  longint last_send_strobe_cycle = -1000;
  longint enable_cycle = -1000;
  longint beats_accepted = 0;
  bit workload_streaming = 0;

  // Load window tracking
  bit window_open = 0;
  bit window_check_hold = 0;

  // Test mode
  bit scan_clock_on = 0;
  bit test_mode_drive = 0;
  bit mask_checks_off = 0;
  longint time_lag = 0;
  wire axi_clock = test_mode ? scan_clk : cfg_clk;
  wire reader_clock = test_mode ? scan_clk : rd_clk;

  // Strobe driver
  bit generator_on = 0;
  int generator_period = 48;
  int generator_group = 0;
  int generator_countdown = 1;
  int generator_stretch_every = 0;
  longint generator_strobes = 0;
  bit manual_request = 0;
  bit manual_sof = 0;
  bit sof_alone_request = 0;
  longint last_strobe_cycle = -1000;
  bit strobe_residue_seen [4];
  event strobe_event;

  // Mask bus monitor
  expected_group expected_groups [$];
  longint group_sequence = 0;
  realtime mask_rise_time = -100.0;
  realtime mask_fall_time = -100.0;
  realtime mask_change_time = -100.0;
  int mask_beats = 0;
  bit [255:0] mask_beat_data [WORDS];
  int mask_group_number = 0;
  longint mask_group_start = 0;
  bit [255:0] mask_last_data = '0;
  bit [9:0] mask_last_grp = '0;
  bit mask_reference_valid = 0;
  bit mask_cut = 0;
  int release_rise_offset = -1;
  bit release_rise_pending = 0;
  bit mask_after_reset = 0;
  longint groups_checked = 0;
  longint rows_unknown = 0;
  int latency_max = 0;
  int latency_min = 1000;
  int latency_by_residue [4];
  bit latency_residue_check = 0;
  bit group_interval_valid = 0;
  longint previous_group_start = 0;
  longint previous_group_strobe = 0;
  int group_cycles_max = 0;
  event group_started;

  // Tag monitor
  expected_tag tag_queue [$];
  int tag_ready_mode = 0;
  int tag_ready_percent = 70;
  longint tags_received = 0;
  longint tags_missing = 0;
  bit [63:0] last_tag_word = '0;
  bit port_tag_pending = 0;
  bit [63:0] port_tag_value = '0;
  bit previous_tag_valid = 0;
  longint previous_tag_sequence = -1;
  longint previous_tag_time = 0;
  int previous_tag_epoch = 0;
  bit tag_sample_valid = 0;
  bit tag_sample_ready = 0;
  bit [63:0] tag_sample_data = '0;
  longint groups_missing = 0;
  longint last_missing_order = -1;
  longint groups_counted = 0;
  bit tag_drops_known = 1;
  int tag_ready_budget = 0;

  // AXI4-Lite master and monitor
  bit axi_random_delays = 1;
  longint axi_write_accept_cycle = 0;
  longint axi_write_accepts = 0;
  bit axi_hold_rready = 0;
  longint axi_read_accept_cycle = 0;
  longint axi_read_data_cycle = 0;
  longint axi_aw_count = 0;
  longint axi_w_count = 0;
  longint axi_b_count = 0;
  longint axi_ar_count = 0;
  longint axi_r_count = 0;
  bit axi_b_hold = 0;
  bit axi_r_hold = 0;
  bit [1:0] axi_bresp_held = '0;
  bit [31:0] axi_rdata_held = '0;
  bit [1:0] axi_rresp_held = '0;

  //--------------------------------------------------------------------------
  // Clocks

  initial begin : core_clock
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("cec_tb: core period %0.3f ns", period_ns);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rd_offset_ns = 0.25 * real'($urandom_range(9)) + 0.06 + 0.001 * real'($urandom_range(29));
    model = new();
    bench = new();
    for (int residue = 0; residue < 4; residue++) begin
      strobe_residue_seen[residue] = 0;
      latency_by_residue[residue] = -1;
    end
    setup_done = 1;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  initial begin : rd_clock
    wait (setup_done);
    #(rd_offset_ns);
    forever begin
      rd_clk = 1;
      #(rd_period_ns / 2.0);
      rd_clk = 0;
      #(rd_period_ns / 2.0);
    end
  end

  always @(posedge rd_clk)
    rd_edges <= rd_edges + 1;

  // Scan clock at SCAN_PERIODS core periods, on request
  initial begin : scan_clock
    wait (setup_done);
    forever begin
      wait (scan_clock_on);
      #(period_ns * SCAN_PERIODS / 2.0);
      scan_clk = 1;
      #(period_ns * SCAN_PERIODS / 2.0);
      scan_clk = 0;
    end
  end

  // Apply test_mode where the core, cfg and scan clocks are low, so their muxes make no edge
  // The rd mux may make one rising edge, which is asynchronous as any rd edge is.
  initial begin : mode_driver
    wait (setup_done);
    forever begin
      @(negedge core_clk);
      #(period_ns * 0.1);
      if (test_mode !== test_mode_drive && !cfg_clk && !scan_clk)
        test_mode = test_mode_drive;
    end
  end

  // Count the core cycles that the core domain missed in test mode
  always @(posedge core_clk)
    if (test_mode)
      time_lag++;

  always @(posedge scan_clk)
    if (test_mode)
      time_lag--;

  //--------------------------------------------------------------------------
  // Reset driver

  // Reset levels requested by the reset tasks
  bit rst_core_n_drive = 0;
  bit rst_cfg_n_drive = 0;
  bit rst_rd_n_drive = 0;

  // Apply the levels 0.16 core cycles after each falling core edge
  initial begin : reset_driver
    wait (setup_done);
    forever begin
      @(negedge core_clk);
      #(period_ns * 0.16);
      rst_core_n = rst_core_n_drive;
      rst_cfg_n = rst_cfg_n_drive;
      rst_rd_n = rst_rd_n_drive;
    end
  end

  //--------------------------------------------------------------------------
  // Watchdog

  initial begin : watchdog
    wait (setup_done);
    while (bench.now_cycle() < watchdog_cycles)
      #(period_ns * 1000.0);
    bench.fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
  end

  //--------------------------------------------------------------------------
  // Mask stream sender

  initial begin : stream_sender
    bit [64:0] beat;
    int index;
    wait (setup_done);
    forever begin
      @(negedge core_clk);

      // Complete the transfer of the last edge
      if (stream_transfer) begin
        stream_transfer = 0;
        beat = beat_queue.pop_front();
        bench.accept_beat(beat[63:0], beat[64], bench.now_cycle() - 1);
        ms_tvalid = 0;
      end

      // Restart after a core reset
      if (stream_reset_request) begin
        stream_reset_request = 0;
        ms_tvalid = 0;
        if (stream_mid_record && stream_reset_abandon) begin
          while (beat_queue.size() > 0) begin
            beat = beat_queue.pop_front();
            if (beat[64])
              break;
          end
          beat_queue.push_front({1'b1, bench.header_beat(KIND_NULL, 0, 0, 1)});
        end else if (stream_mid_record) begin
          index = 0;
          while (index < beat_queue.size() && !beat_queue[index][64])
            index++;
          beat_queue.insert(index + 1, {1'b1, bench.header_beat(KIND_NULL, 0, 0, 1)});
        end else begin
          beat_queue.push_front({1'b1, bench.header_beat(KIND_NULL, 0, 0, 1)});
        end
        stream_mid_record = 0;
      end

      // Present the next beat, none while rst_core_n is low
      if (!ms_tvalid && !core_reset_active && beat_queue.size() > 0 && bench.random_range(0, 99) >= stream_gap_percent) begin
        beat = beat_queue[0];
        ms_tdata = beat[63:0];
        ms_tlast = beat[64];
        ms_tvalid = 1;
        beat_present_cycle = bench.now_cycle();
      end

      // Sample before the edge
      #(period_ns * 0.25);
      if (checking && $isunknown(ms_tready))
        bench.fail("ms_tready is unknown");
      if (checking && core_reset_active && bench.now_cycle() >= core_assert_cycle + 4 && ms_tready !== 1'b0)
        bench.fail("ms_tready is 1 while the core domain is in reset");
      if (checking && window_open && ms_tvalid && !core_reset_active && model.next_role() == BEAT_PAYLOAD && ms_tready !== 1'b1)
        bench.fail("ms_tready 0 for a payload beat while the load window was open (no strobe or enable change since it opened)");
      stream_transfer = ms_tvalid && (ms_tready === 1'b1);
    end
  end

  //--------------------------------------------------------------------------
  // Strobe driver

  initial begin : strobe_driver
    wait (setup_done);
    forever begin
      @(negedge core_clk);
      #(period_ns * 0.05);
      tg_grp = 0;
      tg_sof = 0;
      if (manual_request) begin
        tg_grp = 1;
        tg_sof = manual_sof;
        bench.handle_strobe(manual_sof, bench.now_cycle());
        manual_request = 0;
        -> strobe_event;
      end else if (sof_alone_request) begin
        tg_sof = 1;
        sof_alone_request = 0;
      end else if (generator_on) begin
        if (generator_countdown > 1) begin
          generator_countdown--;
        end else begin
          tg_grp = 1;
          tg_sof = (generator_group == 0);
          bench.handle_strobe(tg_sof, bench.now_cycle());
          generator_group = (generator_group + 1) % GROUPS;
          generator_strobes++;
          generator_countdown = generator_period;
          if (generator_stretch_every > 0 && generator_strobes % generator_stretch_every == 0)
            generator_countdown = generator_period + 1;
          -> strobe_event;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Mask bus monitor

  always @(mask_data or mask_grp or mask_valid) begin
    if (checking && !mask_checks_off && $realtime - mask_rise_time < 0.5 * period_ns - 0.001)
      bench.fail($sformatf("mask bus changed %0.3f ns after a mask_clk rise (hold window 0.5 ns)", $realtime - mask_rise_time));
    mask_change_time = $realtime;
  end

  always @(negedge mask_clk) begin
    if (checking && !mask_checks_off) begin
      if ($realtime - mask_rise_time < 2.0 * period_ns - 0.001 || $realtime - mask_rise_time > 2.0 * period_ns + 0.001)
        bench.fail($sformatf("mask_clk high for %0.3f ns instead of two core cycles", $realtime - mask_rise_time));
    end
    mask_fall_time = $realtime;
  end

  always @(posedge mask_clk) begin
    if (checking) begin
      if (!mask_checks_off && $realtime - mask_change_time < 1.6 * period_ns - 0.001)
        bench.fail($sformatf("mask bus changed %0.3f ns before a mask_clk rise (setup window 1.6 ns)", $realtime - mask_change_time));
      if (!mask_checks_off && $realtime - mask_fall_time < 2.0 * period_ns - 0.001)
        bench.fail($sformatf("mask_clk low for %0.3f ns only", $realtime - mask_fall_time));
      bench.mask_capture();
    end

    // Stopped with mask_clk low in a core reset
    if (checking && core_reset_active && bench.now_cycle() > core_assert_cycle + 16)
      bench.fail($sformatf("mask_clk rose %0d cycles into a core reset", bench.now_cycle() - core_assert_cycle));

    // Same phase after every core reset
    if (release_rise_pending && !core_reset_active) begin
      if (release_rise_offset < 0)
        release_rise_offset = int'(bench.now_cycle() - core_release_cycle);
      else if (bench.now_cycle() - core_release_cycle != release_rise_offset)
        bench.fail($sformatf("first mask_clk rise %0d cycles after a core reset, %0d after the first one", bench.now_cycle() - core_release_cycle, release_rise_offset));
      release_rise_pending = 0;
    end
    mask_rise_time = $realtime;
  end

  // Every sent group must start in time
  initial begin : group_timeout
    wait (setup_done);
    forever begin
      @(negedge core_clk);

      // No valid beat from the stop in a core reset to the first launch after it
      if (checking && mask_valid !== 1'b0) begin
        if (core_reset_active && bench.now_cycle() > core_assert_cycle + 16)
          bench.fail($sformatf("mask_valid 1 %0d cycles into a core reset", bench.now_cycle() - core_assert_cycle));
        if (!core_reset_active && bench.now_cycle() <= core_release_cycle + 3)
          bench.fail("mask_valid 1 before the first launch after a core reset");
      end
      if (checking && !mask_cut && expected_groups.size() > 0 && bench.now_cycle() > expected_groups[0].strobe_cycle + 11) begin
        if (mask_beats == 0 || expected_groups.size() > 1 && bench.now_cycle() > expected_groups[1].strobe_cycle + 11)
          bench.fail($sformatf("group %0d not sent: no beat 10 cycles after its strobe", expected_groups[mask_beats == 0 ? 0 : 1].group.group));
      end
    end
  end

  //--------------------------------------------------------------------------
  // Tag receiver

  initial begin : tag_receiver
    bit valid_now;
    wait (setup_done);
    forever begin
      @(negedge reader_clock);
      case (tag_ready_mode)
        0: tag_ready = 1;
        1: tag_ready = (bench.random_range(0, 99) < tag_ready_percent);
        3: tag_ready = (tag_ready_budget > 0);
        default: tag_ready = 0;
      endcase

      // Sample before the rising edge
      if (test_mode)
        #(period_ns * SCAN_PERIODS / 2.0 - 0.3);
      else
        #(rd_period_ns / 2.0 - 0.3);
      if (checking) begin
        if ($isunknown(tag_valid))
          bench.fail("tag_valid is unknown");
        valid_now = tag_valid;
        if (rd_reset_active && rd_edges >= rd_assert_edge + 4 && valid_now)
          bench.fail("tag_valid is 1 while the rd domain is in reset");
        if (tag_sample_valid && !tag_sample_ready && !rd_reset_active) begin
          if (!valid_now)
            bench.fail("tag_valid dropped before its handshake");
          else if (tag_data !== tag_sample_data)
            bench.fail("tag_data changed while tag_valid was 1 and tag_ready 0");
        end
        if (valid_now && tag_ready) begin
          bench.receive_tag(tag_data);
          if (tag_ready_mode == 3)
            tag_ready_budget--;
        end
        tag_sample_valid = valid_now;
        tag_sample_ready = tag_ready;
        tag_sample_data = tag_data;
      end
    end
  end

  //--------------------------------------------------------------------------
  // AXI4-Lite master

  // Port values requested by the transactions
  bit [11:0] cfg_awaddr_drive = '0;
  bit cfg_awvalid_drive = 0;
  bit [31:0] cfg_wdata_drive = '0;
  bit [3:0] cfg_wstrb_drive = '0;
  bit cfg_wvalid_drive = 0;
  bit cfg_bready_drive = 0;
  bit [11:0] cfg_araddr_drive = '0;
  bit cfg_arvalid_drive = 0;
  bit cfg_rready_drive = 0;

  // Apply the requests 0.25 core cycles after each drive point
  // Only module processes write DUT inputs: Verilator does not re-evaluate the
  // combinational logic behind an input that a class method writes
  initial begin : axi_port_driver
    wait (setup_done);
    forever begin
      @(posedge axi_clock);
      #(period_ns * 0.75);
      cfg_awaddr = cfg_awaddr_drive;
      cfg_awvalid = cfg_awvalid_drive;
      cfg_wdata = cfg_wdata_drive;
      cfg_wstrb = cfg_wstrb_drive;
      cfg_wvalid = cfg_wvalid_drive;
      cfg_bready = cfg_bready_drive;
      cfg_araddr = cfg_araddr_drive;
      cfg_arvalid = cfg_arvalid_drive;
      cfg_rready = cfg_rready_drive;
    end
  end

  // Run the transactions in one process per channel so that their code is built once
  bit write_request = 0;
  bit [11:0] write_request_address = '0;
  bit [31:0] write_request_data = '0;
  bit [3:0] write_request_strobes = '0;
  bit [1:0] write_result_response = '0;
  bit write_result_completed = 0;
  bit read_request = 0;
  bit [11:0] read_request_address = '0;
  bit [31:0] read_result_data = '0;
  bit [1:0] read_result_response = '0;
  bit read_result_completed = 0;

  initial begin : axi_write_server
    wait (setup_done);
    forever begin
      wait (write_request);
      bench.axi_write_transaction(write_request_address, write_request_data, write_request_strobes, write_result_response, write_result_completed);
      write_request = 0;
    end
  end

  initial begin : axi_read_server
    wait (setup_done);
    forever begin
      wait (read_request);
      bench.axi_read_transaction(read_request_address, read_result_data, read_result_response, read_result_completed);
      read_request = 0;
    end
  end

  // AXI4-Lite protocol checks at each cfg sample point
  initial begin : axi_monitor
    longint outstanding_writes;
    longint outstanding_reads;
    wait (setup_done);
    forever begin
      bench.cfg_drive_point();
      bench.cfg_sample_point();
      if (!checking)
        continue;
      if ($isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid}))
        bench.fail("AXI4-Lite ready or valid output unknown");

      // No transfer while the cfg domain is in reset
      if (cfg_reset_active && bench.now_cycle() >= cfg_assert_cycle + 8) begin
        if (cfg_awready || cfg_wready || cfg_arready)
          bench.fail("cfg ready output 1 while the cfg domain is in reset");
        if (cfg_bvalid || cfg_rvalid)
          bench.fail("cfg_bvalid or cfg_rvalid 1 while the cfg domain is in reset");
        axi_aw_count = 0;
        axi_w_count = 0;
        axi_b_count = 0;
        axi_ar_count = 0;
        axi_r_count = 0;
        axi_b_hold = 0;
        axi_r_hold = 0;
        continue;
      end

      // Responses only for accepted requests
      outstanding_writes = ((axi_aw_count < axi_w_count) ? axi_aw_count : axi_w_count) - axi_b_count;
      outstanding_reads = axi_ar_count - axi_r_count;
      if (cfg_bvalid && outstanding_writes <= 0 && !cfg_reset_active && bench.now_cycle() > cfg_release_cycle + 2)
        bench.fail("cfg_bvalid without an accepted write");
      if (cfg_rvalid && outstanding_reads <= 0 && !cfg_reset_active && bench.now_cycle() > cfg_release_cycle + 2)
        bench.fail("cfg_rvalid without an accepted read");

      // Responses hold until taken
      if (axi_b_hold && !cfg_reset_active) begin
        if (!cfg_bvalid || cfg_bresp !== axi_bresp_held)
          bench.fail("write response changed before cfg_bready");
      end
      if (axi_r_hold && !cfg_reset_active) begin
        if (!cfg_rvalid || cfg_rdata !== axi_rdata_held || cfg_rresp !== axi_rresp_held)
          bench.fail("read data changed before cfg_rready");
      end
      axi_b_hold = cfg_bvalid && !cfg_bready;
      axi_r_hold = cfg_rvalid && !cfg_rready;
      axi_bresp_held = cfg_bresp;
      axi_rdata_held = cfg_rdata;
      axi_rresp_held = cfg_rresp;

      // Count handshakes at the coming edge
      if (cfg_awvalid && cfg_awready)
        axi_aw_count++;
      if (cfg_wvalid && cfg_wready)
        axi_w_count++;
      if (cfg_bvalid && cfg_bready)
        axi_b_count++;
      if (cfg_arvalid && cfg_arready)
        axi_ar_count++;
      if (cfg_rvalid && cfg_rready)
        axi_r_count++;

      // Interrupt stays low where no error may occur
      if (irq_must_be_low && cfg_irq !== 1'b0)
        bench.fail("cfg_irq rose during a run that allows no error");
    end
  end

  //--------------------------------------------------------------------------
  // Spare records for the workload

  initial begin : spare_records
    int phase_cycles;
    wait (setup_done);
    phase_cycles = 0;
    forever begin
      @(negedge core_clk);
      if (workload_streaming) begin
        if (beat_queue.size() < 4)
          bench.queue_spare_record();
        phase_cycles++;
        if (phase_cycles % 700 == 0)
          stream_gap_percent = (stream_gap_percent == 0) ? 40 : 0;
      end
    end
  end

  // Bench procedures
  class cec_bench;

    //------------------------------------------------------------------------
    // Utilities

    function automatic longint cycle_at(realtime moment);
      return longint'($floor(moment / period_ns));
    endfunction

    function automatic longint now_cycle();
      return cycle_at($realtime);
    endfunction

    function automatic void fail(string reason);
      if (failed)
        return;
      $display("BENCH FAIL %s (at %0.3f ns, core cycle %0d)", reason, $realtime, now_cycle());
      failed = 1;
      $finish;
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    function automatic bit [63:0] random_word();
      return {$urandom(), $urandom()};
    endfunction

    task automatic core_wait(int cycles);
      repeat (cycles)
        @(negedge core_clk);
    endtask

    task automatic core_wait_until(longint cycle);
      while (now_cycle() < cycle)
        @(negedge core_clk);
    endtask

    //------------------------------------------------------------------------
    // Resets

    task automatic core_reset_begin(bit abandon);
      // Request the level and wait for the driver
      rst_core_n_drive = 0;
      wait (rst_core_n === 1'b0);
      core_reset_active = 1;
      core_assert_cycle = now_cycle();
      window_open = 0;
      model.core_reset();

      // Cut the group in progress
      mask_cut = 1;
      mask_beats = 0;
      expected_groups.delete();
      mask_reference_valid = 0;
      group_interval_valid = 0;

      // Mark queued tags as possibly lost
      foreach (tag_queue[index]) begin
        if (!tag_queue[index].optional)
          tag_queue[index].stale_after = FOREVER;
        tag_queue[index].optional = 1;
      end
      if (tag_valid === 1'b1 && tag_ready === 1'b0 && !rd_reset_active) begin
        port_tag_pending = 1;
        port_tag_value = tag_data;
      end
      groups_counted = groups_missing;
      tag_drops_known = !rd_reset_active;

      // Restart the record stream with a null record
      stream_reset_abandon = abandon;
      stream_reset_request = 1;
      fill_busy_until = -1;
      fill_pending = 0;
      $display("cec_tb: rst_core_n asserted at cycle %0d", core_assert_cycle);
    endtask

    task automatic core_reset_end();
      // Request the level and wait for the driver
      rst_core_n_drive = 1;
      wait (rst_core_n === 1'b1);
      core_reset_active = 0;
      core_release_cycle = now_cycle();
      time_lag = 0;
      window_open = 0;
      core_epoch++;
      foreach (tag_queue[index]) begin
        if (tag_queue[index].stale_after == FOREVER && tag_queue[index].epoch < core_epoch)
          tag_queue[index].stale_after = core_release_cycle;
      end
      mask_cut = 0;
      mask_after_reset = 1;
      release_rise_pending = 1;
      $display("cec_tb: rst_core_n released at cycle %0d", core_release_cycle);
      fork
        begin
          core_wait(6);
          if (ctrl_enable && !core_reset_active && !cfg_reset_active) begin
            model.enable_controller(now_cycle());
            enable_cycle = now_cycle();
          end
        end
      join_none
    endtask

    task automatic cfg_reset_begin();
      // Request the level and wait for the driver
      rst_cfg_n_drive = 0;
      wait (rst_cfg_n === 1'b0);
      cfg_reset_active = 1;
      cfg_assert_cycle = now_cycle();
      window_open = 0;
      cfg_reset_count++;
      ctrl_enable = 0;
      irq_enable = '0;
      model.disable_controller();
      $display("cec_tb: rst_cfg_n asserted at cycle %0d", cfg_assert_cycle);
    endtask

    task automatic cfg_reset_end();
      // Request the level and wait for the driver
      rst_cfg_n_drive = 1;
      wait (rst_cfg_n === 1'b1);
      cfg_reset_active = 0;
      cfg_release_cycle = now_cycle();
      $display("cec_tb: rst_cfg_n released at cycle %0d", cfg_release_cycle);
    endtask

    task automatic rd_reset_begin();
      // Request the level and wait for the driver
      rst_rd_n_drive = 0;
      wait (rst_rd_n === 1'b0);
      rd_reset_active = 1;
      rd_assert_cycle = now_cycle();
      rd_assert_edge = rd_edges;
      foreach (tag_queue[index]) begin
        tag_queue[index].optional = 1;
        if (tag_queue[index].stale_after > rd_assert_cycle + 11)
          tag_queue[index].stale_after = rd_assert_cycle + 11;
      end
      port_tag_pending = 0;
      tag_drops_known = 0;
      $display("cec_tb: rst_rd_n asserted at cycle %0d", rd_assert_cycle);
    endtask

    task automatic rd_reset_end();
      // Request the level and wait for the driver
      rst_rd_n_drive = 1;
      wait (rst_rd_n === 1'b1);
      rd_reset_active = 0;
      rd_release_cycle = now_cycle();
      $display("cec_tb: rst_rd_n released at cycle %0d", rd_release_cycle);
    endtask

    // Apply the power-on reset of all three domains
    task automatic initial_reset();
      core_wait(50);
      core_reset_end();
      core_wait(random_range(0, 3));
      cfg_reset_end();
      core_wait(random_range(0, 3));
      rd_reset_end();
      core_wait(10);
      checking = 1;
      $display("cec_tb: reset done, checks on");
    endtask

    //------------------------------------------------------------------------
    // Mask stream

    function automatic void queue_beat(bit [63:0] data, bit last);
      beat_queue.push_back({last, data});
    endfunction

    function automatic bit [63:0] header_beat(int kind, int lanes, int start, int count);
      bit [63:0] header;
      header = record_header(kind, lanes, start, count);
      header[63:25] = random_word();
      if (kind != KIND_RECIPE)
        header[7:4] = 4'($urandom());
      return header;
    endfunction

    function automatic void queue_record(int kind, int lanes, int start, int count, bit [63:0] payload [$]);
      queue_beat(header_beat(kind, lanes, start, count), payload.size() == 0);
      foreach (payload[index])
        queue_beat(payload[index], index == payload.size() - 1);
    endfunction

    function automatic void queue_null();
      queue_beat(header_beat(KIND_NULL, 0, random_range(0, 255), 1), 1);
    endfunction

    task automatic stream_wait();
      int guard;
      guard = 0;
      forever begin
        while (beat_queue.size() > 0 || ms_tvalid) begin
          @(negedge core_clk);
          guard++;
          if (guard > 200000)
            fail("mask stream stalled: ms_tready stayed 0");
        end

        // A null record after a fill is taken only when the fill has ended
        if (!fill_pending)
          break;
        queue_null();
      end
      core_wait(2);
    endtask

    function automatic void accept_beat(bit [63:0] data, bit last, longint cycle);
      beat_role_e role;
      bit header_expected;
      header_expected = (model.next_role() != BEAT_PAYLOAD);
      if (cycle < fill_busy_until)
        fail($sformatf("beat accepted %0d cycles before a dictionary fill could have written its entries", fill_busy_until - cycle));
      role = model.accept_beat(data, last);
      beats_accepted++;
      stream_mid_record = !last;

      // Header and discarded beats go at once
      if (header_expected && !fill_pending && !core_reset_active && cycle - beat_present_cycle > 3 && cycle > core_release_cycle + 8 && cycle > enable_cycle + 300)
        fail($sformatf("header or discarded beat waited %0d cycles for ms_tready", cycle - beat_present_cycle));

      // Payload only while the load window is open
      if (header_expected)
        fill_pending = 0;
      if (role == BEAT_PAYLOAD) begin
        // Note the window open until the next strobe or enable change
        if (!window_check_hold && !cfg_reset_active && cycle >= last_strobe_cycle + 3 && cycle > core_release_cycle + 8)
          window_open = 1;
        if (cycle - last_send_strobe_cycle >= 3 && cycle - last_send_strobe_cycle <= 12)
          fail($sformatf("payload beat accepted %0d cycles after tg_grp, inside the decode", cycle - last_send_strobe_cycle));
        if (model.record_kind == KIND_FILL)
          fill_busy_until = cycle + model.record_count;
      end
      if ((role == BEAT_PAYLOAD || role == BEAT_FAULT) && model.record_kind == KIND_FILL)
        fill_pending = 1;
    endfunction

    //------------------------------------------------------------------------
    // Strobes

    function automatic void expect_group(cec_group group, longint cycle);
      expected_group entry;
      expected_tag tag;
      entry = new();
      entry.group = group;
      entry.strobe_cycle = cycle;
      entry.order = group_sequence;
      expected_groups.push_back(entry);
      for (int lane = 0; lane < LANES; lane++) begin
        tag = new();
        tag.word = group.tag_word(lane);
        tag.time_low = cycle - core_release_cycle - time_lag - 4;
        tag.time_high = cycle - core_release_cycle - time_lag + 12;
        tag.order = group_sequence;
        tag.epoch = core_epoch;
        tag.optional = 0;
        tag.stale_after = FOREVER;
        if (rd_reset_active) begin
          tag.optional = 1;
          tag.stale_after = cycle;
        end else if (cycle < rd_release_cycle + 30) begin
          tag.optional = 1;
        end
        tag_queue.push_back(tag);
      end
      group_sequence++;
    endfunction

    function automatic void handle_strobe(bit sof, longint cycle);
      bit underrun;
      bit normal;
      longint since;
      strobe_outcome_e outcome;
      cec_group sent;
      underrun = 0;
      last_strobe_cycle = cycle;
      window_open = 0;
      strobe_residue_seen[cycle % 4] = 1;

      // Decide whether the pending group is decoded; a sync error does not depend on it
      if (model.enabled && !(model.waiting && !sof)) begin
        since = cycle - model.trigger_cycle;
        normal = model.waiting ? sof : (sof == (model.pending.group == 0));
        if (since < 8 && normal)
          underrun = 1;
        else if (since < model.trigger_need && normal)
          fail($sformatf("testbench error: strobe %0d cycles after a decode start has no defined outcome", since));
      end

      outcome = model.strobe(sof, underrun, cycle, sent);
      case (outcome)
        STROBE_SENT: begin
          expect_group(sent, cycle);
          last_send_strobe_cycle = cycle;
        end
        STROBE_UNDERRUN: begin
          if (model.underruns <= 3)
            $display("cec_tb: strobe at cycle %0d is an underrun", cycle);
        end
        STROBE_SYNC_ERROR: begin
          if (model.sync_errors <= 3)
            $display("cec_tb: strobe at cycle %0d (tg_sof %0d) is a sync error", cycle, sof);
        end
        default: ;
      endcase
      if (outcome != STROBE_SENT)
        group_interval_valid = 0;
    endfunction

    task automatic manual_strobe(bit sof);
      manual_sof = sof;
      manual_request = 1;
      while (manual_request)
        @(negedge core_clk);
    endtask

    task automatic strobe_at(longint cycle, bit sof);
      core_wait_until(cycle);
      manual_strobe(sof);
    endtask

    task automatic generator_start(int first_group, int first_wait);
      generator_group = first_group;
      generator_countdown = first_wait;
      generator_on = 1;
    endtask

    task automatic generator_stop();
      generator_on = 0;
      @(negedge core_clk);
    endtask

    task automatic wait_strobes(int count);
      repeat (count)
        @(strobe_event);
    endtask

    //------------------------------------------------------------------------
    // Mask bus

    function automatic void mask_capture();
      longint cycle;
      cycle = now_cycle();
      if ($isunknown(mask_valid))
        fail("mask_valid is unknown at a mask_clk rise");

      // First edge after a core reset
      if (mask_after_reset) begin
        if (mask_valid !== 1'b0)
          fail("mask_valid is 1 on the first mask_clk edge after a core reset");
        mask_after_reset = 0;
        mask_reference_valid = 0;
      end

      if (mask_cut) begin
        mask_beats = 0;
        mask_reference_valid = 0;
        return;
      end

      if (mask_valid) begin
        if (mask_beats == 0) begin
          if (expected_groups.size() == 0)
            fail($sformatf("group %0d sent on the mask bus without a strobe that sends it", mask_grp));
          mask_group_number = int'(mask_grp);
          mask_group_start = cycle;
          -> group_started;
        end else if (int'(mask_grp) != mask_group_number) begin
          fail($sformatf("mask_grp changed from %0d to %0d inside a group", mask_group_number, mask_grp));
        end
        mask_beat_data[mask_beats] = mask_data;
        mask_beats++;
        if (mask_beats == WORDS) begin
          check_group();
          mask_beats = 0;
        end
      end else begin
        if (mask_beats != 0)
          fail($sformatf("group %0d ended after %0d beats instead of %0d", mask_group_number, mask_beats, WORDS));
        if (mask_reference_valid && (mask_data !== mask_last_data || mask_grp !== mask_last_grp))
          fail("mask_data or mask_grp changed between groups");
      end
      mask_last_data = mask_data;
      mask_last_grp = mask_grp;
      mask_reference_valid = 1;
    endfunction

    function automatic void check_group();
      expected_group entry;
      int latency;
      int residue;
      bit [63:0] seen;
      entry = expected_groups.pop_front();
      if (mask_group_number != entry.group.group)
        fail($sformatf("mask bus sent group %0d, expected group %0d", mask_group_number, entry.group.group));

      // Latency from the strobe edge to the edge that captures beat 0
      latency = int'(mask_group_start - entry.strobe_cycle);
      if (latency < 7 || latency > 10)
        fail($sformatf("group %0d: first beat captured %0d cycles after its strobe (7 to 10)", entry.group.group, latency));
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      residue = int'(entry.strobe_cycle % 4);
      if (latency_residue_check && latency_by_residue[residue] >= 0 && latency_by_residue[residue] != latency)
        fail($sformatf("latency %0d differs from %0d for the same divider phase", latency, latency_by_residue[residue]));
      latency_by_residue[residue] = latency;

      // Interval between group starts under 48-cycle strobes
      if (group_interval_valid && entry.strobe_cycle - previous_group_strobe == 48) begin
        if (mask_group_start - previous_group_start > group_cycles_max)
          group_cycles_max = int'(mask_group_start - previous_group_start);
      end
      group_interval_valid = 1;
      previous_group_start = mask_group_start;
      previous_group_strobe = entry.strobe_cycle;

      // Compare the rows
      for (int lane = 0; lane < LANES; lane++) begin
        if (!entry.group.known[lane])
          rows_unknown++;
        if (entry.group.known[lane]) begin
          for (int beat = 0; beat < WORDS; beat++) begin
            seen = mask_beat_data[beat][64 * lane +: 64];
            if (seen !== entry.group.words[lane][beat])
              fail($sformatf("group %0d subframe %0d lane %0d word %0d: got %016h, expected %016h (start recipe %0d, %0d links%s)",
                             entry.group.group, entry.group.subframe, lane, beat, seen, entry.group.words[lane][beat],
                             entry.group.start_recipe[lane], entry.group.links[lane], entry.group.link_error[lane] ? ", link error" : ""));
          end
        end
      end
      groups_checked++;
    endfunction

    //------------------------------------------------------------------------
    // Tags

    function automatic void receive_tag(bit [63:0] tag);
      int found;
      longint cycle;
      longint time_value;
      expected_tag entry;
      cycle = now_cycle();
      tags_received++;

      // The tag on the port at a core reset completes first
      if (port_tag_pending) begin
        if (tag !== port_tag_value)
          fail($sformatf("tag %016h received where the tag %016h on the port at the core reset was due", tag, port_tag_value));
        port_tag_pending = 0;
        found = -1;
        for (int index = 0; index < tag_queue.size(); index++) begin
          if (found < 0 && tag_queue[index].word[63:40] == tag[63:40])
            found = index;
        end
        for (int index = 0; index <= found; index++)
          void'(tag_queue.pop_front());
        previous_tag_valid = 0;
        last_tag_word = tag;
        return;
      end

      // Find the tag in the expected order
      found = -1;
      for (int index = 0; index < tag_queue.size(); index++) begin
        if (found < 0 && tag_queue[index].word[63:40] == tag[63:40])
          found = index;
      end
      last_tag_word = tag;
      if (found < 0)
        fail($sformatf("unexpected tag %016h (row %0d, subframe %0d): stale, duplicate or invented", tag, tag[51:40], tag[59:52]));
      entry = tag_queue[found];
      if (entry.optional && cycle > entry.stale_after)
        fail($sformatf("stale tag %016h delivered after a reset emptied the tag FIFO", tag));
      for (int index = 0; index < found; index++) begin
        if (!tag_queue[index].optional)
          note_missing(tag_queue[index]);
      end
      for (int index = 0; index <= found; index++)
        void'(tag_queue.pop_front());

      // Time field
      time_value = longint'(tag[39:0]);
      if (time_value < entry.time_low || time_value > entry.time_high)
        fail($sformatf("tag %016h: time %0d outside %0d to %0d (cycles since the core reset at the strobe)", tag, time_value, entry.time_low, entry.time_high));
      if (previous_tag_valid && previous_tag_epoch == entry.epoch) begin
        if (entry.order == previous_tag_sequence && time_value != previous_tag_time)
          fail($sformatf("tags of one group carry times %0d and %0d", previous_tag_time, time_value));
        if (entry.order != previous_tag_sequence && time_value <= previous_tag_time)
          fail($sformatf("tag time %0d not after the previous group's %0d", time_value, previous_tag_time));
      end
      previous_tag_valid = 1;
      previous_tag_sequence = entry.order;
      previous_tag_time = time_value;
      previous_tag_epoch = entry.epoch;
    endfunction

    // Count a tag that never came, and its group once
    function automatic void note_missing(expected_tag tag);
      tags_missing++;
      if (tag.order != last_missing_order)
        groups_missing++;
      last_missing_order = tag.order;
    endfunction

    // Drain the tag FIFO and count the tags that never came
    task automatic tags_settle();
      int quiet;
      int saved_mode;
      saved_mode = tag_ready_mode;
      tag_ready_mode = 0;
      quiet = 0;
      while (quiet < 60) begin
        @(negedge core_clk);
        if (tag_valid === 1'b1 || expected_groups.size() > 0 || mask_beats > 0)
          quiet = 0;
        else
          quiet++;
      end
      foreach (tag_queue[index]) begin
        if (!tag_queue[index].optional)
          note_missing(tag_queue[index]);
      end
      tag_queue.delete();
      model.groups_dropped(int'(groups_missing - groups_counted));
      groups_counted = groups_missing;
      tag_ready_mode = saved_mode;
    endtask

    //------------------------------------------------------------------------
    // AXI4-Lite master

    task automatic cfg_drive_point();
      @(posedge axi_clock);
      #(period_ns * 0.5);
    endtask

    task automatic cfg_sample_point();
      #(period_ns * 1.25);
    endtask

    function automatic int axi_delay();
      if (!axi_random_delays)
        return 0;
      return (random_range(0, 3) == 0) ? random_range(1, 3) : 0;
    endfunction

    task automatic axi_write_transaction(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobes, output bit [1:0] response, output bit completed);
      int aw_delay;
      int w_delay;
      int b_delay;
      bit aw_done;
      bit w_done;
      int guard;
      int resets;
      aw_delay = axi_delay();
      w_delay = axi_delay();
      b_delay = axi_delay();
      aw_done = 0;
      w_done = 0;
      guard = 0;
      completed = 0;
      response = 2'bxx;
      resets = cfg_reset_count;
      cfg_drive_point();
      cfg_awaddr_drive = address;
      cfg_wdata_drive = data;
      cfg_wstrb_drive = strobes;

      // Address and data
      while (!(aw_done && w_done)) begin
        cfg_awvalid_drive = !aw_done && aw_delay == 0;
        cfg_wvalid_drive = !w_done && w_delay == 0;
        if (aw_delay > 0)
          aw_delay--;
        if (w_delay > 0)
          w_delay--;
        cfg_sample_point();
        if (cfg_awvalid_drive && cfg_awready === 1'b1)
          aw_done = 1;
        if (cfg_wvalid_drive && cfg_wready === 1'b1)
          w_done = 1;
        if (aw_done && w_done) begin
          axi_write_accept_cycle = now_cycle();
          axi_write_accepts++;
        end
        cfg_drive_point();
        if (cfg_reset_count != resets) begin
          cfg_awvalid_drive = 0;
          cfg_wvalid_drive = 0;
          return;
        end
        guard++;
        if (guard > 2000)
          fail($sformatf("AXI write to %03h not accepted", address));
      end
      cfg_awvalid_drive = 0;
      cfg_wvalid_drive = 0;

      // Response
      guard = 0;
      forever begin
        cfg_bready_drive = (b_delay == 0);
        if (b_delay > 0)
          b_delay--;
        cfg_sample_point();
        if (cfg_bready_drive && cfg_bvalid === 1'b1) begin
          response = cfg_bresp;
          break;
        end
        cfg_drive_point();
        if (cfg_reset_count != resets) begin
          cfg_bready_drive = 0;
          return;
        end
        guard++;
        if (guard > 2000)
          fail($sformatf("AXI write to %03h got no response", address));
      end
      cfg_drive_point();
      cfg_bready_drive = 0;
      completed = 1;
    endtask

    task automatic axi_read_transaction(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response, output bit completed);
      int r_delay;
      int guard;
      int resets;
      bit data_seen;
      r_delay = axi_delay();
      guard = 0;
      completed = 0;
      data_seen = 0;
      data = 'x;
      response = 2'bxx;
      resets = cfg_reset_count;
      cfg_drive_point();
      cfg_araddr_drive = address;
      cfg_arvalid_drive = 1;

      // Address
      forever begin
        cfg_sample_point();
        if (cfg_arready === 1'b1) begin
          axi_read_accept_cycle = now_cycle();
          break;
        end
        cfg_drive_point();
        if (cfg_reset_count != resets) begin
          cfg_arvalid_drive = 0;
          return;
        end
        guard++;
        if (guard > 2000)
          fail($sformatf("AXI read of %03h not accepted", address));
      end
      cfg_drive_point();
      cfg_arvalid_drive = 0;

      // Data
      guard = 0;
      forever begin
        cfg_rready_drive = (r_delay == 0) && !axi_hold_rready;
        if (r_delay > 0)
          r_delay--;
        cfg_sample_point();
        if (cfg_rvalid === 1'b1 && !data_seen) begin
          data_seen = 1;
          axi_read_data_cycle = now_cycle();
        end
        if (cfg_rready_drive && cfg_rvalid === 1'b1) begin
          data = cfg_rdata;
          response = cfg_rresp;
          break;
        end
        cfg_drive_point();
        if (cfg_reset_count != resets) begin
          cfg_rready_drive = 0;
          return;
        end
        guard++;
        if (guard > 2000)
          fail($sformatf("AXI read of %03h got no data", address));
      end
      cfg_drive_point();
      cfg_rready_drive = 0;
      completed = 1;
    endtask

    task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobes, output bit [1:0] response, output bit completed);
      wait (!write_request);
      write_request_address = address;
      write_request_data = data;
      write_request_strobes = strobes;
      write_request = 1;
      wait (!write_request);
      response = write_result_response;
      completed = write_result_completed;
    endtask

    task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response, output bit completed);
      wait (!read_request);
      read_request_address = address;
      read_request = 1;
      wait (!read_request);
      data = read_result_data;
      response = read_result_response;
      completed = read_result_completed;
    endtask

    task automatic csr_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobes = 4'hF, bit [1:0] expected = RESP_OKAY);
      bit [1:0] response;
      bit completed;
      axi_write(address, data, strobes, response, completed);
      if (!completed)
        fail($sformatf("AXI write to %03h cut by a reset", address));
      if (response !== expected)
        fail($sformatf("AXI write to %03h: response %0d, expected %0d", address, response, expected));
    endtask

    task automatic csr_read(bit [11:0] address, output bit [31:0] data, input bit [1:0] expected = RESP_OKAY);
      bit [1:0] response;
      bit completed;
      axi_read(address, data, response, completed);
      if (!completed)
        fail($sformatf("AXI read of %03h cut by a reset", address));
      if (response !== expected)
        fail($sformatf("AXI read of %03h: response %0d, expected %0d", address, response, expected));
    endtask

    task automatic csr_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      csr_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
    endtask

    //------------------------------------------------------------------------
    // Register helpers

    task automatic set_enable(bit value);
      // Close the window check while enable changes
      window_check_hold = 1;
      window_open = 0;
      csr_write(ADDR_CTRL, {31'b0, value});
      ctrl_enable = value;
      core_wait(2);
      window_open = 0;
      window_check_hold = 0;
      if (value) begin
        model.enable_controller(now_cycle());
        enable_cycle = now_cycle();
      end else begin
        model.disable_controller();
      end
    endtask

    task automatic set_irq_enable(bit [4:0] value);
      csr_write(ADDR_IRQ_EN, {27'b0, value});
      irq_enable = value;
    endtask

    task automatic count_clear();
      csr_write(ADDR_COUNT_CLEAR, 32'h1);
      core_wait(6);
      model.clear_counters();
      groups_counted = groups_missing;
      tag_drops_known = !rd_reset_active;
    endtask

    task automatic err_clear(bit [4:0] bits);
      csr_write(ADDR_ERR, {27'b0, bits});
      core_wait(6);
      model.clear_err(bits);
    endtask

    // Wait until no group or tag is in flight
    task automatic settle();
      int guard;
      guard = 0;
      while (expected_groups.size() > 0 || mask_beats > 0) begin
        @(negedge core_clk);
        guard++;
        if (guard > 5000)
          fail("mask bus never finished its groups");
      end
      core_wait(12);
      tags_settle();
    endtask

    // Compare every counter, ERR and cfg_irq with the model
    task automatic check_counters(string phase);
      bit [31:0] data;
      bit [31:0] err_value;
      bit [4:0] expected_err;
      settle();
      csr_expect(ADDR_REC_ERRORS, model.rec_errors, 32'hFFFF, {phase, ": REC_ERRORS"});
      csr_expect(ADDR_LINK_ERRORS, model.link_errors, 32'hFFFF, {phase, ": LINK_ERRORS"});
      csr_expect(ADDR_UNDERRUNS, model.underruns, 32'hFFFF, {phase, ": UNDERRUNS"});
      csr_expect(ADDR_SYNC_ERRORS, model.sync_errors, 32'hFFFF, {phase, ": SYNC_ERRORS"});
      csr_expect(ADDR_GROUPS_SENT, model.groups_sent, 32'hFFFF_FFFF, {phase, ": GROUPS_SENT"});
      csr_read(ADDR_TAG_DROPS, data);
      if (tag_drops_known) begin
        if (data[15:0] != model.tag_drops)
          fail($sformatf("%s: TAG_DROPS reads %0d, %0d groups lost tags", phase, data[15:0], model.tag_drops));
      end else begin
        model.tag_drops = int'(data[15:0]);
        groups_counted = groups_missing;
        tag_drops_known = 1;
        if (data[15:0] != 0)
          model.err[ERR_TAG_DROP] = 1;
      end
      csr_read(ADDR_ERR, err_value);
      expected_err = model.err;
      if (err_value[3:0] !== expected_err[3:0])
        fail($sformatf("%s: ERR reads %02h, expected %02h in bits 3:0", phase, err_value[4:0], expected_err));
      if (err_value[4] !== expected_err[4])
        fail($sformatf("%s: ERR.tag_drop reads %0d, expected %0d", phase, err_value[4], expected_err[4]));
      core_wait(4);
      if (cfg_irq !== |(err_value[4:0] & irq_enable))
        fail($sformatf("%s: cfg_irq %0d with ERR %02h and IRQ_EN %02h", phase, cfg_irq, err_value[4:0], irq_enable));
      $display("cec_tb: %s: counters match (groups %0d, record errors %0d, link errors %0d, underruns %0d, sync errors %0d, groups with tag drops %0d)",
               phase, model.groups_sent, model.rec_errors, model.link_errors, model.underruns, model.sync_errors, model.tag_drops);
    endtask

    // Check STATUS running, waiting and next group
    task automatic check_status(bit running, bit waiting, int next_group, string phase);
      bit [31:0] data;
      csr_read(ADDR_STATUS, data);
      if (data[0] !== running || data[1] !== waiting)
        fail($sformatf("%s: STATUS running %0d waiting %0d, expected %0d %0d", phase, data[0], data[1], running, waiting));
      if (next_group >= 0 && int'(data[25:16]) != next_group)
        fail($sformatf("%s: STATUS next group %0d, expected %0d", phase, data[25:16], next_group));
    endtask

    //------------------------------------------------------------------------
    // Store contents

    // Dictionary words in records of random length
    task automatic load_dictionary(bit [63:0] words [ENTRIES]);
      bit [63:0] payload [$];
      int start;
      int count;
      start = 0;
      while (start < ENTRIES) begin
        count = random_range(1, 128);
        if (start + count > ENTRIES)
          count = ENTRIES - start;
        payload.delete();
        for (int index = 0; index < count; index++)
          payload.push_back(words[start + index]);
        queue_record(KIND_DICTIONARY, 0, start, count, payload);
        start += count;
        if (random_range(0, 3) == 0)
          queue_null();
      end
    endtask

    function automatic void queue_recipes(int lanes, int start, bit [63:0] words [$]);
      queue_record(KIND_RECIPE, lanes, start, words.size() / 3, words);
    endfunction

    function automatic void queue_schedule(int start, bit [63:0] entries [$]);
      queue_record(KIND_SCHEDULE, 0, start, entries.size(), entries);
    endfunction

    function automatic bit [63:0] random_schedule(int base0, int base1, int base2, int base3, int next, int user);
      bit [63:0] word;
      word = schedule_word(base0, base1, base2, base3, next, user);
      word[63:42] = 22'($urandom());
      return word;
    endfunction

    function automatic bit [63:0] random_word1(int next, bit link, bit last);
      bit [63:0] word;
      word = recipe_word1(48'(random_word()), next, link, last);
      word[63:58] = 6'($urandom());
      return word;
    endfunction

    function automatic bit [63:0] random_seed();
      return (random_range(0, 4) == 0) ? 64'h0 : random_word();
    endfunction

    // Probe recipes: group g of a lane reads entries 32(g mod 8) + 8 lane + k
    function automatic void queue_probe_recipes(int lanes_mask, int base);
      bit [63:0] words [$];
      bit [63:0] index_word;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lanes_mask[lane])
          continue;
        words.delete();
        for (int address = 0; address < 8; address++) begin
          for (int slot = 0; slot < 8; slot++)
            index_word[8 * slot +: 8] = 8'(32 * address + 8 * lane + slot);
          words.push_back(index_word);
          words.push_back(random_word1(random_range(0, 255), 0, address == 7));
          words.push_back(random_seed());
        end
        queue_recipes(1 << lane, base, words);
      end
    endfunction

    // Store with probe recipes at 0 and 8, link chains on request
    task automatic load_probe_store(bit with_links);
      bit [63:0] dictionary [ENTRIES];
      bit [63:0] words [$];
      bit [63:0] entries [$];
      for (int entry = 0; entry < ENTRIES; entry++)
        dictionary[entry] = random_word();
      load_dictionary(dictionary);

      // Spare recipes 16 to 63 in every lane
      words.delete();
      for (int address = 16; address < 64; address++) begin
        words.push_back(random_word());
        words.push_back(random_word1(random_range(0, 255), 0, address == 63));
        words.push_back(random_seed());
      end
      queue_recipes(4'hF, 16, words);
      queue_probe_recipes(4'hF, 0);
      queue_probe_recipes(4'hF, 8);

      // Link chains: lane 2 nine links, lane 1 eight, lane 0 one
      if (with_links) begin
        words.delete();
        words.push_back(model.recipe[2][5][0]);
        words.push_back(random_word1(40, 1, 0));
        words.push_back(model.recipe[2][5][2]);
        for (int address = 40; address < 48; address++) begin
          words.push_back(random_word());
          words.push_back(random_word1(address + 1, 1, random_range(0, 1)));
          words.push_back(random_seed());
        end
        stream_wait();
        words[0] = model.recipe[2][5][0];
        words[2] = model.recipe[2][5][2];
        queue_record(KIND_RECIPE, 4'b0100, 5, 1, words[0:2]);
        queue_record(KIND_RECIPE, 4'b0100, 40, 8, words[3:$]);
        words.delete();
        words.push_back(model.recipe[1][5][0]);
        words.push_back(random_word1(50, 1, 0));
        words.push_back(model.recipe[1][5][2]);
        queue_record(KIND_RECIPE, 4'b0010, 5, 1, words);
        words.delete();
        for (int address = 50; address < 58; address++) begin
          words.push_back(random_word());
          words.push_back(random_word1(address + 1, address < 57, random_range(0, 1)));
          words.push_back(random_seed());
        end
        queue_record(KIND_RECIPE, 4'b0010, 50, 8, words);
        words.delete();
        words.push_back(model.recipe[0][6][0]);
        words.push_back(random_word1(58, 1, 0));
        words.push_back(model.recipe[0][6][2]);
        queue_record(KIND_RECIPE, 4'b0001, 6, 1, words);
      end

      // Schedule entries 0, 1 and 2 in a loop
      entries.delete();
      entries.push_back(random_schedule(0, 0, 0, 0, 1, 1));
      entries.push_back(random_schedule(8, 8, 8, 8, 2, 2));
      entries.push_back(random_schedule(0, 8, 0, 8, 0, 3));
      queue_schedule(0, entries);
      stream_wait();
    endtask

    // Enable, send groups 0 to count - 1 of entry 0 at 48 cycles, disable
    task automatic probe(int count, string phase);
      longint cycle;
      set_enable(1);
      core_wait(250);
      manual_strobe(1);
      cycle = last_strobe_cycle;
      for (int group = 1; group < count; group++) begin
        cycle += 48;
        strobe_at(cycle, 0);
      end
      core_wait(20);
      set_enable(0);
      settle();
      $display("cec_tb: %s: %0d groups checked", phase, count);
    endtask

    //------------------------------------------------------------------------
    // Test: workload

    // Spare records that write only entries the workload does not read
    function automatic void queue_spare_record();
      bit [63:0] payload [$];
      int choice;
      int start;
      int count;
      choice = random_range(0, 4);
      payload.delete();
      case (choice)
        0: begin
          start = random_range(192, 255);
          count = random_range(1, 256 - start > 8 ? 8 : 256 - start);
          for (int index = 0; index < count; index++)
            payload.push_back(random_word());
          queue_record(KIND_DICTIONARY, 0, start, count, payload);
        end
        1: begin
          start = random_range(192, 255);
          count = random_range(1, 256 - start > 16 ? 16 : 256 - start);
          payload.push_back(random_word());
          queue_record(KIND_FILL, 0, start, count, payload);
        end
        2: begin
          start = random_range(200, 255);
          count = random_range(1, 256 - start > 4 ? 4 : 256 - start);
          for (int index = 0; index < 3 * count; index++)
            payload.push_back(random_word());
          queue_record(KIND_RECIPE, random_range(0, 15), start, count, payload);
        end
        3: begin
          start = random_range(3, 255);
          count = random_range(1, 256 - start > 8 ? 8 : 256 - start);
          for (int index = 0; index < count; index++)
            payload.push_back(random_word());
          queue_record(KIND_SCHEDULE, 0, start, count, payload);
        end
        default: queue_null();
      endcase
    endfunction

    // Workload store: start recipes 0 to 159, link segments 160 to 199
    task automatic load_workload_store();
      bit [63:0] dictionary [ENTRIES];
      bit [63:0] words [$];
      bit [63:0] entries [$];
      bit [63:0] index_word;
      int segment_end [ENTRIES];
      int address;
      int length;
      int target;
      for (int entry = 0; entry < ENTRIES; entry++)
        dictionary[entry] = random_word();
      load_dictionary(dictionary);

      for (int lane = 0; lane < LANES; lane++) begin
        words.delete();

        // Start recipes
        for (int recipe_address = 0; recipe_address < 160; recipe_address++) begin
          for (int slot = 0; slot < 8; slot++)
            index_word[8 * slot +: 8] = 8'(random_range(0, 191));
          words.push_back(index_word);
          if (lane == 0 && recipe_address == 0)
            target = 160;
          else
            target = random_range(160, 199);
          words.push_back(random_word1(target, (lane == 0 && recipe_address == 0) || random_range(0, 9) < 3, recipe_address == 159 || random_range(0, 11) == 0));
          words.push_back(random_seed());
        end

        // Link segments of one to eight recipes
        address = 160;
        while (address < 200) begin
          length = (lane == 0 && address == 160) ? 8 : random_range(1, 8);
          if (address + length > 200)
            length = 200 - address;
          for (int step = 0; step < length; step++) begin
            for (int slot = 0; slot < 8; slot++)
              index_word[8 * slot +: 8] = 8'(random_range(0, 191));
            words.push_back(index_word);
            words.push_back(random_word1(address + step + 1, step < length - 1, random_range(0, 1)));
            words.push_back(random_seed());
          end
          address += length;
        end
        queue_recipes(1 << lane, 0, words);
      end

      // Three schedule entries in a loop
      entries.delete();
      entries.push_back(random_schedule(0, random_range(0, 150), random_range(0, 150), random_range(0, 150), 1, random_range(0, 3)));
      entries.push_back(random_schedule(random_range(0, 150), random_range(0, 150), random_range(0, 150), random_range(0, 150), 2, random_range(0, 3)));
      entries.push_back(random_schedule(random_range(0, 150), random_range(0, 150), random_range(0, 150), random_range(0, 150), 0, random_range(0, 3)));
      queue_schedule(0, entries);
      stream_wait();
    endtask

    task automatic run_workload();
      bit covered;
      $display("cec_tb: workload: loading the store");
      queue_null();
      load_workload_store();
      set_irq_enable(5'h0F);
      irq_must_be_low = 1;

      $display("cec_tb: workload: enable, strobes every 48 cycles");
      set_enable(1);
      core_wait(250);
      tag_ready_mode = 1;
      tag_ready_percent = 75;
      workload_streaming = 1;
      latency_residue_check = 1;
      generator_period = 48;
      generator_stretch_every = 97;
      generator_start(0, 1);

      // Run across two subframe boundaries
      while (!(model.subframe == 2 && model.pending.group >= 24)) begin
        wait_strobes(1);
        if (model.pending != null && model.pending.group == 1)
          $display("cec_tb: workload: subframe %0d started (entry %0d), %0d groups checked", model.subframe, model.current_entry, groups_checked);
      end
      generator_stop();
      workload_streaming = 0;
      stream_wait();
      settle();
      irq_must_be_low = 0;

      $display("cec_tb: workload: checking counters");
      check_counters("workload");
      if (model.underruns != 0)
        fail("workload: underruns under 48-cycle strobes");
      covered = 1;
      for (int residue = 0; residue < 4; residue++)
        covered = covered && strobe_residue_seen[residue];
      if (!covered)
        fail("workload: strobes did not cover all four divider phases");
      $display("cec_tb: workload: %0d groups, %0d tags, latency %0d to %0d cycles over phases %0d %0d %0d %0d",
               groups_checked, tags_received, latency_min, latency_max,
               latency_by_residue[0], latency_by_residue[1], latency_by_residue[2], latency_by_residue[3]);
      $display("FIGURE group_cycles %0d", group_cycles_max);
      $display("FIGURE strobe_latency_cycles %0d", latency_max);
    endtask

    //------------------------------------------------------------------------
    // Test: records

    // Beats that would do harm if a discarding loader took them as headers
    function automatic void queue_harmful_beats(int count, bit last_on_end);
      bit [63:0] beat;
      for (int index = 0; index < count; index++) begin
        beat = header_beat(KIND_FILL, 0, 0, 256);
        queue_beat(beat, last_on_end && index == count - 1);
      end
    endfunction

    task automatic expect_record_errors(string phase);
      stream_wait();
      core_wait(8);
      csr_expect(ADDR_REC_ERRORS, model.rec_errors, 32'hFFFF, phase);
      csr_expect(ADDR_ERR, {27'b0, model.err}, 32'h1, phase);
    endtask

    // Start recipe 3 of a lane: a loop on itself, or a chain of eight or nine links through 64 + 9 lane
    function automatic void queue_link_chain(int lane, int shape);
      bit [63:0] words [$];
      int links;
      words.delete();
      words.push_back(random_word());
      if (shape == 0) begin
        words.push_back(random_word1(3, 1, 0));
        words.push_back(random_seed());
        queue_recipes(1 << lane, 3, words);
        return;
      end
      links = (shape == 1) ? 8 : 9;
      words.push_back(random_word1(64 + 9 * lane, 1, 0));
      words.push_back(random_seed());
      queue_recipes(1 << lane, 3, words);
      words.delete();
      for (int step = 1; step <= 8; step++) begin
        words.push_back(random_word());
        words.push_back(random_word1(64 + 9 * lane + step, step < links, random_range(0, 1)));
        words.push_back(random_seed());
      end
      queue_recipes(1 << lane, 64 + 9 * lane, words);
    endfunction

    task automatic run_records();
      bit [63:0] payload [$];
      bit [63:0] words [$];
      bit [63:0] value;
      longint cycle;
      $display("cec_tb: records: every kind");
      queue_null();
      load_probe_store(0);
      probe(8, "records: first load");
      check_counters("records: first load");

      // Null records, recipe records for no lane and for two lanes
      queue_null();
      queue_null();
      payload.delete();
      for (int index = 0; index < 6; index++)
        payload.push_back(random_word());
      queue_record(KIND_RECIPE, 0, 2, 2, payload);
      queue_probe_recipes(4'b0101, 0);
      queue_probe_recipes(4'b1010, 0);
      payload.delete();
      payload.push_back(random_schedule(0, 0, 0, 0, 0, 2));
      queue_record(KIND_SCHEDULE, 0, 0, 1, payload);
      stream_wait();
      probe(8, "records: kinds");

      $display("cec_tb: records: rewrites with fewer ones");
      payload.delete();
      payload.push_back(64'hFFFF_FFFF_FFFF_FFFF);
      queue_record(KIND_FILL, 0, 0, 256, payload);
      stream_wait();
      probe(8, "records: fill all ones");
      payload.delete();
      payload.push_back(64'h0000_0000_0000_FFFF);
      queue_record(KIND_DICTIONARY, 0, 45, 1, payload);
      payload.delete();
      for (int entry = 0; entry < ENTRIES; entry++)
        payload.push_back(entry == 45 ? 64'h0000_0000_0000_FFFF : random_word());
      queue_record(KIND_DICTIONARY, 0, 0, 256, payload);
      payload.delete();
      payload.push_back(64'h00FF_0000_0000_0000);
      queue_record(KIND_FILL, 0, 40, 11, payload);
      payload.delete();
      payload.push_back(64'h0000_0000_0000_0001);
      queue_record(KIND_DICTIONARY, 0, 45, 1, payload);
      stream_wait();
      probe(8, "records: dictionary rewrite");

      // Recipe words all ones, then fewer ones
      words.delete();
      words.push_back(64'hFFFF_FFFF_FFFF_FFFF);
      words.push_back(recipe_word1(48'hFFFF_FFFF_FFFF, 255, 0, 0) | 64'hFC00_0000_0000_0000);
      words.push_back(64'hFFFF_FFFF_FFFF_FFFF);
      queue_record(KIND_RECIPE, 4'b0010, 3, 1, words);
      stream_wait();
      probe(8, "records: recipe all ones");
      words.delete();
      words.push_back(64'h0101_0101_0101_0101);
      words.push_back(recipe_word1(48'h0000_0000_0041, 3, 0, 0));
      words.push_back(64'h0000_0000_0000_0003);
      queue_record(KIND_RECIPE, 4'b0010, 3, 1, words);
      stream_wait();
      probe(8, "records: recipe rewrite");

      // Schedule entry all ones, then fewer ones
      payload.delete();
      payload.push_back(64'hFFFF_FFFF_FFFF_FFFF);
      queue_record(KIND_SCHEDULE, 0, 0, 1, payload);
      payload.delete();
      payload.push_back(schedule_word(0, 0, 0, 0, 0, 1));
      queue_record(KIND_SCHEDULE, 0, 0, 1, payload);
      stream_wait();
      probe(8, "records: schedule rewrite");

      $display("cec_tb: records: link limit in every lane");
      for (int round = 0; round < 3; round++) begin
        for (int lane = 0; lane < LANES; lane++)
          queue_link_chain(lane, (lane + round) % 3);
        stream_wait();
        probe(8, $sformatf("records: link chains, round %0d", round));
      end
      check_counters("records: link limit");

      $display("cec_tb: records: malformed records");
      for (int kind = 5; kind < 16; kind++)
        queue_beat(header_beat(kind, 0, random_range(0, 255), random_range(1, 256)), 1);
      expect_record_errors("records: unknown kinds");
      queue_beat(header_beat(9, 0, 0, 4), 0);
      queue_harmful_beats(4, 1);
      queue_beat(header_beat(KIND_DICTIONARY, 0, 10, 0), 1);
      queue_beat(header_beat(KIND_RECIPE, 4'hF, 10, 0), 0);
      queue_harmful_beats(3, 1);
      expect_record_errors("records: unknown kind with payload, count 0");

      // Ranges past entry 255
      payload.delete();
      for (int index = 0; index < 10; index++)
        payload.push_back(random_word());
      queue_record(KIND_DICTIONARY, 0, 250, 10, payload);
      payload.delete();
      payload.push_back(random_word());
      payload.push_back(random_word());
      queue_record(KIND_SCHEDULE, 0, 255, 2, payload);
      payload.delete();
      for (int index = 0; index < 21; index++)
        payload.push_back(random_word());
      queue_record(KIND_RECIPE, 4'hF, 250, 7, payload);
      payload.delete();
      payload.push_back(random_word());
      queue_record(KIND_FILL, 0, 200, 57, payload);
      expect_record_errors("records: start plus count past 256");

      // Valid records that end exactly at entry 255
      payload.delete();
      for (int index = 0; index < 56; index++)
        payload.push_back(model.dictionary[0][200 + index]);
      payload[55] = random_word();
      queue_record(KIND_DICTIONARY, 0, 200, 56, payload);
      payload.delete();
      payload.push_back(random_word());
      queue_record(KIND_DICTIONARY, 0, 255, 1, payload);
      expect_record_errors("records: records ending at entry 255");

      // Short record: ms_tlast on payload beat 2 of 4; beat 2 repeats the stored word
      queue_beat(header_beat(KIND_DICTIONARY, 0, 60, 4), 0);
      queue_beat(random_word(), 0);
      queue_beat(random_word(), 0);
      queue_beat(model.dictionary[0][62], 1);
      queue_beat(header_beat(KIND_DICTIONARY, 0, 100, 4), 1);
      expect_record_errors("records: short dictionary record");
      queue_beat(header_beat(KIND_RECIPE, 4'b0001, 4, 2), 0);
      queue_beat(random_word(), 0);
      queue_beat(model.recipe[0][4][1], 0);
      queue_beat(random_word(), 0);
      queue_beat(model.recipe[0][5][0], 1);
      expect_record_errors("records: short recipe record");

      // Long record: no ms_tlast on the last beat, then beats up to ms_tlast are discarded
      queue_beat(header_beat(KIND_DICTIONARY, 0, 70, 2), 0);
      queue_beat(random_word(), 0);
      queue_beat(model.dictionary[0][71], 0);
      queue_harmful_beats(3, 1);
      queue_beat(header_beat(KIND_NULL, 0, 0, 1), 0);
      queue_harmful_beats(2, 1);
      expect_record_errors("records: long records");
      payload.delete();
      value = random_word();
      payload.push_back(value);
      queue_record(KIND_FILL, 0, 100, 5, payload);
      queue_beat(header_beat(KIND_FILL, 0, 100, 5), 0);
      queue_beat(value, 0);
      queue_harmful_beats(2, 1);
      queue_beat(header_beat(KIND_SCHEDULE, 0, 7, 3), 1);
      expect_record_errors("records: long fill, early ms_tlast on a header");
      probe(8, "records: after malformed records");
      check_counters("records: malformed");

      $display("cec_tb: records: rewrites of entries in use");
      words.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        words.delete();
        for (int slot = 0; slot < 8; slot++)
          value[8 * slot +: 8] = 8'(200 + slot);
        words.push_back(value);
        words.push_back(random_word1(0, 0, 1));
        words.push_back(random_seed());
        queue_recipes(1 << lane, 20, words);
      end
      payload.delete();
      payload.push_back(random_schedule(20, 20, 20, 20, 0, 2));
      queue_record(KIND_SCHEDULE, 0, 0, 1, payload);
      stream_wait();
      set_enable(1);
      core_wait(250);
      manual_strobe(1);
      cycle = last_strobe_cycle;
      for (int group = 1; group < 12; group++) begin
        core_wait(random_range(14, 30));

        // Rewrite an entry that the pending and the next group both read
        payload.delete();
        payload.push_back(random_word());
        case (group % 3)
          0: queue_record(KIND_DICTIONARY, 0, 200 + random_range(0, 7), 1, payload);
          1: begin
            words.delete();
            words.push_back(model.recipe[group % 4][20][0]);
            words.push_back(random_word1(0, 0, 1));
            words.push_back(random_seed());
            queue_recipes(1 << (group % 4), 20, words);
          end
          default: queue_record(KIND_FILL, 0, 200, 8, payload);
        endcase
        stream_wait();
        cycle += 48;
        if (now_cycle() + 4 > cycle)
          cycle = now_cycle() + 4;
        strobe_at(cycle, 0);
      end
      core_wait(20);
      set_enable(0);
      settle();

      $display("cec_tb: records: REC_ERRORS saturation");
      stream_gap_percent = 0;
      for (int index = 0; index < 65540; index++)
        queue_beat(header_beat(random_range(5, 15), 0, 0, 1), 1);
      stream_wait();
      core_wait(8);
      csr_expect(ADDR_REC_ERRORS, 32'hFFFF, 32'hFFFF_FFFF, "records: REC_ERRORS saturates");
      count_clear();
      csr_expect(ADDR_REC_ERRORS, 32'h0, 32'hFFFF_FFFF, "records: REC_ERRORS cleared");
      probe(8, "records: final");
      check_counters("records: final");
    endtask

    //------------------------------------------------------------------------
    // Test: csr

    // Read and write one register in the same cycle
    task automatic same_cycle_access(bit [11:0] address, bit [31:0] write_value, bit [31:0] old_value, bit [31:0] mask, output bit same);
      bit [31:0] read_value;
      bit [1:0] read_response;
      bit [1:0] write_response;
      bit read_done;
      bit write_done;
      longint read_accept;
      longint write_accept;
      axi_random_delays = 0;
      fork
        axi_read(address, read_value, read_response, read_done);
        axi_write(address, write_value, 4'hF, write_response, write_done);
      join
      axi_random_delays = 1;
      read_accept = axi_read_accept_cycle;
      write_accept = axi_write_accept_cycle;
      same = (read_accept == write_accept);
      if (read_response !== RESP_OKAY || write_response !== RESP_OKAY)
        fail("read and write in one cycle: response not OKAY");
      if (same && (read_value & mask) !== (old_value & mask))
        fail($sformatf("read and write of %03h in one cycle: read %08h, expected the old value %08h", address, read_value, old_value));
    endtask

    task automatic run_csr();
      bit [31:0] data;
      bit [31:0] first;
      bit [31:0] second;
      bit same;
      longint low;
      longint high;
      bit [11:0] unmapped [8];
      $display("cec_tb: csr: reset values and ID");
      queue_null();
      load_probe_store(1);
      csr_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "csr: ID");
      csr_expect(ADDR_CTRL, 32'h0, 32'h1, "csr: CTRL after reset");
      csr_expect(ADDR_IRQ_EN, 32'h0, 32'h1F, "csr: IRQ_EN after reset");
      csr_expect(ADDR_ERR, 32'h0, 32'h1F, "csr: ERR after reset");
      csr_expect(ADDR_STATUS, 32'h0, 32'hF000_0003, "csr: STATUS after reset");
      csr_expect(ADDR_COUNT_CLEAR, 32'h0, 32'hFFFF_FFFF, "csr: COUNT_CLEAR reads 0");
      check_counters("csr: after reset");

      $display("cec_tb: csr: read-only registers ignore writes");
      csr_write(ADDR_ID, 32'h1234_5678);
      csr_write(ADDR_STATUS, 32'hFFFF_FFFF);
      csr_write(ADDR_SUBFRAME, 32'hFFFF_FFFF);
      csr_write(ADDR_GROUPS_SENT, 32'hFFFF_FFFF);
      csr_write(ADDR_REC_ERRORS, 32'hFFFF_FFFF);
      csr_write(ADDR_TIME_LO, 32'h0);
      csr_write(ADDR_TIME_HI, 32'hFF);
      csr_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "csr: ID after a write");
      csr_expect(ADDR_STATUS, 32'h0, 32'h0000_0003, "csr: STATUS after a write");
      check_counters("csr: writes to read-only registers");

      $display("cec_tb: csr: write strobes");
      csr_write(ADDR_IRQ_EN, 32'h1F, 4'b1110);
      csr_expect(ADDR_IRQ_EN, 32'h0, 32'h1F, "csr: IRQ_EN write without byte 0");
      csr_write(ADDR_IRQ_EN, 32'h15, 4'b0001);
      irq_enable = 5'h15;
      csr_expect(ADDR_IRQ_EN, 32'h15, 32'h1F, "csr: IRQ_EN byte 0");
      csr_write(ADDR_IRQ_EN, 32'h0A, 4'b0000);
      csr_expect(ADDR_IRQ_EN, 32'h15, 32'h1F, "csr: IRQ_EN write with no strobes");
      set_irq_enable(5'h0A);
      csr_expect(ADDR_IRQ_EN, 32'h0A, 32'h1F, "csr: IRQ_EN all bytes");
      set_irq_enable(5'h00);
      csr_write(ADDR_CTRL, 32'h1, 4'b1110);
      csr_expect(ADDR_CTRL, 32'h0, 32'h1, "csr: CTRL write without byte 0");
      csr_expect(ADDR_STATUS, 32'h0, 32'h3, "csr: controller stays disabled");

      $display("cec_tb: csr: unmapped addresses");
      unmapped[0] = 12'h018;
      unmapped[1] = 12'h01C;
      unmapped[2] = 12'h03C;
      unmapped[3] = 12'h048;
      unmapped[4] = 12'h04C;
      unmapped[5] = 12'h100;
      unmapped[6] = 12'h800;
      unmapped[7] = 12'hFFC;
      foreach (unmapped[index]) begin
        csr_read(unmapped[index], data, RESP_SLVERR);
        if (data !== 32'h0)
          fail($sformatf("csr: read of unmapped %03h returned %08h", unmapped[index], data));
        csr_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      end
      csr_expect(ADDR_CTRL, 32'h0, 32'h1, "csr: CTRL after unmapped writes");
      csr_expect(ADDR_IRQ_EN, 32'h0, 32'h1F, "csr: IRQ_EN after unmapped writes");

      $display("cec_tb: csr: enable and STATUS");
      set_enable(1);
      core_wait(100);
      check_status(0, 1, 0, "csr: enabled, waiting");
      csr_expect(ADDR_CTRL, 32'h1, 32'h1, "csr: CTRL enabled");
      core_wait_until(enable_cycle + 220);
      manual_strobe(1);
      core_wait(60);
      check_status(1, 0, 1, "csr: running");
      csr_expect(ADDR_SUBFRAME, 32'h0000_0000, 32'hFFFF, "csr: SUBFRAME subframe 0 entry 0");
      csr_expect(ADDR_STATUS, 32'h0, 32'hF000_0000, "csr: STATUS tag FIFO empty");

      $display("cec_tb: csr: every ERR bit with its interrupt");
      set_irq_enable(5'h1F);

      // record
      queue_beat(header_beat(12, 0, 0, 1), 1);
      stream_wait();

      // link: groups 1 to 5, lane 2 of group 5 has nine links
      for (int group = 1; group <= 5; group++)
        strobe_at(last_strobe_cycle + 48, 0);

      // underrun, then sync error
      core_wait(3);
      manual_strobe(0);
      strobe_at(last_strobe_cycle + 100, 0);
      strobe_at(last_strobe_cycle + 60, 1);

      // tag drop with tag_ready held low
      tag_ready_mode = 2;
      strobe_at(last_strobe_cycle + 100, 1);
      for (int group = 1; group <= 5; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      core_wait(60);
      csr_read(ADDR_STATUS, data);
      if (data[31:28] != 4'd15)
        fail($sformatf("csr: STATUS tag FIFO level %0d with 24 tags held, expected 15", data[31:28]));
      tag_ready_mode = 0;
      check_counters("csr: all errors");
      csr_expect(ADDR_ERR, 32'h1F, 32'h1F, "csr: every ERR bit set");
      if (cfg_irq !== 1'b1)
        fail("csr: cfg_irq low with every error enabled");

      // Interrupt follows each enable bit alone
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        set_irq_enable(5'(1 << bit_index));
        core_wait(4);
        if (cfg_irq !== 1'b1)
          fail($sformatf("csr: cfg_irq low with ERR bit %0d set and enabled", bit_index));
      end

      $display("cec_tb: csr: W1C with write strobes");
      csr_write(ADDR_ERR, 32'h1F, 4'b1110);
      csr_expect(ADDR_ERR, 32'h1F, 32'h1F, "csr: ERR clear without byte 0");
      csr_write(ADDR_ERR, 32'h0, 4'hF);
      csr_expect(ADDR_ERR, 32'h1F, 32'h1F, "csr: ERR write of zeros");
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        set_irq_enable(5'(1 << bit_index));
        err_clear(5'(1 << bit_index));
        csr_expect(ADDR_ERR, {27'b0, model.err}, 32'h1F, "csr: ERR after one bit cleared");
        core_wait(4);
        if (cfg_irq !== 1'b0)
          fail($sformatf("csr: cfg_irq still high after ERR bit %0d cleared", bit_index));
      end
      set_irq_enable(5'h1F);
      if (cfg_irq !== 1'b0)
        fail("csr: cfg_irq high with ERR clear");

      $display("cec_tb: csr: ERR clear while the error repeats");
      stream_gap_percent = 0;
      for (int index = 0; index < 400; index++)
        queue_beat(header_beat(7, 0, 0, 1), 1);
      core_wait(100);
      csr_write(ADDR_ERR, 32'h1);
      core_wait(20);
      csr_expect(ADDR_ERR, 32'h1, 32'h1, "csr: ERR.record cleared while records fail every cycle");
      csr_write(ADDR_COUNT_CLEAR, 32'h1);
      low = axi_write_accept_cycle;
      csr_read(ADDR_REC_ERRORS, data);
      high = axi_read_data_cycle;
      if (data[15:0] > high - low + 2)
        fail($sformatf("csr: REC_ERRORS %0d only %0d cycles after COUNT_CLEAR", data[15:0], high - low));
      stream_wait();
      core_wait(8);
      csr_read(ADDR_REC_ERRORS, data);
      model.clear_counters();
      model.rec_errors = int'(data[15:0]);
      groups_counted = groups_missing;
      err_clear(5'h1F);
      csr_write(ADDR_COUNT_CLEAR, 32'h0);
      core_wait(6);
      check_counters("csr: COUNT_CLEAR of zero");
      count_clear();
      check_counters("csr: COUNT_CLEAR");

      $display("cec_tb: csr: TIME_LO and TIME_HI");
      for (int index = 0; index < 4; index++) begin
        csr_read(ADDR_TIME_LO, first);
        low = axi_read_accept_cycle - core_release_cycle - 6;
        high = axi_read_data_cycle - core_release_cycle + 2;
        if (first < low || first > high)
          fail($sformatf("csr: TIME_LO %0d outside %0d to %0d", first, low, high));
        csr_expect(ADDR_TIME_HI, 32'h0, 32'hFFFF_FFFF, "csr: TIME_HI");
        csr_read(ADDR_TIME_LO, second);
        if (second <= first)
          fail("csr: TIME_LO did not advance");
        core_wait(random_range(1, 40));
      end

      $display("cec_tb: csr: read and write in the same cycle");
      same = 0;
      for (int index = 0; index < 6; index++) begin
        bit this_same;
        csr_read(ADDR_IRQ_EN, first);
        same_cycle_access(ADDR_IRQ_EN, {27'b0, 5'(index * 7 + 3)}, first, 32'h1F, this_same);
        irq_enable = 5'(index * 7 + 3);
        csr_expect(ADDR_IRQ_EN, {27'b0, irq_enable}, 32'h1F, "csr: IRQ_EN after a read and write in one cycle");
        same = same || this_same;
      end
      if (!same)
        $display("cec_tb: csr: note: the slave never accepted a read and a write in the same cycle");

      // W1C and read in one cycle
      queue_beat(header_beat(13, 0, 0, 1), 1);
      stream_wait();
      core_wait(8);
      csr_read(ADDR_ERR, first);
      same_cycle_access(ADDR_ERR, 32'h1, first, 32'h1F, same);
      core_wait(6);
      model.clear_err(5'h1);
      csr_expect(ADDR_ERR, {27'b0, model.err}, 32'h1F, "csr: ERR after a read and W1C in one cycle");

      // SUBFRAME after a sync error and a new subframe
      strobe_at(last_strobe_cycle + 100, 1);
      strobe_at(last_strobe_cycle + 100, 1);
      core_wait(60);
      csr_expect(ADDR_SUBFRAME, {16'b0, 8'(model.current_entry), 8'(model.subframe)}, 32'hFFFF, "csr: SUBFRAME");
      set_enable(0);
      settle();
      check_status(0, 0, -1, "csr: disabled");
      csr_expect(ADDR_CTRL, 32'h0, 32'h1, "csr: CTRL disabled");
      check_counters("csr: final");
    endtask

    //------------------------------------------------------------------------
    // Test: strobes

    // Enable, with tg_sof a few cycles after the write is accepted
    // The enable register acts from the core edge after the acceptance (cfg to core is a
    // timed path), so tg_sof there comes before group 0 is decoded: an underrun.
    task automatic enable_then_sof(int offset);
      longint accepts;
      longint accept;
      bit written;
      // Write enable in the background
      window_check_hold = 1;
      window_open = 0;
      accepts = axi_write_accepts;
      written = 0;
      fork
        begin
          csr_write(ADDR_CTRL, 32'h1);
          written = 1;
        end
      join_none

      // Start the model at the acceptance
      while (axi_write_accepts == accepts)
        @(negedge core_clk);
      accept = axi_write_accept_cycle;
      ctrl_enable = 1;
      model.enable_controller(accept);
      enable_cycle = accept;
      core_wait_until(accept + offset);
      manual_strobe(1);
      wait (written);
      window_open = 0;
      window_check_hold = 0;

      // Send groups 1 to 3 of entry 0 in subframe 0
      strobe_at(last_strobe_cycle + 100, 0);
      for (int group = 2; group < 4; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      core_wait(20);
      csr_expect(ADDR_SUBFRAME, 32'h0000, 32'hFFFF, "strobes: subframe 0 after an early tg_sof");
      set_enable(0);
      settle();
    endtask

    // Clear enable a few cycles after a strobe that sends a group
    task automatic disable_after_strobe(int offset);
      longint cycle;
      // Send groups 0 and 1
      set_enable(1);
      core_wait_until(enable_cycle + 220);
      manual_strobe(1);
      strobe_at(last_strobe_cycle + 48, 0);
      cycle = last_strobe_cycle;

      // Disable with no AXI delay
      core_wait_until(cycle + offset);
      axi_random_delays = 0;
      set_enable(0);
      axi_random_delays = 1;
      settle();
      check_status(0, 0, -1, "strobes: disabled after a strobe");
    endtask

    // Sync error strobe a few cycles after a strobe that sends a group
    task automatic sync_error_after_strobe(int offset);
      strobe_at(last_strobe_cycle + 100, 1);
      strobe_at(last_strobe_cycle + 48, 0);
      strobe_at(last_strobe_cycle + offset, 1);
      core_wait(100);
      check_status(0, 1, 0, "strobes: waiting after a sync error");
    endtask

    task automatic run_strobes();
      longint cycle;
      int groups_before;
      $display("cec_tb: strobes: generator running with the block disabled");
      queue_null();
      load_probe_store(1);
      generator_period = 48;
      generator_start(700, 1);
      wait_strobes(10);
      if (groups_checked != 0 || expected_groups.size() != 0)
        fail("strobes: a group was sent while disabled");

      $display("cec_tb: strobes: enable in mid-subframe while records stream, wait for tg_sof");
      workload_streaming = 1;
      core_wait(40);
      @(strobe_event);
      core_wait(4);
      set_enable(1);
      core_wait(60);
      workload_streaming = 0;
      stream_wait();
      check_status(0, 1, 0, "strobes: enabled mid-subframe");
      while (model.waiting)
        @(strobe_event);
      $display("cec_tb: strobes: tg_sof at generator group 0 starts subframe 0");
      while (model.pending.group < 40)
        @(strobe_event);
      generator_stop();
      core_wait(60);
      check_status(1, 0, 40, "strobes: running");
      csr_expect(ADDR_SUBFRAME, 32'h0, 32'hFFFF, "strobes: SUBFRAME");
      check_counters("strobes: link errors in subframe 0");

      $display("cec_tb: strobes: tg_sof without tg_grp");
      sof_alone_request = 1;
      core_wait(60);
      check_status(1, 0, 40, "strobes: tg_sof alone");
      strobe_at(last_strobe_cycle + 200, 0);
      core_wait(30);
      sof_alone_request = 1;
      core_wait(40);

      $display("cec_tb: strobes: extra tg_sof in mid-subframe");
      strobe_at(last_strobe_cycle + 48, 1);
      core_wait(100);
      check_status(0, 1, 0, "strobes: after an extra tg_sof");
      strobe_at(last_strobe_cycle + 100, 1);
      for (int group = 1; group < 10; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      core_wait(40);
      csr_expect(ADDR_SUBFRAME, 32'h0101, 32'hFFFF, "strobes: subframe 1 on entry 1");
      check_counters("strobes: sync error");

      $display("cec_tb: strobes: underrun");
      strobe_at(last_strobe_cycle + 48, 0);
      core_wait(3);
      manual_strobe(0);
      strobe_at(last_strobe_cycle + 100, 0);
      strobe_at(last_strobe_cycle + 48, 0);
      check_counters("strobes: underrun");

      $display("cec_tb: strobes: underruns up to group 767, then a missing tg_sof");
      core_wait(2);
      while (model.pending.group != 767) begin
        core_wait(4);
        manual_strobe(0);
      end
      strobe_at(last_strobe_cycle + 100, 0);
      strobe_at(last_strobe_cycle + 48, 0);
      core_wait(100);
      check_status(0, 1, 0, "strobes: after a missing tg_sof");
      strobe_at(last_strobe_cycle + 48, 1);
      for (int group = 1; group < 12; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      core_wait(40);
      csr_expect(ADDR_SUBFRAME, 32'h0202, 32'hFFFF, "strobes: subframe 2 on entry 2");
      check_counters("strobes: missing tg_sof");

      $display("cec_tb: strobes: disable and enable in mid-subframe");
      groups_before = int'(groups_checked);
      strobe_at(last_strobe_cycle + 48, 0);
      @(group_started);
      core_wait(2);
      set_enable(0);
      for (int group = 0; group < 3; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      check_status(0, 0, -1, "strobes: disabled");
      set_enable(1);
      core_wait(20);
      for (int group = 0; group < 5; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      check_status(0, 1, 0, "strobes: enabled again");
      strobe_at(last_strobe_cycle + 48, 1);
      for (int group = 1; group < 6; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      core_wait(40);
      csr_expect(ADDR_SUBFRAME, 32'h0000, 32'hFFFF, "strobes: subframe 0 on entry 0 after enable");
      check_counters("strobes: disable and enable");

      $display("cec_tb: strobes: 257 subframes cut by tg_sof, subframe number wraps");
      for (int subframe = 0; subframe < 257; subframe++) begin
        strobe_at(last_strobe_cycle + 48, 1);
        strobe_at(last_strobe_cycle + 100, 1);
        if (subframe % 64 == 0)
          $display("cec_tb: strobes: subframe %0d", model.subframe);
      end
      core_wait(40);
      csr_expect(ADDR_SUBFRAME, {16'b0, 8'(model.current_entry), 8'(model.subframe)}, 32'hFFFF, "strobes: SUBFRAME after the wrap");

      $display("cec_tb: strobes: tg_sof in the decode of each group, sync error");
      for (int group = 0; group < 8; group++)
        strobe_at(last_strobe_cycle + 48, group == 0);
      for (int offset = 3; offset <= 12; offset++)
        sync_error_after_strobe(offset);
      core_wait(20);
      set_enable(0);
      check_counters("strobes: sync errors in the decode");

      $display("cec_tb: strobes: disable in each cycle after a strobe");
      for (int offset = 0; offset < 8; offset++)
        disable_after_strobe(offset);
      check_counters("strobes: disable after a strobe");

      $display("cec_tb: strobes: tg_sof in each cycle of the first decode after enable");
      for (int offset = 2; offset < 8; offset++)
        enable_then_sof(offset);
      check_counters("strobes: tg_sof before group 0 is decoded");
      set_enable(0);
      check_counters("strobes: final");
    endtask

    //------------------------------------------------------------------------
    // Test: tag drops

    task automatic run_tag_drops();
      bit [31:0] data;
      bit [31:0] drops;
      longint received_before;
      longint missing_before;
      longint groups_before;
      longint delivered;
      $display("cec_tb: tagdrops: hold tag_ready low");
      queue_null();
      load_probe_store(0);
      set_enable(1);
      core_wait(250);
      tag_ready_mode = 2;
      manual_strobe(1);
      core_wait(60);
      csr_read(ADDR_STATUS, data);
      if (data[31:28] != 4 && data[31:28] != 3)
        fail($sformatf("tagdrops: STATUS tag FIFO level %0d after one group, expected 3 or 4", data[31:28]));
      received_before = tags_received;
      missing_before = tags_missing;
      groups_before = groups_missing;
      for (int group = 1; group < 10; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      core_wait(60);
      csr_read(ADDR_STATUS, data);
      if (data[31:28] != 15)
        fail($sformatf("tagdrops: STATUS tag FIFO level %0d with 40 tags held, expected 15", data[31:28]));
      csr_read(ADDR_TAG_DROPS, drops);
      csr_expect(ADDR_ERR, 32'h10, 32'h10, "tagdrops: ERR.tag_drop");

      $display("cec_tb: tagdrops: release tag_ready");
      tags_settle();
      delivered = tags_received - received_before;
      if (delivered != 16 && delivered != 17)
        fail($sformatf("tagdrops: %0d tags delivered from a full FIFO, expected 16 (or 17 with the output register)", delivered));

      // Groups 0 to 3 fill the FIFO, so groups 4 to 9 each lose one or more tags
      if (drops[15:0] != 10 - delivered / 4)
        fail($sformatf("tagdrops: TAG_DROPS %0d, expected %0d groups with dropped tags", drops[15:0], 10 - delivered / 4));
      if (groups_missing - groups_before != drops[15:0])
        fail("tagdrops: groups with missing tags differ from TAG_DROPS");
      if (tags_missing - missing_before != 40 - delivered)
        fail("tagdrops: missing tags differ from the tags not delivered");
      if (int'(last_tag_word[51:40]) != tags_received - received_before - 1)
        fail($sformatf("tagdrops: last delivered tag is row %0d, so older tags were dropped", last_tag_word[51:40]));
      csr_expect(ADDR_STATUS, 32'h0, 32'hF000_0000, "tagdrops: STATUS tag FIFO empty");
      $display("cec_tb: tagdrops: %0d tags delivered, %0d dropped in %0d groups", delivered, 40 - delivered, drops[15:0]);

      // Back-pressure that drops nothing
      tag_ready_mode = 1;
      tag_ready_percent = 30;
      for (int group = 10; group < 40; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      tag_ready_mode = 0;
      check_counters("tagdrops: after the drops");

      // Drops at every fill level
      for (int round = 0; round < 4; round++) begin
        tag_ready_mode = 2;
        for (int group = 0; group < 3 + round; group++)
          strobe_at(last_strobe_cycle + 48, 0);
        core_wait(random_range(0, 30));
        tag_ready_mode = 0;
        strobe_at(last_strobe_cycle + 48, 0);
        check_counters($sformatf("tagdrops: round %0d", round));
      end
      count_clear();
      check_counters("tagdrops: COUNT_CLEAR");
      set_enable(0);
      check_counters("tagdrops: final");
    endtask

    //------------------------------------------------------------------------
    // Test: group drops

    // Write a register near a strobe, with no AXI delay, and return the acceptance cycle less the strobe cycle
    task automatic write_near_strobe(bit [11:0] address, bit [31:0] data, longint strobe_cycle, int offset, output longint delta);
      bit written;
      written = 0;
      fork
        begin
          core_wait_until(strobe_cycle + offset);
          axi_random_delays = 0;
          csr_write(address, data);
          axi_random_delays = 1;
          written = 1;
        end
      join_none
      strobe_at(strobe_cycle, 0);
      if (last_strobe_cycle != strobe_cycle)
        fail($sformatf("testbench error: strobe at cycle %0d instead of %0d", last_strobe_cycle, strobe_cycle));
      wait (written);
      delta = axi_write_accept_cycle - strobe_cycle;
    endtask

    // Note one result of a sweep; a delta seen twice must give the same result
    function automatic void sweep_note(ref int results [longint], input longint delta, input int value, input string what);
      if (value != 0 && value != 1)
        fail($sformatf("%s: %0d with the write accepted %0d cycles after the strobe, expected 0 or 1", what, value, delta));
      if (results.exists(delta) && results[delta] != value)
        fail($sformatf("%s: %0d and %0d for the same delta %0d", what, results[delta], value, delta));
      results[delta] = value;
    endfunction

    // Find the first delta that gives 0; every delta below it gives 1, every one from it on 0
    function automatic longint sweep_step(ref int results [longint], input string what);
      longint lowest;
      longint highest;
      longint step;
      longint previous;
      bit zero_seen;
      bit one_seen;
      lowest = FOREVER;
      highest = -FOREVER;
      foreach (results[delta]) begin
        if (delta < lowest)
          lowest = delta;
        if (delta > highest)
          highest = delta;
      end
      zero_seen = 0;
      one_seen = 0;
      step = 0;
      previous = lowest;
      for (longint delta = lowest; delta <= highest; delta++) begin
        if (!results.exists(delta))
          continue;
        if (results[delta] == 1 && zero_seen)
          fail($sformatf("%s: 1 at delta %0d after 0 at delta %0d", what, delta, step));
        if (results[delta] == 0 && !zero_seen) begin
          if (!one_seen || previous != delta - 1)
            fail($sformatf("%s: the sweep does not show the delta before %0d", what, delta));
          zero_seen = 1;
          step = delta;
        end
        if (results[delta] == 1)
          one_seen = 1;
        previous = delta;
      end
      if (!zero_seen || !one_seen)
        fail($sformatf("%s: the sweep gave only one outcome", what));
      return step;
    endfunction

    // Strobe cycle after the last one, with a given parity so that both cfg phases are covered
    function automatic longint strobe_slot(int spacing, int parity);
      longint cycle;
      cycle = last_strobe_cycle + spacing;
      if (cycle % 2 != parity)
        cycle++;
      return cycle;
    endfunction

    // Hold tag_ready low and fill the FIFO, so that every further tag is dropped
    task automatic fill_tag_fifo();
      tag_ready_mode = 2;
      for (int group = 0; group < 5; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      core_wait(40);
    endtask

    // One group that finds room for some of its tags only
    task automatic partial_group(int kept);
      longint missing_before;
      longint groups_before;
      longint lost;
      int guard;
      settle();
      err_clear(5'h10);
      check_counters($sformatf("groupdrops: before a group that keeps %0d tags", kept));

      // Fill the FIFO, then take out the tags that the group will keep
      tag_ready_mode = 2;
      for (int group = 0; group < 4; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      core_wait(40);
      tag_ready_budget = kept;
      tag_ready_mode = 3;
      guard = 0;
      while (tag_ready_budget > 0) begin
        @(negedge core_clk);
        guard++;
        if (guard > 1000)
          fail("groupdrops: tags not taken from a full FIFO");
      end
      tag_ready_mode = 2;
      core_wait(30);

      missing_before = tags_missing;
      groups_before = groups_missing;
      strobe_at(last_strobe_cycle + 48, 0);
      core_wait(40);
      tag_ready_mode = 0;
      check_counters($sformatf("groupdrops: group that kept %0d tags", kept));
      lost = tags_missing - missing_before;
      if (lost != 4 - kept)
        fail($sformatf("groupdrops: the group lost %0d tags, expected %0d with %0d free entries", lost, 4 - kept, kept));
      if (groups_missing - groups_before != 1)
        fail($sformatf("groupdrops: %0d groups lost tags, expected 1", groups_missing - groups_before));
      $display("cec_tb: groupdrops: a group lost %0d of its tags, TAG_DROPS counted it once, ERR.tag_drop set", lost);
    endtask

    // COUNT_CLEAR near the four drops of a group, with the FIFO held full
    task automatic count_clear_sweep(output longint step, output longint sent_step);
      int counted [longint];
      int sent [longint];
      bit [31:0] data;
      longint strobe_cycle;
      longint delta;
      for (int trial = 0; trial < 36; trial++) begin
        strobe_cycle = strobe_slot(80, trial % 2);
        write_near_strobe(ADDR_COUNT_CLEAR, 32'h1, strobe_cycle, trial / 2 - 6, delta);
        core_wait_until(strobe_cycle + 30);
        csr_read(ADDR_TAG_DROPS, data);
        sweep_note(counted, delta, int'(data), "groupdrops: TAG_DROPS after COUNT_CLEAR");
        csr_read(ADDR_GROUPS_SENT, data);
        sweep_note(sent, delta, int'(data), "groupdrops: GROUPS_SENT after COUNT_CLEAR");
        csr_expect(ADDR_ERR, 32'h10, 32'h10, "groupdrops: ERR.tag_drop after COUNT_CLEAR");
      end
      step = sweep_step(counted, "groupdrops: TAG_DROPS after COUNT_CLEAR");
      sent_step = sweep_step(sent, "groupdrops: GROUPS_SENT after COUNT_CLEAR");
    endtask

    // W1C of ERR.tag_drop near the four drops of a group, with the FIFO held full
    task automatic err_clear_sweep(output longint step);
      int flag [longint];
      bit [31:0] data;
      bit [31:0] drops;
      bit [31:0] drops_before;
      longint strobe_cycle;
      longint delta;
      csr_read(ADDR_TAG_DROPS, drops_before);
      for (int trial = 0; trial < 36; trial++) begin
        strobe_cycle = strobe_slot(80, trial % 2);
        write_near_strobe(ADDR_ERR, 32'h10, strobe_cycle, trial / 2 - 6, delta);
        core_wait_until(strobe_cycle + 30);
        csr_read(ADDR_ERR, data);
        sweep_note(flag, delta, int'(data[4]), "groupdrops: ERR.tag_drop after its W1C");
        csr_read(ADDR_TAG_DROPS, drops);
        if (drops[15:0] != drops_before[15:0] + 16'd1)
          fail($sformatf("groupdrops: TAG_DROPS went from %0d to %0d for one group, W1C accepted %0d cycles after the strobe",
                         drops_before[15:0], drops[15:0], delta));
        drops_before = drops;
      end
      step = sweep_step(flag, "groupdrops: ERR.tag_drop after its W1C");
    endtask

    // Core reset in a group's writes, with the FIFO held full
    task automatic core_reset_in_group(int offset);
      longint strobe_cycle;
      longint groups_before;
      fill_tag_fifo();
      strobe_at(last_strobe_cycle + 80, 0);
      strobe_cycle = last_strobe_cycle;
      core_wait_until(strobe_cycle + offset);
      core_reset_begin(0);
      core_wait(8);
      csr_expect(ADDR_TAG_DROPS, 32'h0, 32'hFFFF, "groupdrops: TAG_DROPS during a core reset");
      csr_expect(ADDR_ERR, 32'h0, 32'h1F, "groupdrops: ERR during a core reset");
      core_wait_until(core_assert_cycle + 32);
      core_reset_end();
      stream_wait();
      check_counters($sformatf("groupdrops: core reset %0d cycles after a strobe", offset));

      // Fill the emptied FIFO with four groups, then two groups lose all their tags
      tag_ready_mode = 2;
      core_wait_until(enable_cycle + 220);
      manual_strobe(1);
      for (int group = 1; group < 4; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      groups_before = groups_missing;
      for (int group = 4; group < 6; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      core_wait(40);
      check_counters($sformatf("groupdrops: groups after a core reset %0d cycles after a strobe", offset));
      if (groups_missing - groups_before != 2 || model.tag_drops != 2)
        fail($sformatf("groupdrops: TAG_DROPS %0d after the core reset, %0d groups lost tags, expected 2", model.tag_drops, groups_missing - groups_before));
      tag_ready_mode = 2;
    endtask

    // Take TAG_DROPS and ERR.tag_drop as checked, after an rd reset that the generic checks do not follow
    function automatic void follow_tag_drops(bit [31:0] drops, bit [31:0] err_value);
      model.tag_drops = int'(drops[15:0]);
      model.err[ERR_TAG_DROP] = err_value[4];
      groups_counted = groups_missing;
      tag_drops_known = 1;
    endfunction

    // Rd reset at an offset from a strobe, tag_ready low: tags in the FIFO are emptied, later ones dropped
    task automatic rd_reset_in_group(int offset, output int increase);
      bit [31:0] drops_start;
      bit [31:0] drops_end;
      bit [31:0] err_value;
      longint strobe_cycle;
      settle();
      err_clear(5'h10);
      csr_read(ADDR_TAG_DROPS, drops_start);
      tag_ready_mode = 2;
      strobe_cycle = last_strobe_cycle + 80;
      if (strobe_cycle < now_cycle() + 20)
        strobe_cycle = now_cycle() + 20;
      if (offset < 0) begin
        core_wait_until(strobe_cycle + offset);
        rd_reset_begin();
        strobe_at(strobe_cycle, 0);
      end else begin
        strobe_at(strobe_cycle, 0);
        core_wait_until(strobe_cycle + offset);
        rd_reset_begin();
      end
      core_wait_until(rd_assert_cycle + 40);
      rd_reset_end();
      core_wait(60);
      csr_read(ADDR_TAG_DROPS, drops_end);
      csr_read(ADDR_ERR, err_value);
      increase = int'(drops_end[15:0]) - int'(drops_start[15:0]);
      if (increase != 0 && increase != 1)
        fail($sformatf("groupdrops: TAG_DROPS rose by %0d for one group cut by an rd reset %0d cycles after its strobe", increase, offset));
      if (int'(err_value[4]) != increase)
        fail($sformatf("groupdrops: ERR.tag_drop %0d with TAG_DROPS up by %0d, rd reset %0d cycles after the strobe", err_value[4], increase, offset));
      tag_ready_mode = 0;
      follow_tag_drops(drops_end, err_value);
    endtask

    // Group written as the FIFO's reset handshake finishes after an rd reset, tag_ready high
    task automatic group_after_rd_reset(int offset, output int lost);
      bit [31:0] drops_start;
      bit [31:0] drops_end;
      bit [31:0] err_value;
      longint received_before;
      int expected;
      settle();
      err_clear(5'h10);
      csr_read(ADDR_TAG_DROPS, drops_start);
      tag_ready_mode = 0;
      rd_reset_begin();
      core_wait_until(rd_assert_cycle + 40);
      rd_reset_end();
      received_before = tags_received;
      strobe_at(rd_release_cycle + offset, 0);
      settle();
      lost = 4 - int'(tags_received - received_before);
      expected = (lost > 0) ? 1 : 0;
      csr_read(ADDR_TAG_DROPS, drops_end);
      csr_read(ADDR_ERR, err_value);
      if (int'(drops_end[15:0]) - int'(drops_start[15:0]) != expected)
        fail($sformatf("groupdrops: TAG_DROPS rose by %0d for a group that lost %0d tags to the FIFO's reset handshake",
                       int'(drops_end[15:0]) - int'(drops_start[15:0]), lost));
      if (int'(err_value[4]) != expected)
        fail($sformatf("groupdrops: ERR.tag_drop %0d for a group that lost %0d tags to the FIFO's reset handshake", err_value[4], lost));
      follow_tag_drops(drops_end, err_value);
    endtask

    task automatic run_group_drops();
      longint count_step;
      longint sent_step;
      longint err_step;
      int rd_results [longint];
      int increase;
      int lost;
      bit partial_seen;
      bit all_seen;
      int delivered_run;
      $display("cec_tb: groupdrops: TAG_DROPS counts groups that lost tags");
      queue_null();
      load_probe_store(0);
      set_irq_enable(5'h10);
      set_enable(1);
      core_wait(250);
      manual_strobe(1);
      for (int group = 1; group < 4; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      check_counters("groupdrops: no drops");

      $display("cec_tb: groupdrops: a group that keeps 0 to 3 of its tags at a full FIFO");
      for (int kept = 0; kept < 4; kept++)
        partial_group(kept);

      $display("cec_tb: groupdrops: COUNT_CLEAR in each cycle around the drops of a group");
      fill_tag_fifo();
      count_clear_sweep(count_step, sent_step);
      $display("cec_tb: groupdrops: COUNT_CLEAR accepted %0d or more cycles after the strobe removes the group from TAG_DROPS, %0d or more from GROUPS_SENT",
               count_step, sent_step);
      // GROUPS_SENT counts the group at its swap, its first tag drops on the next edge and is counted on the one after
      if (count_step - sent_step != 2)
        fail($sformatf("groupdrops: TAG_DROPS sweep steps at %0d, GROUPS_SENT sweep at %0d, expected 2 cycles apart", count_step, sent_step));

      $display("cec_tb: groupdrops: W1C of ERR.tag_drop in each cycle around the drops of a group");
      err_clear_sweep(err_step);
      $display("cec_tb: groupdrops: a W1C accepted %0d or more cycles after the strobe leaves ERR.tag_drop clear", err_step);

      // The first clear that follows the group's last drop comes 4 cycles after the first one that removes its
      // count: the four tags take consecutive edges, the counter's clear wins and the ERR bit's event wins.
      if (err_step - count_step != 4)
        fail($sformatf("groupdrops: ERR.tag_drop sweep steps at %0d, TAG_DROPS sweep at %0d, expected 4 cycles apart", err_step, count_step));
      $display("cec_tb: groupdrops: a COUNT_CLEAR at deltas %0d to %0d fell between two drops of a group, which was not counted again",
               count_step, err_step - 1);
      settle();
      err_clear(5'h10);
      count_clear();
      check_counters("groupdrops: after the clear sweeps");

      $display("cec_tb: groupdrops: core reset in the writes of a group");
      for (int offset = 1; offset <= 4; offset++)
        core_reset_in_group(offset);
      tag_ready_mode = 0;
      check_counters("groupdrops: after the core resets");

      $display("cec_tb: groupdrops: rd reset in each cycle around the writes of a group");
      for (int offset = -16; offset <= 4; offset++) begin
        rd_reset_in_group(offset, increase);
        rd_results[offset] = increase;
      end

      // The hold follows rst_rd_n through rd_clk synchronizers, so its cycle moves with the rd_clk phase of each trial
      if (rd_results[-16] != 1 || rd_results[4] != 0)
        fail("groupdrops: the rd reset sweep did not give a group that lost tags and one that lost none");
      for (int offset = -16; offset <= 4; offset++)
        $display("cec_tb: groupdrops: rd reset %0d cycles from the strobe: TAG_DROPS up by %0d", offset, rd_results[offset]);
      check_counters("groupdrops: after the rd resets");

      $display("cec_tb: groupdrops: group written as the FIFO's reset handshake finishes");
      partial_seen = 0;
      all_seen = 0;
      delivered_run = 0;
      for (int offset = 0; offset <= 40 && delivered_run < 3; offset++) begin
        group_after_rd_reset(offset, lost);
        if (lost == 4)
          all_seen = 1;
        if (lost > 0 && lost < 4)
          partial_seen = 1;
        $display("cec_tb: groupdrops: strobe %0d cycles after the rd reset: %0d tags lost, TAG_DROPS up by %0d", offset, lost, lost > 0);
        if (lost == 0 && (all_seen || partial_seen))
          delivered_run++;
      end
      if (!partial_seen || !all_seen || delivered_run == 0)
        fail("groupdrops: the handshake sweep did not give groups that lost all, some and none of their tags");
      check_counters("groupdrops: after the handshake sweep");

      set_enable(0);
      check_counters("groupdrops: final");
    endtask

    //------------------------------------------------------------------------
    // Test: resets

    // Records that rewrite what the store already holds
    function automatic void queue_same_records(int records);
      bit [63:0] payload [$];
      int start;
      int count;
      int lanes;
      for (int index = 0; index < records; index++) begin
        payload.delete();
        case (random_range(0, 2))
          0: begin
            start = random_range(0, 200);
            count = random_range(8, 48);
            for (int entry = start; entry < start + count; entry++)
              payload.push_back(model.dictionary[0][entry]);
            queue_record(KIND_DICTIONARY, 0, start, count, payload);
          end
          1: begin
            lanes = 1 << random_range(0, 3);
            start = random_range(0, 40);
            count = random_range(2, 10);
            for (int address = start; address < start + count; address++) begin
              for (int word = 0; word < 3; word++)
                payload.push_back(model.recipe[$clog2(lanes)][address][word]);
            end
            queue_record(KIND_RECIPE, lanes, start, count, payload);
          end
          default: begin
            for (int entry = 0; entry < 3; entry++)
              payload.push_back(model.schedule[entry]);
            queue_record(KIND_SCHEDULE, 0, 0, 3, payload);
          end
        endcase
      end
    endfunction

    // Start subframe traffic from a sof strobe
    task automatic traffic_start();
      if (ctrl_enable && model.enabled && !model.waiting) begin
        set_enable(0);
        settle();
      end
      if (!ctrl_enable)
        set_enable(1);
      core_wait_until(enable_cycle + 220);
      generator_period = 48;
      generator_start(0, 1);
      wait_strobes(random_range(3, 12));
    endtask

    // Pause the generator right after a strobe
    task automatic traffic_pause_after_strobe(int offset);
      @(strobe_event);
      generator_on = 0;
      core_wait(offset);
    endtask

    // Core reset in mid-traffic at an offset from a strobe
    task automatic core_reset_case(int offset, bit abandon, bit port_tag);
      bit [31:0] data;
      fork
        begin
          if (port_tag) begin
            @(strobe_event);
            core_wait(30);
            tag_ready_mode = 2;
          end
        end
      join_none
      traffic_start();
      queue_same_records(3);
      if (port_tag) begin
        wait_strobes(2);
      end
      traffic_pause_after_strobe(offset);
      core_reset_begin(abandon);
      fork
        begin
          if (port_tag) begin
            core_wait(20);
            tag_ready_mode = 1;
          end
        end
      join_none
      fork
        begin
          core_wait(8);
          csr_expect(ADDR_GROUPS_SENT, 32'h0, 32'hFFFF_FFFF, "resets: GROUPS_SENT during a core reset");
        end
      join_none
      core_wait_until(core_assert_cycle + 32);

      // Access in the first cycle after the reset
      core_reset_end();
      @(negedge core_clk);
      manual_strobe(0);
      queue_same_records(1);
      csr_read(ADDR_GROUPS_SENT, data);
      if (data !== 32'h0)
        fail($sformatf("resets: GROUPS_SENT %0d right after a core reset", data));
      stream_wait();
      core_wait(8);
      check_counters("resets: after a core reset");
      traffic_start();
      generator_stop();
      tag_ready_mode = 1;
      settle();
      check_counters("resets: traffic after a core reset");
    endtask

    // Cfg reset with a command in flight (1 COUNT_CLEAR, 2 W1C) or none (0)
    task automatic cfg_reset_case(int offset, int command, bit hold_read);
      bit [31:0] data;
      bit [31:0] err_value;
      int errors_before;
      int errors_during;
      int errors_after;
      int kept_value;
      longint accepts;
      traffic_start();

      // Leave both command toggles set when no command is in flight
      if (command == 0) begin
        count_clear();
        err_clear(5'h1);
      end
      errors_before = random_range(1, 5);
      for (int index = 0; index < errors_before; index++)
        queue_beat(header_beat(random_range(5, 15), 0, 0, 1), 1);
      traffic_pause_after_strobe(2);
      stream_wait();
      kept_value = model.rec_errors;

      // Read left waiting for cfg_rready
      if (hold_read) begin
        axi_hold_rready = 1;
        fork
          begin
            bit [31:0] ignored_data;
            bit [1:0] ignored_response;
            bit ignored_done;
            axi_read(ADDR_ID, ignored_data, ignored_response, ignored_done);
          end
        join_none
        core_wait(12);
      end

      // Command, then the reset a few cycles after its acceptance
      if (command != 0) begin
        accepts = axi_write_accepts;
        fork
          begin
            bit [1:0] ignored_response;
            bit ignored_done;
            if (command == 1)
              axi_write(ADDR_COUNT_CLEAR, 32'h1, 4'hF, ignored_response, ignored_done);
            else
              axi_write(ADDR_ERR, 32'h1, 4'hF, ignored_response, ignored_done);
          end
        join_none
        while (axi_write_accepts == accepts)
          @(negedge core_clk);
        core_wait_until(axi_write_accept_cycle + offset);
      end else begin
        core_wait(40 + offset);
      end
      cfg_reset_begin();
      axi_hold_rready = 0;

      // Record errors once any command has landed
      core_wait(24);
      errors_during = (command == 0) ? 0 : random_range(1, 4);
      for (int index = 0; index < errors_during; index++)
        queue_beat(header_beat(random_range(5, 15), 0, 0, 1), 1);
      core_wait_until(cfg_assert_cycle + 32);

      // Access in the first cycle after the reset
      cfg_reset_end();
      csr_read(ADDR_REC_ERRORS, data);
      if (command == 1 && data[15:0] != errors_during && data[15:0] != kept_value + errors_during)
        fail($sformatf("resets: REC_ERRORS %0d after a cfg reset, expected %0d or %0d", data[15:0], errors_during, kept_value + errors_during));
      if (command != 1 && data[15:0] != kept_value + errors_during)
        fail($sformatf("resets: REC_ERRORS %0d after a cfg reset with no clear in flight, expected %0d", data[15:0], kept_value + errors_during));
      csr_read(ADDR_ERR, err_value);
      if (err_value[0] !== 1'b1)
        fail("resets: ERR.record clear after a cfg reset, with record errors after any W1C");
      core_wait(20);
      csr_expect(ADDR_REC_ERRORS, data, 32'hFFFF, "resets: REC_ERRORS steady after a cfg reset");
      csr_expect(ADDR_ERR, 32'h1, 32'h1, "resets: ERR.record steady after a cfg reset");
      if (command == 1 && data[15:0] == errors_during && kept_value != 0) begin
        model.clear_counters();
        tag_drops_known = 0;
      end
      model.rec_errors = int'(data[15:0]);
      csr_expect(ADDR_CTRL, 32'h0, 32'h1, "resets: CTRL after a cfg reset");
      csr_expect(ADDR_IRQ_EN, 32'h0, 32'h1F, "resets: IRQ_EN after a cfg reset");
      check_status(0, 0, -1, "resets: disabled by a cfg reset");

      // More errors after the reset count on
      errors_after = random_range(1, 4);
      for (int index = 0; index < errors_after; index++)
        queue_beat(header_beat(random_range(5, 15), 0, 0, 1), 1);
      stream_wait();
      core_wait(8);
      check_counters("resets: after a cfg reset");
    endtask

    // Rd reset with tags arriving during it
    task automatic rd_reset_counted_case();
      longint strobe_one;
      bit [31:0] drops_before;
      bit [31:0] drops_after;
      traffic_start();
      traffic_pause_after_strobe(0);
      settle();
      csr_read(ADDR_TAG_DROPS, drops_before);
      tag_ready_mode = 2;
      strobe_at(last_strobe_cycle + 48, 0);
      strobe_one = last_strobe_cycle;
      core_wait_until(strobe_one + 10);
      rd_reset_begin();
      strobe_at(strobe_one + 48, 0);
      core_wait_until(strobe_one + 10 + 75);
      tag_ready_mode = 0;
      rd_reset_end();
      strobe_at(strobe_one + 48 + 96, 0);
      settle();
      csr_read(ADDR_TAG_DROPS, drops_after);
      if (drops_after[15:0] - drops_before[15:0] != 1)
        fail($sformatf("resets: TAG_DROPS rose by %0d for the one group whose 4 tags arrived during an rd reset", drops_after[15:0] - drops_before[15:0]));
      tag_drops_known = 0;
      check_counters("resets: rd reset with tags arriving");
    endtask

    // Minimum rd reset at an offset from a tag write
    task automatic rd_reset_case(int offset);
      traffic_start();
      traffic_pause_after_strobe(offset);
      rd_reset_begin();
      core_wait_until(rd_assert_cycle + 40);
      rd_reset_end();
      core_wait(40);
      strobe_at(last_strobe_cycle + 150, 0);
      strobe_at(last_strobe_cycle + 48, 0);
      settle();
      check_counters("resets: after an rd reset");
    endtask

    // All three resets overlapping in random order
    task automatic all_resets_case();
      int order [$];
      traffic_start();
      queue_same_records(2);
      tag_ready_mode = 1;
      traffic_pause_after_strobe(random_range(2, 30));
      order.delete();
      for (int index = 0; index < 3; index++)
        order.push_back(index);
      order.shuffle();
      foreach (order[index]) begin
        case (order[index])
          0: core_reset_begin(random_range(0, 1));
          1: cfg_reset_begin();
          default: rd_reset_begin();
        endcase
        core_wait(random_range(0, 4));
      end
      core_wait(42);
      order.shuffle();
      foreach (order[index]) begin
        case (order[index])
          0: core_reset_end();
          1: cfg_reset_end();
          default: rd_reset_end();
        endcase
        core_wait(random_range(0, 4));
      end
      core_wait(20);
      stream_wait();
      csr_expect(ADDR_CTRL, 32'h0, 32'h1, "resets: CTRL after all resets");
      tag_drops_known = 0;
      check_counters("resets: after all resets");
      traffic_start();
      generator_stop();
      settle();
      check_counters("resets: traffic after all resets");
    endtask

    task automatic run_resets();
      int offsets [$];
      $display("cec_tb: resets: random start state");
      queue_null();
      load_probe_store(0);
      set_irq_enable(5'h0);
      tag_ready_mode = 1;
      stream_gap_percent = 20;
      traffic_start();
      queue_same_records(random_range(1, 6));
      wait_strobes(random_range(5, 30));
      generator_stop();
      settle();

      $display("cec_tb: resets: core reset in each cycle after a strobe");
      for (int index = 0; index < 8; index++)
        offsets.push_back(index);
      offsets.shuffle();
      foreach (offsets[index])
        core_reset_case(offsets[index] + 4 * random_range(0, 6), random_range(0, 1), index % 2 == 0);

      $display("cec_tb: resets: cfg reset in each cycle after a command");
      offsets.shuffle();
      foreach (offsets[index])
        cfg_reset_case(offsets[index] + 1, 1 + index % 2, index == 3);
      cfg_reset_case(random_range(0, 7), 0, 0);
      cfg_reset_case(random_range(0, 7), 0, 1);

      $display("cec_tb: resets: rd reset with tags arriving during it");
      rd_reset_counted_case();

      $display("cec_tb: resets: rd reset in each cycle after a strobe");
      offsets.shuffle();
      foreach (offsets[index])
        rd_reset_case(offsets[index]);

      $display("cec_tb: resets: all resets together");
      all_resets_case();
      all_resets_case();
      set_enable(0);
      check_counters("resets: final");
    endtask

    //------------------------------------------------------------------------
    // Test: scan

    // Switch test_mode with the scan clock running
    task automatic set_test_mode(bit value);
      int saved_mode;
      // Stop the checks that count core cycles on the mask bus
      mask_checks_off = 1;

      // Hold tag_ready low across the switch
      saved_mode = tag_ready_mode;
      tag_ready_mode = 2;
      core_wait(30);
      if (value)
        scan_clock_on = 1;
      test_mode_drive = value;
      wait (test_mode === value);
      $display("cec_tb: scan: test_mode %0d at cycle %0d", value, now_cycle());
      core_wait(30);
      tag_ready_mode = saved_mode;
      if (!value) begin
        scan_clock_on = 0;
        core_wait(10);
        mask_checks_off = 0;
      end
    endtask

    // Check TIME_LO against the core cycles since the reset, less those missed in test mode
    task automatic check_time(string phase);
      bit [31:0] data;
      longint low;
      longint high;
      csr_read(ADDR_TIME_LO, data);
      low = axi_read_accept_cycle - core_release_cycle - time_lag - 6;
      high = axi_read_data_cycle - core_release_cycle - time_lag + 2;
      if (data < low || data > high)
        fail($sformatf("%s: TIME_LO %0d outside %0d to %0d", phase, data, low, high));
    endtask

    task automatic run_scan();
      bit [31:0] first;
      bit [31:0] second;
      longint first_cycle;
      longint expected;
      longint received;
      int guard;
      $display("cec_tb: scan: eight tags held in the FIFO");
      queue_null();
      load_probe_store(0);
      set_irq_enable(5'h15);
      set_enable(1);
      core_wait(250);
      tag_ready_mode = 2;
      manual_strobe(1);
      strobe_at(last_strobe_cycle + 48, 0);
      while (expected_groups.size() > 0 || mask_beats > 0)
        @(negedge core_clk);
      core_wait(20);
      received = tags_received;
      check_time("scan: before test mode");

      $display("cec_tb: scan: every domain on scan_clk");
      set_test_mode(1);

      // Read and write registers on scan_clk
      csr_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "scan: ID in test mode");
      set_irq_enable(5'h0B);
      csr_expect(ADDR_IRQ_EN, 32'h0B, 32'h1F, "scan: IRQ_EN in test mode");

      // Count scan_clk cycles in the core domain
      csr_read(ADDR_TIME_LO, first);
      first_cycle = axi_read_accept_cycle;
      core_wait(300);
      csr_read(ADDR_TIME_LO, second);
      expected = (axi_read_accept_cycle - first_cycle) / SCAN_PERIODS;
      if (second - first < expected - 1 || second - first > expected + 1)
        fail($sformatf("scan: TIME_LO advanced %0d in %0d scan_clk cycles of test mode", second - first, expected));

      $display("cec_tb: scan: resets held inactive in test mode");
      rst_core_n_drive = 0;
      rst_cfg_n_drive = 0;
      rst_rd_n_drive = 0;
      core_wait(500);
      rst_core_n_drive = 1;
      rst_cfg_n_drive = 1;
      rst_rd_n_drive = 1;
      core_wait(100);
      csr_expect(ADDR_CTRL, 32'h1, 32'h1, "scan: CTRL after rst_cfg_n in test mode");
      csr_expect(ADDR_IRQ_EN, 32'h0B, 32'h1F, "scan: IRQ_EN after rst_cfg_n in test mode");
      csr_expect(ADDR_GROUPS_SENT, model.groups_sent, 32'hFFFF_FFFF, "scan: GROUPS_SENT after rst_core_n in test mode");
      check_status(1, 0, 2, "scan: STATUS after the resets in test mode");

      $display("cec_tb: scan: held tags read out on scan_clk");
      tag_ready_mode = 1;
      guard = 0;
      while (tags_received < received + 8) begin
        @(negedge core_clk);
        guard++;
        if (guard > 4000)
          fail($sformatf("scan: %0d of 8 held tags delivered in test mode", tags_received - received));
      end
      core_wait(100);
      csr_expect(ADDR_STATUS, 32'h0, 32'hF000_0000, "scan: STATUS tag FIFO empty in test mode");

      $display("cec_tb: scan: back to functional mode");
      set_test_mode(0);
      if (time_lag < 500)
        fail($sformatf("testbench error: test mode lasted %0d core cycles only", time_lag));
      check_time("scan: after test mode");
      for (int group = 2; group < 8; group++)
        strobe_at(last_strobe_cycle + 48, 0);
      check_counters("scan: groups after test mode");
      set_enable(0);
      check_counters("scan: final");
    endtask

  endclass

  //--------------------------------------------------------------------------
  // Main

  initial begin : main
    wait (setup_done);
    $display("cec_tb: test %s, seed %0d, rd_clk phase %0.3f ns", test_name, seed, rd_offset_ns);
    bench.initial_reset();
    case (test_name)
      "workload": bench.run_workload();
      "records": bench.run_records();
      "csr": bench.run_csr();
      "strobes": bench.run_strobes();
      "tagdrops": bench.run_tag_drops();
      "groupdrops": bench.run_group_drops();
      "resets": bench.run_resets();
      "scan": bench.run_scan();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.core_wait(20);
    if (rows_unknown > 0)
      bench.fail($sformatf("%0d rows sent from store entries that the bench never wrote", rows_unknown));
    if (!failed) begin
      $display("cec_tb: %0d groups and %0d tags checked, %0d record beats sent", groups_checked, tags_received, beats_accepted);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
