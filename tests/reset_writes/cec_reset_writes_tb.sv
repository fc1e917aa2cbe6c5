// Store writes through a core reset, on the whole cec top
// The ports are driven as the locked bench drives them (inputs after each falling core edge,
// ms_tready sampled before the rising one), with the project's macro and cell models. Edge X
// is the core_clk edge on which the core registers take the synchronized reset: rst_core_n
// falls between edges X-3 and X-2. The beat accepted on X-1 is not stored;
// every beat accepted before it is stored (doc/interface.rst, Mask stream).
// Case A: a dictionary-words record (start 100, count 8) and a second one (start 120, count 2)
// at full rate, then a null record; rst_core_n falls at every offset from before the first
// header to after the null record.
// Case B: a fill (start 100, count 8) and a null record; rst_core_n falls at every offset
// around the fill's writes, between Ef+6 and Ef+7 for the case where the null record's header
// is the beat lost on X-1 (Ef: the edge of the fill's payload beat).
// Case C: a recipes record (lanes 0 to 3, start 200, count 2) and a schedule record (start 10,
// count 3) at full rate, then a null record, for the recipe banks' and the schedule's staged
// writes; rst_core_n falls at every offset as in case A.
// For each record the port's rule is checked too: the record is stored whole exactly when
// ms_tready was 1 on an edge after its last beat and before the reset took effect.
// After each reset: a null record, the four dictionary copies, the recipe banks and the
// schedule banks read from the macro models and compared word for word, then CTRL.enable = 1,
// a tg_grp with tg_sof, and group 0 (recipes with indices 100 to 107, no rotation, seed 0)
// compared on the mask bus. A staged write must never meet a read, in reset or not.
// The last line is RESET WRITES PASS or RESET WRITES FAIL with the first failure.

