// Mask stream loader alone: ms_tready cycle by cycle against release 1.2's port
//
// The reference model below is release 1.2's record parser (rtl/cec_loader.sv of commit 1052636), which parses
// the port's beat in the same cycle. Its readiness must equal the loader's ms_tready in every cycle, with one
// exception that doc/interface.rst (Mask stream) describes: in the cycle after a header whose only fault is
// start + count over 256, the loader holds ms_tready at 0 while the load window is closed. The model applies that
// hold, so that both take the same beats, and the bench counts the held cycles.
//
// The loader's store writes and record errors must equal the model's one core cycle later. A write or record
// error that the model issues in a cycle in which the core reset is high is not issued by the loader, because the
// reset falls on the cycle in which the loader would register it; doc/interface.rst does not describe this. The
// bench expects no write and no error there and counts them as writes dropped by a reset.
//
// Directed cases come first, then a seeded random phase (+seed=N, default 1). The last line is
// LOADER READY PASS or LOADER READY FAIL.

`timescale 1ns / 1ps

module cec_loader_ready_unit;

  localparam logic [1:0] DISCARD = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;
  localparam logic [1:0] FILL = 2'd3;

  localparam logic [3:0] KIND_NULL = 4'd0;
  localparam logic [3:0] KIND_FILL = 4'd2;
  localparam logic [3:0] KIND_RECIPES = 4'd3;
  localparam logic [3:0] KIND_SCHEDULE = 4'd4;

  localparam logic [1:0] TARGET_DICTIONARY = 2'd0;
  localparam logic [1:0] TARGET_RECIPE = 2'd1;
  localparam logic [1:0] TARGET_SCHEDULE = 2'd2;

  localparam int FAIL_LINES = 20;
  localparam int RANDOM_CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] ms_tdata = '0;
  logic        ms_tvalid = 1'b0;
  logic        ms_tlast = 1'b0;
  logic        ms_tready;
  logic        window = 1'b1;
  logic        wr_valid;
  logic [1:0]  wr_target;
  logic [1:0]  wr_bank;
  logic [3:0]  wr_lanes;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        rec_error;

  cec_loader u_loader (
    .clk(clk),
    .rst(rst),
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

  // Core clock, 1 ns; inputs change after the falling edge
  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------------------------------------------
  // Reference model: release 1.2's parser, with the documented hold
  // ---------------------------------------------------------------------------------------------------------------

  logic [1:0]  m_state;
  logic [3:0]  m_kind;
  logic [3:0]  m_lanes;
  logic [7:0]  m_address;
  logic [8:0]  m_entries_left;
  logic [1:0]  m_recipe_word;
  logic        m_range_only;
  logic        m_ready_1_2;
  logic        m_hold;
  logic        m_ready;
  logic        m_beat;
  logic [3:0]  m_header_kind;
  logic [7:0]  m_header_start;
  logic [8:0]  m_header_count;
  logic [9:0]  m_header_end;
  logic        m_header_known;
  logic        m_header_bad;
  logic        m_range_fault_only;
  logic        m_last_beat;
  logic        m_entry_done;
  logic        m_payload_bad;
  logic        m_wr_valid;
  logic [1:0]  m_wr_target;
  logic [1:0]  m_wr_bank;
  logic [3:0]  m_wr_lanes;
  logic [7:0]  m_wr_addr;
  logic [63:0] m_wr_data;
  logic        m_rec_error;

  // Release 1.2's readiness, and the one documented cycle in which the new loader holds it at 0
  assign m_ready_1_2 = !rst && (m_state == DISCARD || m_state == HEADER || (m_state == PAYLOAD && window));
  assign m_hold = !rst && m_range_only && !window;
  assign m_ready = m_ready_1_2 && !m_hold;
  assign m_beat = ms_tvalid && m_ready;

  assign m_header_kind = ms_tdata[3:0];
  assign m_header_start = ms_tdata[15:8];
  assign m_header_count = ms_tdata[24:16];
  assign m_header_end = {2'b00, m_header_start} + {1'b0, m_header_count};
  assign m_header_known = m_header_kind <= KIND_SCHEDULE;

  always_comb begin
    if (!m_header_known || m_header_count == 9'd0 || m_header_end > 10'd256) begin
      m_header_bad = 1'b1;
    end else if (m_header_kind == KIND_NULL) begin
      m_header_bad = !ms_tlast;
    end else begin
      m_header_bad = ms_tlast;
    end
  end

  // A header whose only fault is start + count over 256
  assign m_range_fault_only = m_header_known && m_header_kind != KIND_NULL && m_header_count != 9'd0 && !ms_tlast &&
                              m_header_end > 10'd256;

  assign m_entry_done = m_kind != KIND_RECIPES || m_recipe_word == 2'd2;
  assign m_last_beat = m_kind == KIND_FILL || (m_entries_left == 9'd1 && m_entry_done);
  assign m_payload_bad = ms_tlast != m_last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_state <= DISCARD;
    end else begin
      case (m_state)
        DISCARD: begin
          if (m_beat && ms_tlast) begin
            m_state <= HEADER;
          end
        end
        HEADER: begin
          if (m_beat) begin
            if (m_header_bad) begin
              m_state <= ms_tlast ? HEADER : DISCARD;
            end else if (m_header_kind != KIND_NULL) begin
              m_state <= PAYLOAD;
            end
          end
        end
        PAYLOAD: begin
          if (m_beat) begin
            if (m_payload_bad) begin
              m_state <= ms_tlast ? HEADER : DISCARD;
            end else if (m_kind == KIND_FILL && m_entries_left != 9'd1) begin
              m_state <= FILL;
            end else if (m_last_beat) begin
              m_state <= HEADER;
            end
          end
        end
        default: begin
          if (window && m_entries_left == 9'd1) begin
            m_state <= HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_range_only <= 1'b0;
    end else begin
      m_range_only <= m_state == HEADER && m_beat && m_range_fault_only;
    end
  end

  always_ff @(posedge clk) begin
    if (m_state == HEADER && m_beat) begin
      m_kind <= m_header_kind;
      m_lanes <= ms_tdata[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (m_state == HEADER && m_beat) begin
      m_address <= m_header_start;
      m_entries_left <= m_header_count;
      m_recipe_word <= 2'd0;
    end else if ((m_state == PAYLOAD && m_beat && m_entry_done) || (m_state == FILL && window)) begin
      m_address <= m_address + 8'd1;
      m_entries_left <= m_entries_left - 9'd1;
      m_recipe_word <= 2'd0;
    end else if (m_state == PAYLOAD && m_beat) begin
      m_recipe_word <= m_recipe_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_wr_valid <= 1'b0;
    end else begin
      m_wr_valid <= (m_state == PAYLOAD && m_beat && !m_payload_bad) || (m_state == FILL && window);
    end
  end

  always_ff @(posedge clk) begin
    if ((m_state == PAYLOAD && m_beat) || (m_state == FILL && window)) begin
      m_wr_addr <= m_address;
      m_wr_bank <= m_recipe_word;
      m_wr_lanes <= m_lanes;
      case (m_kind)
        KIND_RECIPES: m_wr_target <= TARGET_RECIPE;
        KIND_SCHEDULE: m_wr_target <= TARGET_SCHEDULE;
        default: m_wr_target <= TARGET_DICTIONARY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (m_state == PAYLOAD && m_beat) begin
      m_wr_data <= ms_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_rec_error <= 1'b0;
    end else begin
      m_rec_error <= m_beat && ((m_state == HEADER && m_header_bad) || (m_state == PAYLOAD && m_payload_bad));
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Checks, 0.3 ns after each falling edge, before the rising edge at 0.5 ns
  // ---------------------------------------------------------------------------------------------------------------

  int    cycle_count = 0;
  int    fail_count = 0;
  string case_name = "reset";

  // Counts of the current case
  int case_writes = 0;
  int case_errors = 0;
  int case_holds = 0;
  int case_held_beats = 0;
  int case_reset_drops = 0;
  int case_quick_headers = 0;
  int case_fill_cycles = 0;

  // The model's outputs and the reset of the cycle before
  logic        h_rst = 1'b1;
  logic [1:0]  h_state = DISCARD;
  logic        h_wr_valid = 1'b0;
  logic [1:0]  h_wr_target = '0;
  logic [1:0]  h_wr_bank = '0;
  logic [3:0]  h_wr_lanes = '0;
  logic [7:0]  h_wr_addr = '0;
  logic [63:0] h_wr_data = '0;
  logic        h_rec_error = 1'b0;

  function automatic void fail(string what);
    fail_count++;
    if (fail_count <= FAIL_LINES) begin
      $display("LOADER READY FAIL %s: cycle %0d: %s", case_name, cycle_count, what);
    end
  endfunction

  always @(negedge clk) begin
    logic expect_write;
    logic expect_error;
    #0.3;
    cycle_count++;

    // The port's readiness in this cycle
    if (ms_tready !== m_ready) begin
      fail($sformatf("ms_tready %b, release 1.2 model %b (model state %0d, window %b, ms_tvalid %b, ms_tlast %b)",
                     ms_tready, m_ready, m_state, window, ms_tvalid, ms_tlast));
    end
    if (m_hold) begin
      case_holds++;
    end
    if (m_hold && ms_tvalid) begin
      case_held_beats++;
    end

    // A header offered in the cycle after a record's last payload beat, window closed
    if (!rst && h_state == PAYLOAD && m_state == HEADER && !window && ms_tvalid) begin
      case_quick_headers++;
    end
    if (m_state == FILL) begin
      case_fill_cycles++;
    end

    // The store writes and the record errors, one cycle after the model's
    expect_write = h_wr_valid && !h_rst;
    expect_error = h_rec_error && !h_rst;
    if (wr_valid !== expect_write) begin
      fail($sformatf("wr_valid %b, expected %b (model's wr_valid %b one cycle before, reset %b)",
                     wr_valid, expect_write, h_wr_valid, h_rst));
    end else if (wr_valid) begin
      if (wr_target !== h_wr_target || wr_bank !== h_wr_bank || wr_lanes !== h_wr_lanes || wr_addr !== h_wr_addr ||
          wr_data !== h_wr_data) begin
        fail($sformatf("write target %0d bank %0d lanes %h address %0d data %h, expected %0d %0d %h %0d %h",
                       wr_target, wr_bank, wr_lanes, wr_addr, wr_data,
                       h_wr_target, h_wr_bank, h_wr_lanes, h_wr_addr, h_wr_data));
      end
    end
    if (rec_error !== expect_error) begin
      fail($sformatf("rec_error %b, expected %b (model's rec_error %b one cycle before, reset %b)",
                     rec_error, expect_error, h_rec_error, h_rst));
    end
    if (h_rst && (h_wr_valid || h_rec_error)) begin
      case_reset_drops++;
    end
    if (wr_valid) begin
      case_writes++;
    end
    if (rec_error) begin
      case_errors++;
    end

    h_rst = rst;
    h_state = m_state;
    h_wr_valid = m_wr_valid;
    h_wr_target = m_wr_target;
    h_wr_bank = m_wr_bank;
    h_wr_lanes = m_wr_lanes;
    h_wr_addr = m_wr_addr;
    h_wr_data = m_wr_data;
    h_rec_error = m_rec_error;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------------------------------------------

  // xorshift32, seeded from +seed
  bit [31:0] prng = 32'h1;

  function automatic bit [31:0] rnd();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 32'd100) < percent;
  endfunction

  // One call of rnd() per statement, so that the order of the draws does not depend on the simulator
  function automatic logic [63:0] random_word();
    logic [31:0] high;
    logic [31:0] low;
    high = rnd();
    low = rnd();
    return {high, low};
  endfunction

  // Window: closed for win_closed ticks from the next one; otherwise win_open, an 8-cycle pattern or random runs
  int       win_closed = 0;
  bit       win_open = 1'b1;
  bit       win_use_pattern = 1'b0;
  bit [7:0] win_pattern = 8'hFF;
  int       win_phase = 0;
  bit       win_random = 1'b0;
  bit       win_run_open = 1'b1;
  int       win_run = 0;
  bit       rst_request = 1'b1;

  function automatic bit next_window();
    bit value;
    if (win_closed > 0) begin
      win_closed--;
      value = 1'b0;
    end else if (win_random) begin
      if (win_run == 0) begin
        win_run_open = !win_run_open;
        win_run = win_run_open ? rnd_range(1, 24) : rnd_range(1, 12);
      end
      win_run--;
      value = win_run_open;
    end else if (win_use_pattern) begin
      value = win_pattern[win_phase % 8];
      win_phase++;
    end else begin
      value = win_open;
    end
    return value;
  endfunction

  // One core cycle: drive the inputs after the falling edge and see whether the loader takes the beat
  task automatic tick(input bit valid, input logic [63:0] data, input bit last, output bit took);
    @(negedge clk);
    rst = rst_request;
    ms_tvalid = valid;
    ms_tdata = data;
    ms_tlast = last;
    window = next_window();
    #0.2;
    took = valid && ms_tready;
  endtask

  // A cycle without a beat; data and ms_tlast carry junk
  task automatic idle();
    bit took;
    logic [63:0] junk;
    bit junk_last;
    junk = random_word();
    junk_last = chance(50);
    tick(1'b0, junk, junk_last, took);
  endtask

  // Offer a beat after gap idle cycles and hold it until the loader takes it
  task automatic send(input logic [63:0] data, input bit last, input int gap = 0);
    bit took;
    int waited;
    repeat (gap) begin
      idle();
    end
    waited = 0;
    took = 1'b0;
    while (!took) begin
      tick(1'b1, data, last, took);
      waited++;
      if (waited > 2000) begin
        fail("a beat was not taken within 2000 cycles");
        break;
      end
    end
  endtask

  // Core reset for the given number of cycles, no beat offered
  task automatic core_reset(input int cycles);
    rst_request = 1'b1;
    repeat (cycles) begin
      idle();
    end
    rst_request = 1'b0;
  endtask

  function automatic logic [63:0] header(input int kind, input int lanes, input int start, input int count);
    logic [63:0] word;
    word = random_word();
    word[3:0] = 4'(kind);
    word[7:4] = 4'(lanes);
    word[15:8] = 8'(start);
    word[24:16] = 9'(count);
    return word;
  endfunction

  function automatic int payload_beats(input int kind, input int count);
    case (kind)
      1: return count;
      2: return 1;
      3: return 3 * count;
      4: return count;
      default: return 0;
    endcase
  endfunction

  // A well-formed record; the header is offered after gap idle cycles, the payload beats without gaps
  task automatic send_record(input int kind, input int lanes, input int start, input int count, input int gap = 0);
    int beats;
    beats = payload_beats(kind, count);
    send(header(kind, lanes, start, count), beats == 0, gap);
    for (int index = 0; index < beats; index++) begin
      send(random_word(), index == beats - 1);
    end
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_writes = 0;
    case_errors = 0;
    case_holds = 0;
    case_held_beats = 0;
    case_reset_drops = 0;
    case_quick_headers = 0;
    case_fill_cycles = 0;
    win_closed = 0;
    win_open = 1'b1;
    win_use_pattern = 1'b0;
    win_phase = 0;
    win_random = 1'b0;
  endtask

  // Open the window, let a fill finish, and compare the case's counts; -1 skips a count
  task automatic end_case(input int writes, input int errors, input int holds, input int reset_drops,
                          input int quick_headers = -1);
    int waited;
    win_closed = 0;
    win_open = 1'b1;
    win_use_pattern = 1'b0;
    win_random = 1'b0;
    idle();
    idle();
    waited = 0;
    while (m_state == FILL && waited < 600) begin
      idle();
      waited++;
    end
    repeat (4) begin
      idle();
    end
    if (m_state != HEADER) begin
      fail($sformatf("the model ends the case in state %0d, not HEADER", m_state));
    end
    if (writes >= 0 && case_writes != writes) begin
      fail($sformatf("%0d store writes, expected %0d", case_writes, writes));
    end
    if (errors >= 0 && case_errors != errors) begin
      fail($sformatf("%0d record errors, expected %0d", case_errors, errors));
    end
    if (holds >= 0 && case_holds != holds) begin
      fail($sformatf("%0d held cycles, expected %0d", case_holds, holds));
    end
    if (reset_drops >= 0 && case_reset_drops != reset_drops) begin
      fail($sformatf("%0d writes or errors dropped by a reset, expected %0d", case_reset_drops, reset_drops));
    end
    if (quick_headers >= 0 && case_quick_headers != quick_headers) begin
      fail($sformatf("%0d headers offered right after a last payload beat with the window closed, expected %0d",
                     case_quick_headers, quick_headers));
    end
    $display("loader_ready: %s: %0d writes, %0d record errors, %0d held cycles, %0d quick headers, %0d dropped by a reset",
             case_name, case_writes, case_errors, case_holds, case_quick_headers, case_reset_drops);
  endtask

  // A random record, well-formed or with one fault; a few core resets between beats
  int random_resets = 0;
  int random_records = 0;
  int random_faults = 0;

  task automatic random_beat(input logic [63:0] data, input bit last);
    int cycles;
    int start;
    int gap;
    logic [63:0] word;
    if (rnd() % 32'd500 == 32'd0) begin
      cycles = rnd_range(1, 4);
      core_reset(cycles);
      random_resets++;
      if (chance(70)) begin
        start = rnd_range(0, 255);
        word = header(0, 0, start, 1);
        gap = rnd_range(0, 2);
        send(word, 1'b1, gap);
      end
    end
    gap = 0;
    if (chance(40)) begin
      gap = rnd_range(1, 4);
    end
    send(data, last, gap);
  endtask

  task automatic random_record();
    int kind;
    int lanes;
    int start;
    int count;
    int beats;
    int fault;
    int last_index;
    logic [63:0] word;
    bit header_last;

    kind = rnd_range(0, 4);
    lanes = rnd_range(0, 15);
    if (chance(35)) begin
      count = 1;
    end else if (chance(85)) begin
      count = rnd_range(2, 6);
    end else begin
      count = rnd_range(7, kind == 3 ? 40 : 256);
    end
    start = rnd_range(0, 256 - count);
    beats = payload_beats(kind, count);
    header_last = beats == 0;
    last_index = beats - 1;
    fault = rnd_range(0, 99);
    random_records++;

    if (fault < 4) begin
      // Unknown kind
      kind = rnd_range(5, 15);
      beats = rnd_range(0, 3);
      header_last = beats == 0;
      last_index = beats - 1;
    end else if (fault < 7) begin
      // Count 0
      count = 0;
      beats = rnd_range(0, 3);
      header_last = beats == 0;
      last_index = beats - 1;
    end else if (fault < 13) begin
      // start + count over 256
      if (kind == 0) begin
        kind = rnd_range(1, 4);
      end
      count = rnd_range(2, 256);
      start = rnd_range(257 - count, 255);
      beats = rnd_range(0, 3);
      header_last = beats == 0;
      last_index = beats - 1;
    end else if (fault < 18 && beats >= 1) begin
      // ms_tlast early: on the header or on an earlier payload beat
      last_index = rnd_range(-1, beats - 2);
      header_last = last_index < 0;
      beats = last_index + 1;
    end else if (fault < 23) begin
      // ms_tlast late: missing on the header of a null record, or on the last payload beat
      header_last = 1'b0;
      last_index = beats + rnd_range(0, 2);
      beats = last_index + 1;
    end else if (fault < 26) begin
      // Junk beats up to one with ms_tlast
      beats = rnd_range(1, 3);
      for (int index = 0; index < beats; index++) begin
        random_beat(random_word(), index == beats - 1);
      end
      random_faults++;
      return;
    end
    if (fault < 23) begin
      random_faults++;
    end

    word = header(kind, lanes, start, count);
    random_beat(word, header_last);
    for (int index = 0; index < beats; index++) begin
      random_beat(random_word(), index == last_index);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------------------------------------------

  initial begin
    int seed;
    int random_start;
    int random_writes;
    int random_errors;
    int random_holds;
    int random_held_beats;
    int random_quick_headers;
    int random_reset_drops;
    int random_fill_cycles;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    prng = 32'(seed) * 32'h9E3779B9 + 32'h1;
    $display("loader_ready: seed %0d", seed);

    // Core reset, then the null record that ends the discarding
    repeat (4) begin
      idle();
    end
    rst_request = 1'b0;
    begin_case("null record after the first reset");
    send_record(0, 0, 0, 1, 2);
    end_case(0, 0, 0, 0);

    begin_case("dictionary words, 4 entries at 16");
    send_record(1, 0, 16, 4);
    end_case(4, 0, 0, 0);

    begin_case("dictionary fill, count 1 at 40");
    send_record(2, 0, 40, 1);
    end_case(1, 0, 0, 0);

    begin_case("dictionary fill, count 6 at 50");
    send_record(2, 0, 50, 6);
    end_case(6, 0, 0, 0);

    begin_case("recipes, 2 entries at 7, lanes 0101, 3 words each");
    send_record(3, 5, 7, 2);
    end_case(6, 0, 0, 0);

    begin_case("schedule, 3 entries at 0");
    send_record(4, 0, 0, 3);
    end_case(3, 0, 0, 0);

    begin_case("null record");
    send_record(0, 0, 200, 1);
    end_case(0, 0, 0, 0);

    begin_case("null record without ms_tlast, then a beat with it");
    send(header(0, 0, 0, 1), 1'b0);
    send(random_word(), 1'b1);
    end_case(0, 1, 0, 0);

    begin_case("count 0, window closed after the header");
    send(header(1, 0, 10, 0), 1'b0);
    win_open = 1'b0;
    send(random_word(), 1'b0);
    send(random_word(), 1'b1);
    end_case(0, 1, 0, 0);

    begin_case("unknown kind 9, window closed after the header");
    send(header(9, 0, 0, 2), 1'b0);
    win_open = 1'b0;
    send(random_word(), 1'b0);
    send(random_word(), 1'b1);
    end_case(0, 1, 0, 0);

    begin_case("unknown kind 15 with ms_tlast on the header, window closed");
    win_open = 1'b0;
    send(header(15, 0, 0, 2), 1'b1);
    send_record(0, 0, 0, 1);
    end_case(0, 1, 0, 0);

    begin_case("header with ms_tlast for a kind with payload, window closed");
    win_open = 1'b0;
    send(header(1, 0, 3, 2), 1'b1);
    send_record(0, 0, 0, 1);
    end_case(0, 1, 0, 0);

    begin_case("start + count over 256 (250 + 7), window closed after the header");
    send(header(1, 0, 250, 7), 1'b0);
    win_open = 1'b0;
    send(random_word(), 1'b0);
    send(random_word(), 1'b1);
    end_case(0, 1, 1, 0);

    begin_case("start + count over 256 (200 + 100, recipes), window closed, no beat offered in the held cycle");
    send(header(3, 1, 200, 100), 1'b0);
    win_open = 1'b0;
    send(random_word(), 1'b1, 3);
    end_case(0, 1, 1, 0);

    begin_case("start + count over 256 (255 + 2, fill), window open");
    send(header(2, 0, 255, 2), 1'b0);
    send(random_word(), 1'b0);
    send(random_word(), 1'b1);
    end_case(0, 1, 0, 0);

    begin_case("start + count over 256 with ms_tlast on the header, window closed");
    win_open = 1'b0;
    send(header(4, 0, 250, 7), 1'b1);
    send_record(0, 0, 0, 1);
    end_case(0, 1, 0, 0);

    begin_case("start + count 256 (250 + 6), schedule");
    send_record(4, 0, 250, 6);
    end_case(6, 0, 0, 0);

    begin_case("start 0, count 256, dictionary words");
    send_record(1, 0, 0, 256);
    end_case(256, 0, 0, 0);

    begin_case("ms_tlast early on beat 2 of 4, window closed after it");
    send(header(1, 0, 20, 4), 1'b0);
    send(random_word(), 1'b0);
    send(random_word(), 1'b1);
    win_closed = 4;
    send_record(4, 0, 9, 1);
    end_case(2, 1, 0, 0, 1);

    begin_case("ms_tlast early on word 1 of a recipe, window closed after it");
    send(header(3, 1, 5, 2), 1'b0);
    send(random_word(), 1'b0);
    send(random_word(), 1'b1);
    win_closed = 4;
    send_record(1, 0, 9, 1);
    end_case(2, 1, 0, 0, 1);

    begin_case("ms_tlast late, missing on beat 2 of 2");
    send(header(1, 0, 20, 2), 1'b0);
    send(random_word(), 1'b0);
    send(random_word(), 1'b0);
    win_open = 1'b0;
    send(random_word(), 1'b0);
    send(random_word(), 1'b1);
    end_case(1, 1, 0, 0);

    begin_case("ms_tlast late, missing on word 2 of the last recipe");
    send(header(3, 3, 100, 1), 1'b0);
    send(random_word(), 1'b0);
    send(random_word(), 1'b0);
    send(random_word(), 1'b0);
    send(random_word(), 1'b1);
    end_case(2, 1, 0, 0);

    begin_case("ms_tlast late, missing on the payload of a fill");
    send(header(2, 0, 30, 3), 1'b0);
    send(random_word(), 1'b0);
    send(random_word(), 1'b1);
    end_case(0, 1, 0, 0);

    begin_case("window closing and opening in payload");
    win_use_pattern = 1'b1;
    win_pattern = 8'b1100_1010;
    send_record(1, 0, 60, 8);
    send_record(3, 15, 61, 2);
    send_record(4, 0, 62, 5, 1);
    end_case(19, 0, 0, 0);

    begin_case("window closing and opening in a fill of 9");
    win_use_pattern = 1'b1;
    win_pattern = 8'b0110_0011;
    send_record(2, 0, 70, 9);
    send_record(2, 0, 90, 4);
    send_record(1, 0, 95, 1);
    end_case(14, 0, 0, 0);

    begin_case("back-to-back records, header in the cycle after the last payload beat, window closed");
    send_record(1, 0, 80, 2);
    win_closed = 3;
    send_record(3, 2, 81, 1);
    win_closed = 3;
    send_record(4, 0, 82, 2);
    win_closed = 3;
    send_record(2, 0, 83, 1);
    win_closed = 3;
    send_record(2, 0, 84, 3);
    win_closed = 3;
    send_record(0, 0, 0, 1);
    win_closed = 3;
    send_record(1, 0, 87, 1);
    win_closed = 2;
    send_record(4, 0, 88, 1);
    end_case(13, 0, 0, 0, 5);

    begin_case("core reset in a record, 2 cycles after a payload beat");
    send(header(1, 0, 90, 4), 1'b0);
    send(random_word(), 1'b0);
    send(random_word(), 1'b0);
    idle();
    idle();
    core_reset(3);
    send_record(0, 0, 0, 1);
    send_record(1, 0, 91, 2);
    end_case(4, 0, 0, 0);

    begin_case("core reset in the cycle after the last payload beat of a record");
    send_record(4, 0, 30, 2);
    core_reset(2);
    send_record(0, 0, 0, 1);
    send_record(4, 0, 32, 1);
    end_case(2, 0, 0, 1);

    begin_case("core reset in a fill of 8, 3 cycles after its payload beat");
    send(header(2, 0, 100, 8), 1'b0);
    send(random_word(), 1'b1);
    idle();
    idle();
    idle();
    core_reset(2);
    send_record(0, 0, 0, 1);
    send_record(1, 0, 110, 1);
    end_case(4, 0, 0, 1);

    begin_case("core reset cuts a record without a null record after it");
    send(header(1, 0, 120, 3), 1'b0);
    send(random_word(), 1'b0);
    idle();
    core_reset(2);
    send_record(1, 0, 121, 2);
    send_record(1, 0, 122, 1);
    end_case(2, 0, 0, 0);

    begin_case("core reset on the cycle after a header with start + count over 256, window closed");
    send(header(1, 0, 250, 9), 1'b0);
    win_open = 1'b0;
    core_reset(2);
    send_record(0, 0, 0, 1);
    end_case(0, 0, 0, 1);

    // Random phase
    begin_case("random");
    win_random = 1'b1;
    random_start = cycle_count;
    while (cycle_count - random_start < RANDOM_CYCLES && fail_count == 0) begin
      random_record();
    end
    random_writes = case_writes;
    random_errors = case_errors;
    random_holds = case_holds;
    random_held_beats = case_held_beats;
    random_quick_headers = case_quick_headers;
    random_reset_drops = case_reset_drops;
    random_fill_cycles = case_fill_cycles;
    send_record(0, 0, 0, 1);
    end_case(-1, -1, -1, -1);
    $display("loader_ready: random: %0d cycles, %0d records (%0d with a fault), %0d core resets, %0d fill cycles, %0d held beats",
             cycle_count - random_start, random_records, random_faults, random_resets, random_fill_cycles,
             random_held_beats);
    if (fail_count == 0) begin
      if (random_writes == 0 || random_errors == 0 || random_holds == 0 || random_held_beats == 0 ||
          random_quick_headers == 0 || random_resets == 0 || random_fill_cycles == 0) begin
        fail("the random phase missed a case (writes, errors, held cycles, held beats, quick headers, resets or fills)");
      end
    end

    if (fail_count == 0) begin
      $display("LOADER READY PASS");
    end else begin
      $display("LOADER READY FAIL %0d checks, %0d cycles", fail_count, cycle_count);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("LOADER READY FAIL watchdog");
    $finish;
  end

endmodule
