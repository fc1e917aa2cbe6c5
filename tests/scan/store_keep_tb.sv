// Store keep bench: scan test leaves the mask store as it was
// Loads every word of every SRAM macro, shifts random bits through every
// chain with capture cycles between, all with test_mode 1, and compares the
// store after test_mode returns to 0. Counts the macro clock edges while
// test_mode is 1 and the write requests (ce_in and we_in) that the pattern
// bits put on the macro pins meanwhile.
// With +exit_reset it leaves test through the resets before the comparison:
// every reset held low with the functional clocks running, then released.
// With +exit_zero it first shifts zeros through every chain, then leaves
// through the resets in the same way.
`timescale 1ns/1ps

module store_keep_tb;

  `include "store_keep.svh"

  // The design's SRAM macros: 4 lanes x 4 banks of 256x64 and 2 schedule banks of 256x32
  localparam int EXPECTED_MACROS = 18;
  // Pattern bits compared on each chain beyond its length
  localparam int MARGIN = 256;
  // Shift alone first, a few times the longest chain, long enough to measure every chain
  localparam int FIRST_SHIFT = (4 * LONGEST_CHAIN > LONGEST_CHAIN + MARGIN) ? 4 * LONGEST_CHAIN :
                               LONGEST_CHAIN + MARGIN;
  // Then rounds of capture cycles (scan_en 0) and shift, then one more full shift
  localparam int ROUNDS = 8;
  localparam int CAPTURE_CYCLES = 3;
  localparam int ROUND_SHIFT = 64;
  localparam int LAST_SHIFT = LONGEST_CHAIN + 16;
  localparam int WORDS_MAX = 256;
  // Differing words printed one by one
  localparam int SHOWN = 20;
  // Exit through the resets: core cycles with every reset low (at least 32 core,
  // 16 cfg and 16 rd cycles), then core cycles after the release
  localparam int EXIT_RESET_CYCLES = 48;
  localparam int EXIT_RUN_CYCLES = 200;

  logic         core_clk = 0;
  logic         cfg_clk = 0;
  logic         rd_clk = 0;
  logic         scan_clk = 0;
  logic         rst_core_n = 1;
  logic         rst_cfg_n = 1;
  logic         rst_rd_n = 1;
  logic [63:0]  ms_tdata = '0;
  logic         ms_tvalid = 0;
  logic         ms_tlast = 0;
  logic         ms_tready;
  logic         tg_sof = 0;
  logic         tg_grp = 0;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready = 0;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready = 0;
  logic         cfg_irq;
  logic [255:0] mask_data;
  logic [9:0]   mask_grp;
  logic         mask_valid;
  logic         mask_clk;
  logic [63:0]  tag_data;
  logic         tag_valid;
  logic         tag_ready = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic         scan_en = 0;
  logic         test_mode = 0;

  cec dut (.*);

  string       macro_name [MACROS];
  string       gate_name [MACROS];
  int          macro_words [MACROS];
  int          macro_bits [MACROS];
  logic [63:0] loaded [MACROS][WORDS_MAX];
  int          edges [MACROS];
  int          test_edges [MACROS];
  int          access_requests [MACROS];
  int          write_requests [MACROS];
  logic [CHAINS-1:0] driven [FIRST_SHIFT];
  logic [CHAINS-1:0] observed [FIRST_SHIFT];
  logic [31:0] state [CHAINS];
  int          toggles [CHAINS];
  logic [CHAINS-1:0] last_out;
  int          exit_edges [MACROS];
  bit          functional_clocks = 0;
  bit          functional_clocks_ran = 0;
  bit          zero_flush = 0;
  realtime     exit_start = 0;
  realtime     last_exit_edge = 0;
  int          shift_cycles = 0;
  int          capture_cycles = 0;
  int          failures = 0;
  string       first_failure = "";

  // Shift clock, 10 ns; the functional clocks run only to leave test through the resets
  always #5 scan_clk = ~scan_clk;
  always #0.5 core_clk = functional_clocks && !core_clk;
  always #1 cfg_clk = functional_clocks && !cfg_clk;
  always #1.25 rd_clk = functional_clocks && !rd_clk;

  // Count each macro's clock edges, and the requests on its pins in test mode
  // The pins are sampled at the falling edge of scan_clk, half a cycle ahead
  // of the rising edge that would take them.
`define STORE_KEEP_MACRO(index, words, bits, name, gate, memory, clock, ce, we) \
  always @(posedge clock) begin \
    edges[index]++; \
    if (test_mode) test_edges[index]++; \
    if (functional_clocks) begin \
      exit_edges[index]++; \
      last_exit_edge = $realtime; \
    end \
  end \
  always @(negedge scan_clk) begin \
    if (test_mode && ce) access_requests[index]++; \
    if (test_mode && ce && we) write_requests[index]++; \
  end
`include "macros.svh"
`undef STORE_KEEP_MACRO

  // Note a failure
  task automatic fail(input string text);
    $display("store_keep: %s", text);
    if (failures == 0) first_failure = text;
    failures++;
  endtask

  // Name every macro
  task automatic name_macros();
`define STORE_KEEP_MACRO(index, words, bits, name, gate, memory, clock, ce, we) \
    macro_name[index] = name; \
    gate_name[index] = gate; \
    macro_words[index] = words; \
    macro_bits[index] = bits;
