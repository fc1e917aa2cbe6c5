// Scan flush bench
`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  // Pattern bits compared on each chain beyond its length
  localparam int MARGIN = 256;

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
  logic         scan_en = 1;
  logic         test_mode = 1;

  cec dut (.*);

  logic [CHAINS-1:0] driven [SHIFT_CYCLES];
  logic [CHAINS-1:0] observed [SHIFT_CYCLES];
  logic [31:0] state [CHAINS];
  int failures = 0;
  string first_failure = "";

  // Shift clock, 10 ns
  always #5 scan_clk = ~scan_clk;

  // Note a failure
  task automatic fail(input string text);
    $display("scan: %s", text);
    if (failures == 0) first_failure = text;
    failures++;
  endtask

  // Find the shift that maps the driven bits onto the observed ones
  task automatic measure(input int chain, output int length, output bit inverting);
    length = -1;
    inverting = 0;
    for (int delay = 0; delay <= SHIFT_CYCLES - MARGIN && length < 0; delay++) begin
      for (int flip = 0; flip < 2 && length < 0; flip++) begin
        bit match = 1;
        for (int cycle = delay; cycle < SHIFT_CYCLES && match; cycle++) begin
          match = observed[cycle][chain] == (driven[cycle - delay][chain] ^ flip[0]);
        end
        if (match) begin
          length = delay;
          inverting = flip[0];
        end
      end
    end
  endtask

  initial begin
    int length;
    bit inverting;
    string polarity;

    $display("scan: %0d chains, %0d scan flops, %0d on traced chains, shifting %0d cycles",
             CHAINS, SCAN_FLOPS, TRACED_FLOPS, SHIFT_CYCLES);
    $display("scan: functional, not in scan: %s", FUNCTIONAL_OFF_CHAIN == "" ? "none" : FUNCTIONAL_OFF_CHAIN);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b);
    end

    // Drive a random bit into every chain at each falling edge, and sample after it
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      driven[cycle] = scan_in;
      #1;
      observed[cycle] = scan_out;
    end

    // Compare each chain's length, polarity and data
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, length, inverting);
      if (length < 0) begin
        fail($sformatf("chain %0d: the pattern never appears at scan_out[%0d]", chain, chain));
      end else if (EXPECTED_LENGTH[chain] < 0) begin
        fail($sformatf("chain %0d: shifts through %0d flops, but its trace is broken", chain, length));
      end else if (length != EXPECTED_LENGTH[chain]) begin
        fail($sformatf("chain %0d: shifts through %0d flops, traced %0d", chain, length,
                       EXPECTED_LENGTH[chain]));
      end else if (inverting != EXPECTED_INVERTING[chain]) begin
        fail($sformatf("chain %0d: inversion %0d, traced %0d", chain, inverting, EXPECTED_INVERTING[chain]));
      end else begin
        polarity = inverting ? "inverted" : "not inverted";
        $display("scan: chain %0d: %0d flops, %0d bits out as shifted in, %s", chain, length,
                 SHIFT_CYCLES - length, polarity);
      end
    end
    if (TRACE_PROBLEMS != 0) begin
      fail($sformatf("%0d chains fail the netlist trace", TRACE_PROBLEMS));
    end
    if (TRACED_FLOPS != SCAN_FLOPS) begin
      fail($sformatf("%0d scan flops on no chain", SCAN_FLOPS - TRACED_FLOPS));
    end
    if (FLOP_PROBLEMS != 0) begin
      fail($sformatf("%0d flop problems, first: %s", FLOP_PROBLEMS, FIRST_FLOP_PROBLEM));
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %s (%0d problems)", first_failure, failures);
    end
    $finish;
  end

endmodule
