// Directed cases on the whole top, with the SRAM wrappers and their macro models
// One bench, one case a run (+case=NAME), each ending with its own PASS or FAIL line:
//   mask_clk_reset  a second core reset 1 to 40 core cycles after a release: every mask_clk
//                   high phase is two core cycles and every low phase two or more, at the port
//                   (doc/interface.rst, Mask bus and Resets)
//   subframe_entry  tg_sof one to eight core cycles after the enable, while entry 0 is read:
//                   SUBFRAME reads 0x0000 throughout, not the entry prefetched before the enable
//                   (doc/interface.rst, Registers and Decoding)
//   scan_entry      core_clk and rd_clk stop low while the lanes read their recipe banks, then
//                   test_mode and scan_en go to 1 and scan_clk runs: no SRAM wrapper assertion
//                   fires and no macro clock edge comes (doc/interface.rst, Scan test); then
//                   back to functional mode through the resets, and one group sent
// The bench drives the ports only; it reads a few internal signals to check that a case
// reaches the state that it is written for, never to judge the design.

`timescale 1ns / 1ps

module cec_top_directed_tb;

  localparam int COLS = 640;
  localparam int WORDS = COLS / 64;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_SUBFRAME = 12'h014;
  localparam int KIND_NULL = 0;
  localparam int KIND_DICTIONARY = 1;
  localparam int KIND_RECIPE = 3;
  localparam int KIND_SCHEDULE = 4;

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
  logic cfg_bready = 1;
  logic [11:0] cfg_araddr = '0;
  logic cfg_arvalid = 0;
  wire cfg_arready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_rvalid;
  logic cfg_rready = 1;
  wire cfg_irq;
  wire [255:0] mask_data;
  wire [9:0] mask_grp;
  wire mask_valid;
  wire mask_clk;
  wire [63:0] tag_data;
  wire tag_valid;
  logic tag_ready = 1;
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

  // Run state
  string case_name = "";
  string verdict = "TOP DIRECTED";
  real period_ns = 1.0;
  real rd_period_ns = 2.5;
  real scan_period_ns = 10.0;
  bit failed = 0;
  longint core_edges = 0;

  //--------------------------------------------------------------------------
  // Clocks
  // cfg_clk is core_clk divided by two, edge-aligned. A stop request leaves out the next
  // rising core edge that would raise cfg_clk, so both stop low.

  bit core_run = 1;
  bit rd_run = 1;
  bit scan_run = 0;
  bit clocks_ready = 0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_name));
    clocks_ready = 1;
    forever begin
      #(period_ns / 2.0);
      if (core_run || cfg_clk) begin
        core_clk = 1;
        cfg_clk = !cfg_clk;
      end
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  initial begin : rd_clock
    wait (clocks_ready);
    #(0.37);
    forever begin
      if (rd_run)
        rd_clk = 1;
      #(rd_period_ns / 2.0);
      rd_clk = 0;
      #(rd_period_ns / 2.0);
    end
  end

  initial begin : scan_clock
    forever begin
      wait (scan_run);
      #(scan_period_ns / 2.0);
      scan_clk = 1;
      #(scan_period_ns / 2.0);
      scan_clk = 0;
    end
  end

  //--------------------------------------------------------------------------
  // Utilities

  function automatic void fail(string reason);
    if (!failed)
      $display("%s FAIL %s", verdict, reason);
    failed = 1;
  endfunction

  // Wait for the drive point of the next core cycle, a quarter period after its rising edge
  task automatic core_step();
    @(posedge core_clk);
    #(period_ns * 0.25);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles)
      core_step();
  endtask

  //--------------------------------------------------------------------------
  // Mask stream: beats from a queue, driven a quarter period after a rising edge and
  // judged just before the next

  bit [64:0] beat_queue [$];
  bit stream_take = 0;

  initial begin : stream_driver
    bit [64:0] beat;
    forever begin
      @(posedge core_clk);
      if (stream_take) begin
        beat = beat_queue.pop_front();
        stream_take = 0;
      end
      #(period_ns * 0.25);
      if (beat_queue.size() > 0 && rst_core_n && !test_mode) begin
        ms_tdata = beat_queue[0][63:0];
        ms_tlast = beat_queue[0][64];
        ms_tvalid = 1;
      end else begin
        ms_tvalid = 0;
      end
      #(period_ns * 0.65);
      stream_take = ms_tvalid && ms_tready === 1'b1;
    end
  end

  function automatic bit [63:0] header(int kind, int lanes, int start, int count);
    bit [63:0] word;
    word = '0;
    word[3:0] = kind[3:0];
    word[7:4] = lanes[3:0];
    word[15:8] = start[7:0];
    word[24:16] = count[8:0];
    return word;
  endfunction

  function automatic void queue_record(int kind, int lanes, int start, bit [63:0] payload [$], int count);
    beat_queue.push_back({payload.size() == 0, header(kind, lanes, start, count)});
    foreach (payload[index])
      beat_queue.push_back({index == payload.size() - 1, payload[index]});
  endfunction

  function automatic void queue_null();
    bit [63:0] none [$];
    queue_record(KIND_NULL, 0, 0, none, 1);
  endfunction

  function automatic bit [63:0] schedule_word(int base, int next);
    return {24'd0, next[7:0], {4{base[7:0]}}};
  endfunction

  function automatic void queue_schedule(int entry, int base, int next);
    bit [63:0] payload [$];
    payload.push_back(schedule_word(base, next));
    queue_record(KIND_SCHEDULE, 0, entry, payload, 1);
  endfunction

  task automatic stream_wait();
    int guard;
    guard = 0;
    while (beat_queue.size() > 0 || ms_tvalid) begin
      core_step();
      guard++;
      if (guard > 20000) begin
        fail($sformatf("mask stream stalled: ms_tready stayed 0 (at %0.3f ns)", $realtime));
        return;
      end
    end
    core_wait(4);
  endtask

  // Store: a dictionary, recipes 0 to 7 in every lane (recipe 7 is last), and in lane 3
  // a link chain from each of them through recipes 200 to 203, so that lane 3 reads its
  // recipe banks for five cycles of each decode
  task automatic load_store();
    bit [63:0] payload [$];
    payload.delete();
    for (int entry = 0; entry < 256; entry++)
      payload.push_back({$urandom(), $urandom()});
    queue_record(KIND_DICTIONARY, 0, 0, payload, 256);
    payload.delete();
    for (int recipe = 0; recipe < 8; recipe++) begin
      payload.push_back({$urandom(), $urandom()});
      payload.push_back({6'd0, recipe == 7, 1'b0, 8'd0, 16'($urandom()), $urandom()});
      payload.push_back({$urandom(), $urandom()});
    end
    queue_record(KIND_RECIPE, 4'b0111, 0, payload, 8);
    payload.delete();
    for (int recipe = 0; recipe < 8; recipe++) begin
      payload.push_back({$urandom(), $urandom()});
      payload.push_back({6'd0, recipe == 7, 1'b1, 8'd200, 16'($urandom()), $urandom()});
      payload.push_back({$urandom(), $urandom()});
    end
    queue_record(KIND_RECIPE, 4'b1000, 0, payload, 8);
    payload.delete();
    for (int recipe = 200; recipe < 204; recipe++) begin
      payload.push_back({$urandom(), $urandom()});
      payload.push_back({6'd0, 1'b0, recipe != 203, 8'(recipe + 1), 16'($urandom()), $urandom()});
      payload.push_back({$urandom(), $urandom()});
    end
    queue_record(KIND_RECIPE, 4'b1000, 200, payload, 4);
    queue_schedule(0, 0, 135);
    queue_schedule(135, 0, 0);
    queue_schedule(77, 0, 0);
    stream_wait();
  endtask

  //--------------------------------------------------------------------------
  // Strobes and resets, driven at core drive points

  // tg_grp (with tg_sof) for one cycle, sampled by the next rising core edge
  task automatic strobe(bit sof);
    tg_grp = 1;
    tg_sof = sof;
    core_step();
    tg_grp = 0;
    tg_sof = 0;
  endtask

  task automatic bring_up();
    core_wait(40);
    rst_core_n = 1;
    core_wait(2);
    rst_cfg_n = 1;
    core_wait(2);
    rst_rd_n = 1;
    core_wait(20);
    queue_null();
    stream_wait();
  endtask

  //--------------------------------------------------------------------------
  // AXI4-Lite: driven a quarter core period after a cfg edge, judged 0.1 core period
  // before the next cfg edge

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(period_ns * 0.25);
  endtask

  task automatic cfg_sample_point();
    #(period_ns * 1.65);
  endtask

  task automatic csr_write(bit [11:0] address, bit [31:0] data);
    bit aw_done;
    bit w_done;
    int guard;
    cfg_step();
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1;
    cfg_wvalid = 1;
    cfg_bready = 1;
    aw_done = 0;
    w_done = 0;
    guard = 0;
    while (!(aw_done && w_done)) begin
      cfg_sample_point();
      if (cfg_awvalid && cfg_awready === 1'b1)
        aw_done = 1;
      if (cfg_wvalid && cfg_wready === 1'b1)
        w_done = 1;
      cfg_step();
      cfg_awvalid = !aw_done;
      cfg_wvalid = !w_done;
      if (++guard > 1000) begin
        fail($sformatf("AXI write to %03h not accepted (at %0.3f ns)", address, $realtime));
        return;
      end
    end
    while (!cfg_bvalid) begin
      cfg_step();
      if (++guard > 2000) begin
        fail($sformatf("AXI write to %03h got no response (at %0.3f ns)", address, $realtime));
        return;
      end
    end
    cfg_step();
  endtask

  task automatic csr_read(bit [11:0] address, output bit [31:0] data);
    int guard;
    cfg_step();
    cfg_araddr = address;
    cfg_arvalid = 1;
    cfg_rready = 1;
    guard = 0;
    forever begin
      cfg_sample_point();
      if (cfg_arready === 1'b1)
        break;
      cfg_step();
      if (++guard > 1000) begin
        fail($sformatf("AXI read of %03h not accepted (at %0.3f ns)", address, $realtime));
        return;
      end
    end
    cfg_step();
    cfg_arvalid = 0;
    forever begin
      cfg_sample_point();
      if (cfg_rvalid === 1'b1) begin
        data = cfg_rdata;
        break;
      end
      cfg_step();
      if (++guard > 2000) begin
        fail($sformatf("AXI read of %03h got no data (at %0.3f ns)", address, $realtime));
        return;
      end
    end
    cfg_step();
  endtask

  //--------------------------------------------------------------------------
  // mask_clk at the port

  bit mask_checks = 0;
  realtime mask_rise_time = -1.0;
  realtime mask_fall_time = -1.0;
  realtime core_fall_time = 0.0;
  realtime core_release_time = 0.0;
  bit release_rise_pending = 0;
  int release_rise_offset = -1;
  int mask_gap = 0;
  int mask_faults = 0;
  int gap_faults [int];
  string gap_first [int];
  longint mask_highs = 0;
  longint valid_rises = 0;

  // Number of the rising core edge at a time: edge k comes at (k - 0.5) core periods
  function automatic longint edge_at(realtime moment);
    return longint'($floor(moment / period_ns + 0.5));
  endfunction

  function automatic void mask_fault(string what);
    mask_faults++;
    if (!gap_faults.exists(mask_gap)) begin
      gap_faults[mask_gap] = 0;
      gap_first[mask_gap] = what;
    end
    gap_faults[mask_gap]++;
  endfunction

  always @(posedge rst_core_n)
    core_release_time = $realtime;

  always @(negedge rst_core_n)
    core_fall_time = $realtime;

  always @(posedge mask_clk) begin
    if (mask_checks) begin
      if (mask_fall_time >= 0.0 && $realtime - mask_fall_time < 2.0 * period_ns - 0.001)
        mask_fault($sformatf("mask_clk low for %0.3f core cycles, from core edge %0d to %0d", ($realtime - mask_fall_time) / period_ns,
                             edge_at(mask_fall_time), edge_at($realtime)));
      if (!rst_core_n && $realtime - core_fall_time > 16.0 * period_ns)
        mask_fault($sformatf("mask_clk rose %0.1f core cycles into a core reset", ($realtime - core_fall_time) / period_ns));
      if (!rst_core_n && mask_valid !== 1'b0)
        mask_fault("mask_valid not 0 at a mask_clk rise in a core reset with the bus idle");
      if (mask_valid === 1'b1)
        valid_rises++;
      if (release_rise_pending && rst_core_n) begin
        if (release_rise_offset < 0)
          release_rise_offset = int'(($realtime - core_release_time) / period_ns);
        else if (int'(($realtime - core_release_time) / period_ns) != release_rise_offset)
          mask_fault($sformatf("first mask_clk rise %0d core cycles after a release, %0d after the first",
                               int'(($realtime - core_release_time) / period_ns), release_rise_offset));
        release_rise_pending = 0;
      end
    end
    mask_rise_time = $realtime;
  end

  always @(negedge mask_clk) begin
    if (mask_checks && mask_rise_time >= 0.0) begin
      mask_highs++;
      if ($realtime - mask_rise_time < 2.0 * period_ns - 0.001 || $realtime - mask_rise_time > 2.0 * period_ns + 0.001)
        mask_fault($sformatf("mask_clk high for %0.3f core cycles, from core edge %0d to %0d", ($realtime - mask_rise_time) / period_ns,
                             edge_at(mask_rise_time), edge_at($realtime)));
    end
    mask_fall_time = $realtime;
  end

  //--------------------------------------------------------------------------
  // Case mask_clk_reset

  task automatic core_reset(int cycles);
    rst_core_n = 0;
    core_wait(cycles);
    rst_core_n = 1;
    release_rise_pending = 1;
  endtask

  task automatic run_mask_clk_reset();
    longint valid_beats;
    int swept;
    verdict = "MASK CLK RESET";
    bring_up();
    load_store();
    csr_write(ADDR_CTRL, 32'h1);
    mask_checks = 1;
    swept = 0;
    for (int gap = 1; gap <= 40; gap++) begin
      mask_gap = gap;
      core_reset(32);
      core_wait(gap);
      core_reset(32);
      queue_null();
      stream_wait();
      core_wait(300);

      // Send group 0 and let its beats go out
      valid_beats = valid_rises;
      strobe(1);
      core_wait(80);
      if (valid_rises - valid_beats != WORDS)
        fail($sformatf("gap %0d: %0d valid beats after the strobe, expected %0d", gap, valid_rises - valid_beats, WORDS));
      if (!gap_faults.exists(gap))
        $display("mask_clk_reset: gap %0d: whole phases", gap);
      else
        $display("mask_clk_reset: gap %0d: %0d fault(s), first: %s", gap, gap_faults[gap], gap_first[gap]);
      if (mask_valid === 1'bx)
        fail($sformatf("gap %0d: mask_valid unknown", gap));
      swept++;
    end
    mask_checks = 0;
    if (mask_highs < 40 * 60)
      fail($sformatf("only %0d mask_clk high phases checked", mask_highs));
    if (mask_faults > 0) begin
      string gaps;
      gaps = "";
      foreach (gap_faults[gap])
        gaps = {gaps, $sformatf(" %0d", gap)};
      fail($sformatf("%0d mask_clk phase faults at gaps%s; first at gap %0d: %s", mask_faults, gaps,
                     first_gap(), gap_first[first_gap()]));
    end
    if (!failed)
      $display("mask_clk_reset: %0d gaps, %0d high phases of two core cycles, first rise %0d core cycles after each release",
               swept, mask_highs, release_rise_offset);
  endtask

  function automatic int first_gap();
    int gap;
    void'(gap_faults.first(gap));
    return gap;
  endfunction

  //--------------------------------------------------------------------------
  // Case subframe_entry

  // One enable with tg_sof sampled on core edge E + offset, where E is the cfg edge that
  // accepts CTRL = 1; SUBFRAME read back to back from E (phase 0) or E + 2 (phase 1)
  task automatic subframe_trial(int offset, int phase, string label, output int reads, output int late_seen,
                                output int wrong, output string wrong_reads);
    longint edge_e;
    longint edge_now;
    longint accept_edges [$];
    bit [31:0] values [$];
    bit stop_reads;
    cfg_step();
    edge_now = core_edges;
    edge_e = edge_now + 2;
    cfg_awaddr = ADDR_CTRL;
    cfg_wdata = 32'h1;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1;
    cfg_wvalid = 1;
    cfg_bready = 1;
    cfg_araddr = ADDR_SUBFRAME;
    cfg_arvalid = (phase == 0);
    cfg_rready = 1;
    late_seen = 0;
    stop_reads = 0;
    while (edge_now < edge_e + 48) begin
      // Just before the coming core edge
      #(period_ns * 0.65);
      if ((edge_now + 1 - edge_e) % 2 == 0) begin
        if (edge_now + 1 == edge_e && !(cfg_awready === 1'b1 && cfg_wready === 1'b1))
          fail($sformatf("%s: CTRL = 1 not accepted on the planned cfg edge", label));
        if (cfg_arvalid && cfg_arready === 1'b1)
          accept_edges.push_back(edge_now + 1);
        if (cfg_rvalid === 1'b1)
          values.push_back(cfg_rdata);
      end
      if (dut.u_sequencer.entry_late === 1'b1)
        late_seen = 1;
      core_step();
      edge_now = core_edges;

      // Drive for the coming edge
      if (edge_now == edge_e) begin
        cfg_awvalid = 0;
        cfg_wvalid = 0;
        if (phase == 1)
          cfg_arvalid = 1;
      end
      tg_grp = (edge_now + 1 == edge_e + offset);
      tg_sof = tg_grp;
      if (accept_edges.size() > 0 && edge_now == accept_edges[$] && edge_now >= edge_e + 36)
        stop_reads = 1;
      if (stop_reads && (edge_now - edge_e) % 2 == 0)
        cfg_arvalid = 0;
    end
    reads = values.size();
    if (values.size() != accept_edges.size())
      fail($sformatf("%s: %0d reads accepted, %0d answered", label, accept_edges.size(), values.size()));
    wrong = 0;
    wrong_reads = "";
    foreach (values[index]) begin
      if (values[index][15:0] !== 16'h0000) begin
        wrong++;
        wrong_reads = {wrong_reads, $sformatf(" %04h on E+%0d", values[index][15:0], accept_edges[index] - edge_e)};
      end
    end
  endtask

  // Run entry 0's subframe far enough for the prefetch of the entry that it names
  task automatic subframe_setup(int named);
    csr_write(ADDR_CTRL, 32'h1);
    core_wait(300);
    strobe(1);
    core_wait(150);
    if (dut.u_sequencer.prefetch_entry !== 8'(named))
      fail($sformatf("setup: entry %0d was not read ahead (prefetch holds %0d)", named, dut.u_sequencer.prefetch_entry));
    csr_write(ADDR_CTRL, 32'h0);
    core_wait(60);
  endtask

  task automatic run_subframe_entry();
    int reads;
    int late;
    int wrong;
    string wrong_reads;
    int wrong_trials;
    string first_wrong;
    int late_trials;
    int trials;
    int total_reads;
    bit [31:0] value;
    verdict = "SUBFRAME ENTRY";
    bring_up();
    load_store();
    late_trials = 0;
    trials = 0;
    total_reads = 0;
    wrong_trials = 0;
    first_wrong = "";
    for (int rewrite = 0; rewrite < 2; rewrite++) begin
      for (int offset = 1; offset <= 8; offset++) begin
        for (int phase = 0; phase < 2; phase++) begin
          string label;
          // Entry 0 names 135; in the second round it is rewritten to name 77 after the run
          queue_schedule(0, 0, 135);
          stream_wait();
          subframe_setup(135);
          if (rewrite) begin
            queue_schedule(0, 0, 77);
            stream_wait();
          end
          label = "entry 0 naming 135";
          if (rewrite)
            label = "entry 0 rewritten to name 77";
          label = $sformatf("%s, tg_sof on E+%0d, reads from E+%0d", label, offset, 2 * phase);
          subframe_trial(offset, phase, label, reads, late, wrong, wrong_reads);
          core_wait(300);
          csr_read(ADDR_SUBFRAME, value);
          if (value[15:0] !== 16'h0000) begin
            wrong++;
            wrong_reads = {wrong_reads, $sformatf(" %04h after the decode", value[15:0])};
          end
          if (late)
            label = {label, " (tg_sof before entry 0 was read)"};
          if (wrong > 0) begin
            $display("subframe_entry: %s: %0d of %0d reads not 0000 (read, accepted on):%s", label, wrong, reads + 1,
                     wrong_reads);
            wrong_trials++;
            if (first_wrong == "")
              first_wrong = $sformatf("%s: SUBFRAME%s, expected 0000 (entry 0, subframe 0)", label, wrong_reads);
          end else begin
            $display("subframe_entry: %s: %0d reads of 0000", label, reads + 1);
          end
          csr_write(ADDR_CTRL, 32'h0);
          core_wait(60);
          trials++;
          total_reads += reads + 1;
          late_trials += late;
          if (failed)
            return;
        end
      end
    end
    if (wrong_trials > 0)
      fail($sformatf("%0d of %0d trials read another SUBFRAME than 0000; first: %s", wrong_trials, trials, first_wrong));
    if (late_trials == 0)
      fail("no trial had its tg_sof before the read of entry 0 returned");
    if (!failed)
      $display("subframe_entry: %0d trials, %0d reads, %0d with tg_sof before entry 0 was read", trials, total_reads,
               late_trials);
  endtask

  //--------------------------------------------------------------------------
  // Case scan_entry

  longint test_mode_edges = 0;

  always @(posedge dut.lane[3].u_lane.u_rcp0.macro_clk or posedge dut.lane[3].u_lane.u_rcp1.macro_clk
           or posedge dut.lane[3].u_lane.u_rcp2.macro_clk or posedge dut.lane[3].u_lane.u_dict.macro_clk
           or posedge dut.lane[0].u_lane.u_rcp0.macro_clk or posedge dut.u_schedule.u_sch0.macro_clk)
    if (test_mode)
      test_mode_edges++;

  task automatic run_scan_entry();
    int guard;
    bit [2:0] stopped_ce;
    longint strobe_edge;
    longint scan_edges;
    verdict = "SCAN ENTRY";
    bring_up();
    load_store();
    csr_write(ADDR_CTRL, 32'h1);
    core_wait(300);
    strobe(1);
    strobe_edge = core_edges;

    // Stop the functional clocks low in a cycle in which lane 3 follows a link in its recipe
    // banks, the other lanes' reads done
    guard = 0;
    forever begin
      @(negedge core_clk);
      #(period_ns * 0.1);
      if (dut.lane[3].u_lane.recipe_ce != 3'b000 && dut.lane[0].u_lane.recipe_ce == 3'b000 && !cfg_clk)
        break;
      if (++guard > 200) begin
        fail("lane 3 read no recipe after the strobe");
        return;
      end
    end
    core_run = 0;
    rd_run = 0;
    stopped_ce = dut.lane[3].u_lane.recipe_ce;
    $display("scan_entry: core_clk and rd_clk stopped low from %0.3f ns, %0d core cycles after the strobe, lane 3 recipe ce %03b",
             $realtime - 0.1 * period_ns, core_edges - strobe_edge + 1, stopped_ce);
    #(rd_period_ns * 2.0);
    if (core_clk || cfg_clk || rd_clk)
      fail("the functional clocks did not stop low");

    // Scan shift on scan_clk
    test_mode = 1;
    scan_en = 1;
    #(scan_period_ns);
    scan_run = 1;
    @(negedge scan_clk);
    $display("scan_entry: test_mode and scan_en at 1, first falling edge of scan_clk at %0.3f ns", $realtime);
    repeat (39)
      @(negedge scan_clk);
    scan_run = 0;
    @(negedge scan_clk);
    scan_edges = 40;
    $display("scan_entry: %0d scan_clk cycles with test_mode and scan_en at 1, %0d macro clock edges", scan_edges,
             test_mode_edges);
    if (test_mode_edges != 0)
      fail($sformatf("%0d macro clock edges with test_mode at 1", test_mode_edges));

    // Back to functional mode through the resets, and one group
    #(scan_period_ns);
    scan_en = 0;
    test_mode = 0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_rd_n = 0;
    #(period_ns);
    core_run = 1;
    rd_run = 1;
    bring_up();
    load_store();
    csr_write(ADDR_CTRL, 32'h1);
    core_wait(300);
    strobe(1);
    guard = 0;
    while (mask_valid !== 1'b1) begin
      core_step();
      if (++guard > 40) begin
        fail("no group sent after scan test");
        return;
      end
    end
    core_wait(60);
    if (!failed)
      $display("scan_entry: a group sent after scan test and the resets");
  endtask

  //--------------------------------------------------------------------------
  // Main

  initial begin : main
    wait (clocks_ready);
    void'($urandom(7));
    $display("top_directed: case %s, core period %0.3f ns", case_name, period_ns);
    case (case_name)
      "mask_clk_reset": run_mask_clk_reset();
      "subframe_entry": run_subframe_entry();
      "scan_entry": run_scan_entry();
      default: fail($sformatf("unknown case '%s'", case_name));
    endcase
    core_wait(4);
    if (!failed)
      $display("%s PASS", verdict);
    $finish;
  end

  // Stop a run that hangs
  initial begin : watchdog
    wait (clocks_ready);
    #(period_ns * 400000.0);
    fail("watchdog: still running after 400,000 core periods");
    $finish;
  end

endmodule