`include "macros.svh"
`undef STORE_KEEP_MACRO
  endtask

  // Write one word into a macro's store
  task automatic store_write(input int macro, input int address, input logic [63:0] word);
    case (macro)
`define STORE_KEEP_MACRO(index, words, bits, name, gate, memory, clock, ce, we) \
      index: memory[address] = word[bits-1:0];
`include "macros.svh"
`undef STORE_KEEP_MACRO
      default: fail($sformatf("no macro %0d", macro));
    endcase
  endtask

  // Read one word from a macro's store
  function automatic logic [63:0] store_read(input int macro, input int address);
    case (macro)
`define STORE_KEEP_MACRO(index, words, bits, name, gate, memory, clock, ce, we) \
      index: return 64'(memory[address]);
`include "macros.svh"
`undef STORE_KEEP_MACRO
      default: return 'x;
    endcase
  endfunction

  // Drive one random bit into every chain at a falling edge of scan_clk and sample scan_out after it
  task automatic shift_cycle(input bit enable, input int record);
    @(negedge scan_clk);
    scan_en = enable;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = state[chain] ^ (state[chain] << 13);
      state[chain] = state[chain] ^ (state[chain] >> 17);
      state[chain] = state[chain] ^ (state[chain] << 5);
      scan_in[chain] = state[chain][0];
    end
    if (enable) shift_cycles++;
    else capture_cycles++;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] != last_out[chain]) toggles[chain]++;
    end
    last_out = scan_out;
    if (record >= 0) begin
      driven[record] = scan_in;
      observed[record] = scan_out;
    end
  endtask

  // Leave test through the resets with the functional clocks running
  // The registers hold the last pattern; the core reset takes hold after its
  // two-stage synchronizer.
  task automatic leave_through_resets();
    int edge_sum = 0;
    int macros_edged = 0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_rd_n = 0;
    #1;
    exit_start = $realtime;
    functional_clocks = 1;
    repeat (EXIT_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_rd_n = 1;
    repeat (EXIT_RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    functional_clocks = 0;
    #5;
    for (int macro = 0; macro < MACROS; macro++) begin
      edge_sum += exit_edges[macro];
      if (exit_edges[macro] != 0) macros_edged++;
    end
    $display("store_keep: exit through the resets: %0d core cycles (1.0 ns) in reset, %0d after it",
             EXIT_RESET_CYCLES, EXIT_RUN_CYCLES);
    $display("store_keep: exit through the resets: %0d macro clock edges on %0d macros, the last %0.1f ns in",
             edge_sum, macros_edged, edge_sum ? last_exit_edge - exit_start : 0.0);
  endtask

  // Find the shift that maps the driven bits onto the observed ones
  function automatic int measure(input int chain);
    for (int delay = 0; delay <= FIRST_SHIFT - MARGIN; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1;
        for (int cycle = delay; cycle < FIRST_SHIFT && match; cycle++) begin
          match = observed[cycle][chain] == (driven[cycle - delay][chain] ^ flip[0]);
        end
        if (match) return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    logic [63:0] seed;
    logic [63:0] word;
    logic [63:0] read;
    int length;
    int compared = 0;
    int differ = 0;
    int macro_differ;
    int test_edge_sum = 0;
    int write_sum = 0;
    int access_sum = 0;
    int quiet = 0;
    string line;

    name_macros();
    $display("store_keep: %0d SRAM macros, %0d with a clock gate, %0d gates damaged; %0d chains, longest %0d flops",
             MACROS, GATED_MACROS, DAMAGED_GATES, CHAINS, LONGEST_CHAIN);
    if (MACROS != EXPECTED_MACROS) begin
      fail($sformatf("%0d SRAM macros in the netlist, the design has %0d", MACROS, EXPECTED_MACROS));
    end
    if (OTHER_BLOCKS != 0) begin
      fail($sformatf("%0d blocks that are no known SRAM macro", OTHER_BLOCKS));
    end
    if (TRACE_PROBLEMS != 0) begin
      fail($sformatf("%0d chains fail the netlist trace", TRACE_PROBLEMS));
    end

    // Load every word with a random one, functional mode, every clock low
    if (!$value$plusargs("seed=%h", seed)) seed = 64'h2545f4914f6cdd1d;
    $display("store_keep: loading every word, seed %h", seed);
    #1;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int address = 0; address < macro_words[macro]; address++) begin
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 7);
        seed = seed ^ (seed << 17);
        word = seed;
        if (macro_bits[macro] < 64) word = word & ((64'd1 << macro_bits[macro]) - 1);
        loaded[macro][address] = word;
        store_write(macro, address, word);
      end
    end

    // Scan test: test_mode 1 while scan_clk is low
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b);
      toggles[chain] = 0;
    end
    @(negedge scan_clk);
    test_mode = 1;
    scan_en = 1;
    #1;
    last_out = scan_out;

    // Shift alone, recording the bits for the chain lengths
    for (int cycle = 0; cycle < FIRST_SHIFT; cycle++) begin
      shift_cycle(1, cycle);
    end

    // Capture cycles between shifts
    for (int round = 0; round < ROUNDS; round++) begin
      for (int cycle = 0; cycle < CAPTURE_CYCLES; cycle++) begin
        shift_cycle(0, -1);
      end
      for (int cycle = 0; cycle < ROUND_SHIFT; cycle++) begin
        shift_cycle(1, -1);
      end
    end
    for (int cycle = 0; cycle < LAST_SHIFT; cycle++) begin
      shift_cycle(1, -1);
    end

    // The documented exit: zeros into every register of every chain
    zero_flush = $test$plusargs("exit_zero");
    if (zero_flush) begin
      for (int cycle = 0; cycle < LAST_SHIFT; cycle++) begin
        @(negedge scan_clk);
        scan_en = 1;
        scan_in = '0;
        shift_cycles++;
      end
      $display("store_keep: %0d cycles of zeros shifted into every chain before the exit", LAST_SHIFT);
    end

    // Back to functional mode while scan_clk is low
    @(negedge scan_clk);
    test_mode = 0;
    scan_en = 0;
    repeat (4) @(negedge scan_clk);
    functional_clocks_ran = $test$plusargs("exit_reset") || zero_flush;
    if (functional_clocks_ran) begin
      leave_through_resets();
    end
    $display("store_keep: %0d shift cycles and %0d capture cycles in %0d rounds with test_mode 1 (%0d ns)",
             shift_cycles, capture_cycles, ROUNDS, 10 * (shift_cycles + capture_cycles));

    // The chains were driven: each one's pattern comes out after its traced length
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = measure(chain);
      if (toggles[chain] == 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] never toggled", chain, chain));
      end else if (length < 0) begin
        fail($sformatf("chain %0d: the shifted pattern never appears at scan_out[%0d]", chain, chain));
      end else if (length != EXPECTED_LENGTH[chain]) begin
        fail($sformatf("chain %0d: shifts through %0d flops, traced %0d", chain, length, EXPECTED_LENGTH[chain]));
      end else begin
        $display("store_keep: chain %0d: %0d flops, scan_out toggled %0d times", chain, length, toggles[chain]);
      end
    end

    // Compare every word with what was loaded
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_differ = 0;
      for (int address = 0; address < macro_words[macro]; address++) begin
        read = store_read(macro, address);
        compared++;
        if (read !== loaded[macro][address]) begin
          if (differ < SHOWN) begin
            $display("store_keep: differs: %s word %0d: loaded %h, read %h", macro_name[macro], address,
                     loaded[macro][address], read);
          end
          differ++;
          macro_differ++;
        end
      end
      line = $sformatf("%s (gate %s): %0d words, %0d differ;", macro_name[macro], gate_name[macro],
                       macro_words[macro], macro_differ);
      line = {line, $sformatf(" %0d clock edges with test_mode 1 (%0d in all);", test_edges[macro], edges[macro])};
      line = {line, $sformatf(" %0d access and %0d write requests on its pins with test_mode 1",
                              access_requests[macro], write_requests[macro])};
      $display("store_keep: %s", line);
      test_edge_sum += test_edges[macro];
      write_sum += write_requests[macro];
      access_sum += access_requests[macro];
      if (write_requests[macro] == 0) quiet++;
    end
    if (differ > SHOWN) begin
      $display("store_keep: differs: %0d more words not shown", differ - SHOWN);
    end
    $display("store_keep: compared %0d words of %0d macros, %0d differ", compared, MACROS, differ);
    line = $sformatf("%0d macro clock edges with test_mode 1;", test_edge_sum);
    line = {line, $sformatf(" %0d access and %0d write requests on the macro pins with test_mode 1", access_sum,
                            write_sum)};
    $display("store_keep: %s (%0d macros without a write request)", line, quiet);

    if (differ != 0) begin
      line = $sformatf("%0d of %0d words differ after scan test", differ, compared);
      if (zero_flush) line = {line, " and the exit through zeros and the resets"};
      else if (functional_clocks_ran) line = {line, " and the exit through the resets"};
      fail(line);
    end
    if (test_edge_sum != 0) begin
      fail($sformatf("%0d macro clock edges with test_mode 1", test_edge_sum));
    end
    if (write_sum == 0) begin
      fail("no write request reached a macro pin in scan test, so the test does not exercise the gates");
    end

    if (failures == 0) begin
      $display("STORE KEEP PASS");
    end else begin
      $display("STORE KEEP FAIL %s (%0d problems)", first_failure, failures);
    end
    $finish;
  end

endmodule
