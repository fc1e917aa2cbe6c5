// Group drop count, tagger and registers alone

`timescale 1ns / 1ps

module cec_group_drops_unit;

  localparam bit [11:0] ADDR_ERR = 12'h00C;
  localparam bit [11:0] ADDR_TAG_DROPS = 12'h030;
  localparam bit [11:0] ADDR_COUNT_CLEAR = 12'h038;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst = 1;
  logic cfg_rst = 1;

  // Tagger inputs
  logic swap = 0;
  logic fifo_ready = 1;
  logic fifo_write;
  logic [63:0] fifo_data;
  logic [39:0] time_count;
  logic tag_drop;
  logic group_drop;
  logic link_error;

  // AXI4-Lite
  logic [11:0] cfg_awaddr = '0;
  logic cfg_awvalid = 0;
  logic cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_wvalid = 0;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready = 0;
  logic [11:0] cfg_araddr = '0;
  logic cfg_arvalid = 0;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready = 0;
  logic cfg_irq;
  logic enable;

  int tag_drops_seen = 0;
  int group_drops_seen = 0;
  int writes_seen = 0;
  int errors = 0;

  cec_tagger u_tagger (
    .clk(core_clk),
    .rst(core_rst),
    .swap(swap),
    .swap_group(10'd5),
    .tag_subframe(8'd0),
    .tag_user(2'd0),
    .tag_link_error(4'd0),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .fifo_ready(fifo_ready),
    .time_count(time_count),
    .tag_drop(tag_drop),
    .group_drop(group_drop),
    .link_error(link_error)
  );

  cec_csr u_csr (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .core_clk(core_clk),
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
    .running(1'b0),
    .waiting(1'b0),
    .next_group(10'd0),
    .fifo_level(5'd0),
    .subframe(8'd0),
    .entry(8'd0),
    .time_count(time_count),
    .record_error(1'b0),
    .link_error(link_error),
    .underrun(1'b0),
    .sync_error(1'b0),
    .tag_drop(tag_drop),
    .group_drop(group_drop),
    .group_sent(swap)
  );

  // Clocks, cfg_clk edge-aligned at half the rate
  always #0.5 core_clk = !core_clk;
  always #1.0 cfg_clk = !cfg_clk;

  // Count the tagger's writes and events between edges
  always @(negedge core_clk) begin
    if (!core_rst) begin
      tag_drops_seen += int'(tag_drop);
      group_drops_seen += int'(group_drop);
      writes_seen += int'(fifo_write);
    end
  end

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $display("GROUP DROPS FAIL %s", what);
      errors++;
    end
  endfunction

  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    @(negedge cfg_clk);
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1;
    cfg_wvalid = 1;
    cfg_bready = 1;
    @(posedge cfg_clk);
    while (!(cfg_awready && cfg_wready))
      @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    while (!cfg_bvalid)
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    cfg_bready = 0;
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    @(negedge cfg_clk);
    cfg_araddr = address;
    cfg_arvalid = 1;
    cfg_rready = 1;
    @(posedge cfg_clk);
    while (!cfg_arready)
      @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_arvalid = 0;
    while (!cfg_rvalid)
      @(negedge cfg_clk);
    data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_rready = 0;
  endtask

  // Drive one core cycle: swap and fifo_ready as given, changed after the falling edge
  task automatic cycle(bit swap_value, bit ready_value);
    @(negedge core_clk);
    swap = swap_value;
    fifo_ready = ready_value;
  endtask

  // Expect the counts since the last call
  task automatic expect_counts(int drops, int groups, int writes, string what);
    bit [31:0] data;
    repeat (4)
      cycle(0, 1);
    check(tag_drops_seen == drops, $sformatf("%s: %0d dropped tags, expected %0d", what, tag_drops_seen, drops));
    check(group_drops_seen == groups, $sformatf("%s: %0d group counts, expected %0d", what, group_drops_seen, groups));
    check(writes_seen == writes, $sformatf("%s: %0d tag writes, expected %0d", what, writes_seen, writes));
    axi_read(ADDR_TAG_DROPS, data);
    check(data == 32'(groups), $sformatf("%s: TAG_DROPS %0d, expected %0d", what, data, groups));
    axi_read(ADDR_ERR, data);
    check(data[4] == (drops > 0), $sformatf("%s: ERR.tag_drop %0d", what, data[4]));
    $display("group_drops: %s: %0d tags dropped in %0d groups, TAG_DROPS %0d", what, tag_drops_seen, group_drops_seen, groups);
    axi_write(ADDR_COUNT_CLEAR, 32'h1);
    axi_write(ADDR_ERR, 32'h10);
    repeat (4)
      cycle(0, 1);
    tag_drops_seen = 0;
    group_drops_seen = 0;
    writes_seen = 0;
  endtask

  initial begin
    bit [31:0] data;
    repeat (8)
      @(negedge core_clk);
    core_rst = 0;
    cfg_rst = 0;
    repeat (4)
      cycle(0, 1);

    $display("group_drops: last tag dropped in the cycle of the next swap");

    // Group A loses only its last tag, on the swap of group B, which loses all four
    cycle(1, 1);
    cycle(0, 1);
    cycle(0, 1);
    cycle(0, 1);
    cycle(1, 0);
    repeat (4)
      cycle(0, 0);
    expect_counts(5, 2, 8, "A loses lane 3 on B's swap, B loses four");

    // Group A loses lanes 1 and 3, the second on B's swap; B loses lane 0 only
    cycle(1, 1);
    cycle(0, 1);
    cycle(0, 0);
    cycle(0, 1);
    cycle(1, 0);
    cycle(0, 0);
    repeat (3)
      cycle(0, 1);
    expect_counts(3, 2, 8, "A loses lanes 1 and 3, B loses lane 0");

    // Group A loses nothing, B's swap in A's last cycle, B loses lane 2
    cycle(1, 1);
    repeat (3)
      cycle(0, 1);
    cycle(1, 1);
    cycle(0, 1);
    cycle(0, 1);
    cycle(0, 0);
    cycle(0, 1);
    expect_counts(1, 1, 8, "A loses nothing, B loses lane 2");

    // Group A loses lane 3 with no swap beside it, then B loses lanes 0 and 1 after a gap
    cycle(1, 1);
    repeat (3)
      cycle(0, 1);
    cycle(0, 0);
    repeat (3)
      cycle(0, 1);
    cycle(1, 1);
    cycle(0, 0);
    cycle(0, 0);
    repeat (2)
      cycle(0, 1);
    expect_counts(3, 2, 8, "A loses lane 3, B loses lanes 0 and 1");

    $display("group_drops: TAG_DROPS at 0xFFFF");

    // Send 65536 groups of four dropped tags, one every five cycles
    for (int group = 0; group < 65536; group++) begin
      cycle(1, 0);
      repeat (4)
        cycle(0, 0);
      if (group == 65534) begin
        repeat (4)
          cycle(0, 1);
        axi_read(ADDR_TAG_DROPS, data);
        check(data == 32'hFFFF, $sformatf("TAG_DROPS %08h after 65535 groups", data));
      end
    end
    repeat (4)
      cycle(0, 1);
    axi_read(ADDR_TAG_DROPS, data);
    check(data == 32'hFFFF, $sformatf("TAG_DROPS %08h after 65536 groups, expected to stay at 0xFFFF", data));
    check(group_drops_seen == 65536, $sformatf("%0d group counts for 65536 groups", group_drops_seen));
    axi_write(ADDR_ERR, 32'h10);
    repeat (4)
      cycle(0, 1);
    cycle(1, 1);
    cycle(0, 1);
    cycle(0, 0);
    repeat (4)
      cycle(0, 1);
    axi_read(ADDR_TAG_DROPS, data);
    check(data == 32'hFFFF, $sformatf("TAG_DROPS %08h after one more group at 0xFFFF", data));
    axi_read(ADDR_ERR, data);
    check(data[4] == 1'b1, "ERR.tag_drop clear after a drop at 0xFFFF");
    axi_write(ADDR_COUNT_CLEAR, 32'h1);
    repeat (4)
      cycle(0, 1);
    axi_read(ADDR_TAG_DROPS, data);
    check(data == 32'h0, $sformatf("TAG_DROPS %08h after COUNT_CLEAR at 0xFFFF", data));
    $display("group_drops: TAG_DROPS held 0xFFFF for 65536 groups and cleared to 0");

    if (errors == 0)
      $display("GROUP DROPS PASS");
    else
      $display("GROUP DROPS FAIL %0d checks", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("GROUP DROPS FAIL watchdog");
    $finish;
  end

endmodule