`timescale 1ns/1ps

module cec_reset_writes_tb;

  localparam int WORDS = 10;
  localparam int ENTRIES = 256;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam int KIND_NULL = 0;
  localparam int KIND_DICTIONARY = 1;
  localparam int KIND_FILL = 2;
  localparam int KIND_RECIPE = 3;
  localparam int KIND_SCHEDULE = 4;
  localparam int FIRST = 100;
  localparam int COUNT = 8;
  localparam int NEXT_FIRST = 120;
  localparam int NEXT_COUNT = 2;
  localparam int RECIPE_FIRST = 200;
  localparam int RECIPE_COUNT = 2;
  localparam int SCHEDULE_FIRST = 10;
  localparam int SCHEDULE_COUNT = 3;
  // Core edges with rst_core_n low
  localparam int RESET_EDGES = 34;

  // Ports
  logic         core_clk = 0;
  logic         cfg_clk = 0;
  logic         rd_clk = 0;
  logic         scan_clk = 0;
  logic         rst_core_n = 0;
  logic         rst_cfg_n = 0;
  logic         rst_rd_n = 0;
  logic [63:0]  ms_tdata = '0;
  logic         ms_tvalid = 0;
  logic         ms_tlast = 0;
  wire          ms_tready;
  logic         tg_sof = 0;
  logic         tg_grp = 0;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 0;
  wire          cfg_awready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 0;
  wire          cfg_wready;
  wire [1:0]    cfg_bresp;
  wire          cfg_bvalid;
  logic         cfg_bready = 1;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 0;
  wire          cfg_arready;
  wire [31:0]   cfg_rdata;
  wire [1:0]    cfg_rresp;
  wire          cfg_rvalid;
  logic         cfg_rready = 1;
  wire          cfg_irq;
  wire [255:0]  mask_data;
  wire [9:0]    mask_grp;
  wire          mask_valid;
  wire          mask_clk;
  wire [63:0]   tag_data;
  wire          tag_valid;
  logic         tag_ready = 1;
  logic [15:0]  scan_in = '0;
  wire [15:0]   scan_out;
  logic         scan_en = 0;
  logic         test_mode = 0;

  cec dut (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .rd_clk(rd_clk), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n), .rst_rd_n(rst_rd_n),
    .ms_tdata(ms_tdata), .ms_tvalid(ms_tvalid), .ms_tlast(ms_tlast), .ms_tready(ms_tready),
    .tg_sof(tg_sof), .tg_grp(tg_grp),
    .cfg_awaddr(cfg_awaddr), .cfg_awvalid(cfg_awvalid), .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata), .cfg_wstrb(cfg_wstrb), .cfg_wvalid(cfg_wvalid), .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp), .cfg_bvalid(cfg_bvalid), .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr), .cfg_arvalid(cfg_arvalid), .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata), .cfg_rresp(cfg_rresp), .cfg_rvalid(cfg_rvalid), .cfg_rready(cfg_rready),
    .cfg_irq(cfg_irq),
    .mask_data(mask_data), .mask_grp(mask_grp), .mask_valid(mask_valid), .mask_clk(mask_clk),
    .tag_data(tag_data), .tag_valid(tag_valid), .tag_ready(tag_ready),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode)
  );

  real period_ns = 0.832;
  int seed = 1;
  longint edge_n = 0;
  int failures = 0;
  int cases = 0;
  string first_failure = "";
  string case_name = "";
  bit case_failed = 0;
  bit collision_checks = 0;

  // Memory images: four dictionary copies, four lanes of three recipe banks, the schedule
  logic [63:0] dictionary_image [4][ENTRIES];
  logic [63:0] recipe_image [4][3][ENTRIES];
  logic [63:0] schedule_image [ENTRIES];
  logic [63:0] expected_dictionary [ENTRIES];
  logic [63:0] expected_recipe [4][3][ENTRIES];
  logic [63:0] expected_schedule [ENTRIES];
  string       what_dictionary [ENTRIES];
  string       what_recipe [3][ENTRIES];
  string       what_schedule [ENTRIES];

  // Mask bus capture
  bit          capturing = 0;
  logic [255:0] captured_data [$];
  logic [9:0]  captured_grp [$];

  //--------------------------------------------------------------------------
  // Clocks: core at period_ns, cfg at twice that with aligned rising edges, rd at 2.5 ns

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  initial begin : rd_clock
    #0.31;
    forever begin
      rd_clk = 1;
      #1.25;
      rd_clk = 0;
      #1.25;
    end
  end

  // Number the rising core edges
  always @(posedge core_clk)
    edge_n = edge_n + 1;

  // Stop a run that hangs
  initial begin : watchdog
    #(period_ns * 400000.0);
    $display("RESET WRITES FAIL watchdog: still running after 400000 core cycles");
    $finish;
  end

  //--------------------------------------------------------------------------
  // Utilities

  function automatic void fail(string reason);
    string line;
    line = $sformatf("%s: %s", case_name, reason);
    $display("reset_writes: FAIL %s", line);
    if (failures == 0)
      first_failure = line;
    failures++;
    case_failed = 1;
  endfunction

  // The drive point of the next cycle: 0.1 period after the falling edge; the edge that
  // follows is edge_n + 1
  task automatic next_cycle();
    @(negedge core_clk);
    #(period_ns * 0.1);
  endtask

  // From the drive point to the sample point, 0.25 period after the falling edge
  task automatic to_sample();
    #(period_ns * 0.15);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      next_cycle();
  endtask

  function automatic logic [64:0] beat(logic [63:0] data, bit last);
    return {last, data};
  endfunction

  function automatic logic [63:0] header(int kind, int lanes, int start, int count);
    logic [63:0] word;
    word = '0;
    word[3:0] = 4'(kind);
    word[7:4] = 4'(lanes);
    word[15:8] = 8'(start);
    word[24:16] = 9'(count);
    return word;
  endfunction

  // One of two texts (a ternary of string literals would pad the shorter one)
  function automatic string pick(bit condition, string if_true, string if_false);
    if (condition)
      return if_true;
    return if_false;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Send beats, each presented until it is accepted
  task automatic send(logic [64:0] beats [$]);
    int index;
    int guard;
    index = 0;
    guard = 0;
    while (index < beats.size()) begin
      next_cycle();
      ms_tdata = beats[index][63:0];
      ms_tlast = beats[index][64];
      ms_tvalid = 1;
      to_sample();
      if (ms_tready === 1'b1)
        index++;
      guard++;
      if (guard > 2000) begin
        fail("the stream stalled: ms_tready stayed 0");
        break;
      end
    end
    next_cycle();
    ms_tvalid = 0;
  endtask

  task automatic send_null();
    logic [64:0] beats [$];
    beats.push_back(beat(header(KIND_NULL, 0, 0, 1), 1));
    send(beats);
  endtask

  // AXI4-Lite write, the response checked
  task automatic csr_write(bit [11:0] address, bit [31:0] data);
    bit aw_done;
    bit w_done;
    int guard;
    aw_done = 0;
    w_done = 0;
    guard = 0;
    next_cycle();
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1;
    cfg_wvalid = 1;
    while (!(aw_done && w_done)) begin
      to_sample();
      // The next core edge is a cfg edge while cfg_clk is low
      if (!cfg_clk) begin
        if (cfg_awvalid && cfg_awready === 1'b1)
          aw_done = 1;
        if (cfg_wvalid && cfg_wready === 1'b1)
          w_done = 1;
      end
      next_cycle();
      if (aw_done)
        cfg_awvalid = 0;
      if (w_done)
        cfg_wvalid = 0;
      guard++;
      if (guard > 200) begin
        fail($sformatf("AXI write to %03h not accepted", address));
        return;
      end
    end
    guard = 0;
    forever begin
      to_sample();
      if (!cfg_clk && cfg_bvalid === 1'b1) begin
        if (cfg_bresp !== 2'b00)
          fail($sformatf("AXI write to %03h answered %b", address, cfg_bresp));
        break;
      end
      next_cycle();
      guard++;
      if (guard > 200) begin
        fail($sformatf("AXI write to %03h got no response", address));
        return;
      end
    end
    next_cycle();
  endtask

  //--------------------------------------------------------------------------
  // The store, read from the macro models

  function automatic logic [63:0] dictionary_word(int lane, int entry);
    case (lane)
      0: return dut.lane[0].u_lane.u_dict.u_macro.memory[entry];
      1: return dut.lane[1].u_lane.u_dict.u_macro.memory[entry];
      2: return dut.lane[2].u_lane.u_dict.u_macro.memory[entry];
      default: return dut.lane[3].u_lane.u_dict.u_macro.memory[entry];
    endcase
  endfunction

  function automatic logic [63:0] recipe_word(int lane, int bank, int entry);
    case (lane * 3 + bank)
      0: return dut.lane[0].u_lane.u_rcp0.u_macro.memory[entry];
      1: return dut.lane[0].u_lane.u_rcp1.u_macro.memory[entry];
      2: return dut.lane[0].u_lane.u_rcp2.u_macro.memory[entry];
      3: return dut.lane[1].u_lane.u_rcp0.u_macro.memory[entry];
      4: return dut.lane[1].u_lane.u_rcp1.u_macro.memory[entry];
      5: return dut.lane[1].u_lane.u_rcp2.u_macro.memory[entry];
      6: return dut.lane[2].u_lane.u_rcp0.u_macro.memory[entry];
      7: return dut.lane[2].u_lane.u_rcp1.u_macro.memory[entry];
      8: return dut.lane[2].u_lane.u_rcp2.u_macro.memory[entry];
      9: return dut.lane[3].u_lane.u_rcp0.u_macro.memory[entry];
      10: return dut.lane[3].u_lane.u_rcp1.u_macro.memory[entry];
      default: return dut.lane[3].u_lane.u_rcp2.u_macro.memory[entry];
    endcase
  endfunction

  function automatic logic [63:0] schedule_word(int entry);
    return {dut.u_schedule.u_sch1.u_macro.memory[entry], dut.u_schedule.u_sch0.u_macro.memory[entry]};
  endfunction

  function automatic void take_images();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int lane = 0; lane < 4; lane++) begin
        dictionary_image[lane][entry] = dictionary_word(lane, entry);
        for (int bank = 0; bank < 3; bank++)
          recipe_image[lane][bank][entry] = recipe_word(lane, bank, entry);
      end
      schedule_image[entry] = schedule_word(entry);
    end
  endfunction

  // The expected store: the images with a case's writes put in, and what each word should hold
  function automatic void expect_images();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      expected_dictionary[entry] = dictionary_image[0][entry];
      what_dictionary[entry] = "no write";
      for (int lane = 0; lane < 4; lane++)
        for (int bank = 0; bank < 3; bank++)
          expected_recipe[lane][bank][entry] = recipe_image[lane][bank][entry];
      for (int bank = 0; bank < 3; bank++)
        what_recipe[bank][entry] = "no write";
      expected_schedule[entry] = schedule_image[entry];
      what_schedule[entry] = "no write";
    end
  endfunction

  // Name a word that kept its old value or took another
  function automatic void check_word(string name, logic [63:0] actual, logic [63:0] expected, logic [63:0] old,
                                     string what);
    if (actual === expected)
      return;
    if (actual === old && expected !== old)
      fail($sformatf("%s keeps its old word, expected %s", name, what));
    else
      fail($sformatf("%s holds %016h, expected %016h (%s)", name, actual, expected, what));
  endfunction

  // Compare the whole store, every copy of every bank, with the expected words
  function automatic void compare_store();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (dictionary_word(lane, entry) !== expected_dictionary[entry])
          check_word($sformatf("dictionary entry %0d of lane %0d", entry, lane), dictionary_word(lane, entry),
                     expected_dictionary[entry], dictionary_image[lane][entry], what_dictionary[entry]);
        for (int bank = 0; bank < 3; bank++)
          if (recipe_word(lane, bank, entry) !== expected_recipe[lane][bank][entry])
            check_word($sformatf("word %0d of recipe %0d of lane %0d", bank, entry, lane),
                       recipe_word(lane, bank, entry), expected_recipe[lane][bank][entry],
                       recipe_image[lane][bank][entry], what_recipe[bank][entry]);
      end
      if (schedule_word(entry) !== expected_schedule[entry])
        check_word($sformatf("schedule entry %0d", entry), schedule_word(entry), expected_schedule[entry],
                   schedule_image[entry], what_schedule[entry]);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Collision check: a staged write and a read of the same bank in one cycle, sampled before
  // each rising edge, also in reset (the lanes' own assertions are off in reset)

  initial begin : collisions
    forever begin
      @(negedge core_clk);
      #(period_ns * 0.3);
      if (collision_checks) begin
        if (dut.lane[0].u_lane.stage_dictionary_we && dut.lane[0].u_lane.dictionary_read ||
            dut.lane[1].u_lane.stage_dictionary_we && dut.lane[1].u_lane.dictionary_read ||
            dut.lane[2].u_lane.stage_dictionary_we && dut.lane[2].u_lane.dictionary_read ||
            dut.lane[3].u_lane.stage_dictionary_we && dut.lane[3].u_lane.dictionary_read)
          fail($sformatf("a staged dictionary write meets a lane read before edge %0d", edge_n + 1));
        if ((|dut.lane[0].u_lane.stage_recipe_we) && dut.lane[0].u_lane.recipe_cycle ||
            (|dut.lane[1].u_lane.stage_recipe_we) && dut.lane[1].u_lane.recipe_cycle ||
            (|dut.lane[2].u_lane.stage_recipe_we) && dut.lane[2].u_lane.recipe_cycle ||
            (|dut.lane[3].u_lane.stage_recipe_we) && dut.lane[3].u_lane.recipe_cycle)
          fail($sformatf("a staged recipe write meets a recipe read before edge %0d", edge_n + 1));
        if (dut.u_schedule.stage_valid && dut.sch_read)
          fail($sformatf("a staged schedule write meets a schedule read before edge %0d", edge_n + 1));
      end
    end
  end

  // Capture the mask bus on the rising edges of mask_clk
  always @(posedge mask_clk) begin
    if (capturing && mask_valid === 1'b1) begin
      captured_data.push_back(mask_data);
      captured_grp.push_back(mask_grp);
    end
  end

  //--------------------------------------------------------------------------
  // One case: beats at full rate from edge S on, rst_core_n falling after edge fall_edge

  longint accepted [$];
  bit ready_at [longint];
  longint edge_x;

  task automatic run_reset_case(logic [64:0] beats [$], longint fall_offset, bit from_payload);
    int index;
    longint start_edge;
    longint fall_edge;
    longint release_edge;
    accepted.delete();
    ready_at.delete();
    foreach (beats[i])
      accepted.push_back(-1);
    index = 0;

    // The first beat is presented for edge S, four edges ahead; the fall is counted from S (case A)
    // or S + 1 (case B)
    next_cycle();
    start_edge = edge_n + 4;
    fall_edge = start_edge + fall_offset + (from_payload ? 1 : 0);
    release_edge = fall_edge + RESET_EDGES;
    edge_x = fall_edge + 3;
    forever begin
      // Drive: reset level, then the next beat
      if (edge_n == fall_edge)
        rst_core_n = 0;
      if (edge_n == release_edge) begin
        rst_core_n = 1;
        ms_tvalid = 0;
        break;
      end
      if (edge_n + 1 >= start_edge && index < beats.size()) begin
        ms_tdata = beats[index][63:0];
        ms_tlast = beats[index][64];
        ms_tvalid = 1;
      end else begin
        ms_tvalid = 0;
      end

      // Sample for the next edge
      to_sample();
      ready_at[edge_n + 1] = (ms_tready === 1'b1);
      if ($isunknown(ms_tready))
        fail($sformatf("ms_tready unknown before edge %0d", edge_n + 1));
      // The synchronized reset: 0 in the cycle that ends on X-1, 1 in the one that ends on X
      if (edge_n + 1 == edge_x - 1 && dut.core_rst !== 1'b0)
        fail("premise: the core reset already acts in the cycle that ends on X-1");
      if (edge_n + 1 == edge_x && dut.core_rst !== 1'b1)
        fail("premise: the core reset does not act in the cycle that ends on X");
      if (edge_n + 1 >= edge_x && ms_tready !== 1'b0)
        fail($sformatf("ms_tready is 1 for edge X+%0d, in reset", edge_n + 1 - edge_x));
      if (ms_tvalid && ms_tready === 1'b1) begin
        accepted[index] = edge_n + 1;
        index++;
      end
      next_cycle();
    end

    // Release, then the null record that ends the discarding, and let the writes land
    wait_cycles(4);
    send_null();
    wait_cycles(8);
  endtask

  // Decode group 0 after the release and compare it with the dictionary words expected
  task automatic check_decode();
    int guard;
    csr_write(ADDR_CTRL, 32'd1);
    wait_cycles(300);
    captured_data.delete();
    captured_grp.delete();
    capturing = 1;
    next_cycle();
    tg_grp = 1;
    tg_sof = 1;
    next_cycle();
    tg_grp = 0;
    tg_sof = 0;
    guard = 0;
    while (captured_data.size() < WORDS && guard < 200) begin
      next_cycle();
      guard++;
    end
    wait_cycles(8);
    capturing = 0;
    if (captured_data.size() != WORDS) begin
      fail($sformatf("group 0 after the release: %0d beats on the mask bus, expected %0d", captured_data.size(), WORDS));
    end else begin
      for (int word = 0; word < WORDS; word++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (captured_data[word][64 * lane +: 64] !== expected_dictionary[FIRST + word % 8])
            fail($sformatf("group 0 after the release: word %0d of lane %0d is %016h, expected entry %0d's %016h",
                           word, lane, captured_data[word][64 * lane +: 64], FIRST + word % 8,
                           expected_dictionary[FIRST + word % 8]));
        end
        if (captured_grp[word] !== 10'd0)
          fail($sformatf("group 0 after the release: mask_grp %0d on beat %0d", captured_grp[word], word));
      end
    end
    csr_write(ADDR_CTRL, 32'd0);
    wait_cycles(150);
  endtask

  // Write old words to every entry that a case writes, and take the images of the store
  task automatic write_old_words();
    logic [64:0] beats [$];
    beats.push_back(beat(header(KIND_DICTIONARY, 0, FIRST, COUNT), 0));
    for (int i = 0; i < COUNT; i++)
      beats.push_back(beat(random_word(), i == COUNT - 1));
    beats.push_back(beat(header(KIND_DICTIONARY, 0, NEXT_FIRST, NEXT_COUNT), 0));
    for (int i = 0; i < NEXT_COUNT; i++)
      beats.push_back(beat(random_word(), i == NEXT_COUNT - 1));
    beats.push_back(beat(header(KIND_RECIPE, 4'hF, RECIPE_FIRST, RECIPE_COUNT), 0));
    for (int i = 0; i < 3 * RECIPE_COUNT; i++)
      beats.push_back(beat(random_word(), i == 3 * RECIPE_COUNT - 1));
    beats.push_back(beat(header(KIND_SCHEDULE, 0, SCHEDULE_FIRST, SCHEDULE_COUNT), 0));
    for (int i = 0; i < SCHEDULE_COUNT; i++)
      beats.push_back(beat(random_word(), i == SCHEDULE_COUNT - 1));
    send(beats);
    wait_cycles(8);
    for (int i = 0; i < COUNT; i++)
      if (dictionary_word(0, FIRST + i) !== beats[1 + i][63:0])
        fail($sformatf("premise: the old word of entry %0d was not written", FIRST + i));
    take_images();
    expect_images();
  endtask

  // Check that beats went at full rate, one on each edge, up to the reset; find the beat of X-1
  function automatic void full_rate(output int lost_beat, output int last_accepted);
    lost_beat = -1;
    last_accepted = -1;
    foreach (accepted[i]) begin
      if (accepted[i] >= 0) begin
        last_accepted = i;
        if (i > 0 && accepted[i] != accepted[i - 1] + 1)
          fail($sformatf("premise: beat %0d accepted on %s, not on the edge after beat %0d", i,
                         edge_name(accepted[i]), i - 1));
        if (accepted[i] == edge_x - 1)
          lost_beat = i;
      end
    end
    if (lost_beat >= 2 && (accepted[lost_beat - 1] != edge_x - 2 || accepted[lost_beat - 2] != edge_x - 3))
      fail("premise: the beats before X-1 were not accepted on X-3 and X-2");
  endfunction

  // What a payload beat's word should be, from the edge on which it was accepted
  function automatic bit beat_stored(int b, output string what);
    if (accepted[b] >= 0 && accepted[b] <= edge_x - 2) begin
      what = $sformatf("beat %0d's word, accepted on %s", b, edge_name(accepted[b]));
      return 1;
    end
    if (accepted[b] == edge_x - 1)
      what = $sformatf("the old word: beat %0d was accepted on X-1", b);
    else
      what = $sformatf("the old word: beat %0d was not accepted", b);
    return 0;
  endfunction

  // The port's rule: a record is kept whole when ms_tready was 1 on an edge after its last beat,
  // before the reset; else it is cut, and the DMA sends it again
  function automatic void check_whole(string record, int last_beat, bit all_new);
    bit whole;
    whole = accepted[last_beat] >= 0 && ready_after(accepted[last_beat]);
    if (whole != all_new)
      fail($sformatf("%s: ms_tready %s after its last beat before the reset, but the record is %s", record,
                     pick(whole, "was 1", "was not 1"), pick(all_new, "stored whole", "not stored whole")));
  endfunction

  function automatic void report_case(int lost_beat, int last_accepted);
    string line;
    line = pick(last_accepted >= 0, $sformatf("beats 0 to %0d accepted, on X-1 %s", last_accepted,
                                              pick(lost_beat >= 0, $sformatf("beat %0d", lost_beat), "none")),
                "no beat accepted");
    $display("reset_writes: %s: %s, %s", case_name, line, pick(case_failed, "FAIL", "pass"));
  endfunction

  // Does ms_tready show 1 on an edge after `after`, before the reset (up to X-1)?
  function automatic bit ready_after(longint after);
    for (longint e = after + 1; e <= edge_x - 1; e++)
      if (ready_at.exists(e) && ready_at[e])
        return 1;
    return 0;
  endfunction

  function automatic string edge_name(longint e);
    if (e < 0)
      return "none";
    if (e == edge_x)
      return "X";
    if (e > edge_x)
      return $sformatf("X+%0d", e - edge_x);
    return $sformatf("X%0d", e - edge_x);
  endfunction

  //--------------------------------------------------------------------------
  // Case A: a dictionary-words record at full rate and the record after it

  task automatic case_a(int offset, bit nominal);
    logic [64:0] beats [$];
    bit all_new;
    int lost_beat;
    int last_accepted;
    int first_beat [2];
    int last_beat [2];
    int first_entry [2];

    case_name = $sformatf("case A offset %0d%s", offset, pick(nominal, " (nominal)", ""));
    case_failed = 0;
    write_old_words();

    // Beats 0 to 8: header and words of entries 100 to 107; 9 to 11: entries 120 and 121; 12: null
    beats.push_back(beat(header(KIND_DICTIONARY, 0, FIRST, COUNT), 0));
    for (int i = 0; i < COUNT; i++)
      beats.push_back(beat(~dictionary_image[0][FIRST + i] ^ {32'd0, $urandom()}, i == COUNT - 1));
    beats.push_back(beat(header(KIND_DICTIONARY, 0, NEXT_FIRST, NEXT_COUNT), 0));
    for (int i = 0; i < NEXT_COUNT; i++)
      beats.push_back(beat(~dictionary_image[0][NEXT_FIRST + i] ^ {32'd0, $urandom()}, i == NEXT_COUNT - 1));
    beats.push_back(beat(header(KIND_NULL, 0, 0, 1), 1));
    first_beat = '{0, COUNT + 1};
    last_beat = '{COUNT, COUNT + NEXT_COUNT + 1};
    first_entry = '{FIRST, NEXT_FIRST};

    run_reset_case(beats, offset, 0);
    full_rate(lost_beat, last_accepted);

    // Expected: every beat accepted before X-1 stored, the one of X-1 and later ones not
    for (int r = 0; r < 2; r++) begin
      for (int b = first_beat[r] + 1; b <= last_beat[r]; b++) begin
        int entry;
        entry = first_entry[r] + b - first_beat[r] - 1;
        if (beat_stored(b, what_dictionary[entry]))
          expected_dictionary[entry] = beats[b][63:0];
      end
    end
    compare_store();
    for (int r = 0; r < 2; r++) begin
      all_new = 1;
      for (int b = first_beat[r] + 1; b <= last_beat[r]; b++)
        if (dictionary_word(0, first_entry[r] + b - first_beat[r] - 1) !== beats[b][63:0])
          all_new = 0;
      check_whole($sformatf("record %0d", r + 1), last_beat[r], all_new);
    end

    check_decode();
    report_case(lost_beat, last_accepted);
    cases++;
  endtask

  //--------------------------------------------------------------------------
  // Case B: a fill of eight entries and a null record

  task automatic case_b(int offset, bit nominal);
    logic [64:0] beats [$];
    logic [63:0] fill_word;
    longint fill_edge;
    int written;
    bit all_new;

    case_name = $sformatf("case B offset %0d%s", offset, pick(nominal, " (nominal)", ""));
    case_failed = 0;
    write_old_words();

    // Beats 0 and 1: header and word of the fill of entries 100 to 107; 2: null
    fill_word = random_word();
    beats.push_back(beat(header(KIND_FILL, 0, FIRST, COUNT), 0));
    beats.push_back(beat(fill_word, 1));
    beats.push_back(beat(header(KIND_NULL, 0, 0, 1), 1));

    run_reset_case(beats, offset, 1);
    fill_edge = accepted[1];
    if (accepted[0] >= 0 && accepted[1] >= 0 && accepted[1] != accepted[0] + 1)
      fail("premise: the fill's payload beat was not accepted on the edge after its header");

    // The fill writes one entry on each edge from Ef+1 (the window is open); the beat after it
    // can be accepted from Ef+8, the edge of its last write
    if (fill_edge >= 0) begin
      for (longint e = fill_edge + 1; e < fill_edge + COUNT && e <= edge_x - 1; e++)
        if (ready_at[e])
          fail($sformatf("ms_tready is 1 on Ef+%0d, during the fill's writes", e - fill_edge));
      if (fill_edge + COUNT <= edge_x - 1) begin
        if (!ready_at[fill_edge + COUNT])
          fail($sformatf("ms_tready is 0 on Ef+%0d, the edge of the fill's last write", COUNT));
        if (accepted[2] != fill_edge + COUNT)
          fail($sformatf("the null record's header was accepted on %s, not on Ef+%0d", edge_name(accepted[2]),
                         COUNT));
      end
    end

    // Expected: the writes that the loader issued on edges up to X-1
    written = 0;
    if (fill_edge >= 0 && fill_edge <= edge_x - 2)
      written = (edge_x - 1 - fill_edge < COUNT) ? int'(edge_x - 1 - fill_edge) : COUNT;
    for (int i = 0; i < COUNT; i++) begin
      if (i < written) begin
        expected_dictionary[FIRST + i] = fill_word;
        what_dictionary[FIRST + i] = $sformatf("the fill word, issued by the loader on Ef+%0d (%s)", i + 1,
                                     edge_name(fill_edge + i + 1));
      end else begin
        what_dictionary[FIRST + i] = pick(fill_edge >= 0, $sformatf("the old word: Ef+%0d is %s", i + 1,
                                                         edge_name(fill_edge + i + 1)),
                               "the old word: the fill's payload was not accepted");
      end
    end
    compare_store();

    // The port's rule, with the payload beat as the fill's last
    all_new = 1;
    for (int i = 0; i < COUNT; i++)
      if (dictionary_word(0, FIRST + i) !== fill_word)
        all_new = 0;
    check_whole("the fill", 1, all_new);

    check_decode();
    $display("reset_writes: %s: Ef is %s, %0d of %0d entries to be written, null header on %s, %s", case_name,
             edge_name(fill_edge), written, COUNT, edge_name(accepted[2]), pick(case_failed, "FAIL", "pass"));
    cases++;
  endtask

  //--------------------------------------------------------------------------
  // Case C: a recipes record and a schedule record at full rate, for the other staged writes

  task automatic case_c(int offset);
    logic [64:0] beats [$];
    bit all_new;
    int lost_beat;
    int last_accepted;
    int schedule_header;

    case_name = $sformatf("case C offset %0d", offset);
    case_failed = 0;
    write_old_words();

    // Beats 0 to 6: header and three words of recipes 200 and 201 in every lane; 7 to 10: header and
    // schedule entries 10 to 12; 11: null
    beats.push_back(beat(header(KIND_RECIPE, 4'hF, RECIPE_FIRST, RECIPE_COUNT), 0));
    for (int i = 0; i < 3 * RECIPE_COUNT; i++)
      beats.push_back(beat(~recipe_image[0][i % 3][RECIPE_FIRST + i / 3] ^ {32'd0, $urandom()},
                           i == 3 * RECIPE_COUNT - 1));
    schedule_header = beats.size();
    beats.push_back(beat(header(KIND_SCHEDULE, 0, SCHEDULE_FIRST, SCHEDULE_COUNT), 0));
    for (int i = 0; i < SCHEDULE_COUNT; i++)
      beats.push_back(beat(~schedule_image[SCHEDULE_FIRST + i] ^ {32'd0, $urandom()}, i == SCHEDULE_COUNT - 1));
    beats.push_back(beat(header(KIND_NULL, 0, 0, 1), 1));

    run_reset_case(beats, offset, 0);
    full_rate(lost_beat, last_accepted);

    // Expected: every beat accepted before X-1 stored, the one of X-1 and later ones not
    for (int i = 0; i < 3 * RECIPE_COUNT; i++)
      if (beat_stored(1 + i, what_recipe[i % 3][RECIPE_FIRST + i / 3]))
        for (int lane = 0; lane < 4; lane++)
          expected_recipe[lane][i % 3][RECIPE_FIRST + i / 3] = beats[1 + i][63:0];
    for (int i = 0; i < SCHEDULE_COUNT; i++)
      if (beat_stored(schedule_header + 1 + i, what_schedule[SCHEDULE_FIRST + i]))
        expected_schedule[SCHEDULE_FIRST + i] = beats[schedule_header + 1 + i][63:0];
    compare_store();

    all_new = 1;
    for (int i = 0; i < 3 * RECIPE_COUNT; i++)
      for (int lane = 0; lane < 4; lane++)
        if (recipe_word(lane, i % 3, RECIPE_FIRST + i / 3) !== beats[1 + i][63:0])
          all_new = 0;
    check_whole("the recipes record", 3 * RECIPE_COUNT, all_new);
    all_new = 1;
    for (int i = 0; i < SCHEDULE_COUNT; i++)
      if (schedule_word(SCHEDULE_FIRST + i) !== beats[schedule_header + 1 + i][63:0])
        all_new = 0;
    check_whole("the schedule record", schedule_header + SCHEDULE_COUNT, all_new);

    check_decode();
    report_case(lost_beat, last_accepted);
    cases++;
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin : main
    logic [64:0] beats [$];
    logic [63:0] index_word;

    // Power-on reset of all three domains, then the stream's null record
    wait_cycles(50);
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_rd_n = 1;
    wait_cycles(10);
    case_name = "setup";
    send_null();

    // Recipe 0 of every lane: indices 100 to 107, no rotation, last, seed 0; schedule entry 0: bases 0
    for (int k = 0; k < 8; k++)
      index_word[8 * k +: 8] = 8'(FIRST + k);
    beats.push_back(beat(header(KIND_RECIPE, 4'hF, 0, 1), 0));
    beats.push_back(beat(index_word, 0));
    beats.push_back(beat(64'd1 << 57, 0));
    beats.push_back(beat(64'd0, 1));
    beats.push_back(beat(header(KIND_SCHEDULE, 0, 0, 1), 0));
    beats.push_back(beat(64'd0, 1));
    send(beats);
    wait_cycles(8);
    collision_checks = 1;
    $display("reset_writes: core period %0.3f ns, seed %0d; recipes and schedule entry 0 loaded", period_ns, seed);

    // Case A at every offset: X-1 from the edge before the first header to after the null record
    for (int offset = -3; offset <= 11; offset++)
      case_a(offset, offset == 7);

    // Case B at every offset: rst_core_n falling from Ef-2 to Ef+9, nominally between Ef+6 and Ef+7
    for (int offset = -2; offset <= 9; offset++)
      case_b(offset, offset == 6);

    // Case C at every offset: X-1 from the edge before the recipes header to after the null record
    for (int offset = -3; offset <= 10; offset++)
      case_c(offset);

    if (failures == 0) begin
      $display("reset_writes: %0d cases", cases);
      $display("RESET WRITES PASS");
    end else begin
      $display("reset_writes: %0d failures in %0d cases", failures, cases);
      $display("RESET WRITES FAIL %s", first_failure);
    end
    $finish;
  end

endmodule
