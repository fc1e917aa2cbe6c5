// Control and status registers

module cec_csr #(
  parameter int COLS = 640
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  // AXI4-Lite slave
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  // Every writable field is in byte 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,
  // Control, cfg domain
  output logic        enable,
  // Status, core domain
  input  logic        running,
  input  logic        waiting,
  input  logic [9:0]  next_group,
  input  logic [4:0]  fifo_level,
  input  logic [7:0]  subframe,
  input  logic [7:0]  entry,
  input  logic [39:0] time_count,
  // Events, core domain, in ERR bit order
  input  logic        record_error,
  input  logic        link_error,
  input  logic        underrun,
  input  logic        sync_error,
  input  logic        tag_drop,
  input  logic        group_drop,
  input  logic        group_sent
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h010;
  localparam logic [11:0] ADDR_SUBFRAME = 12'h014;
  localparam logic [11:0] ADDR_REC_ERRORS = 12'h020;
  localparam logic [11:0] ADDR_LINK_ERRORS = 12'h024;
  localparam logic [11:0] ADDR_UNDERRUNS = 12'h028;
  localparam logic [11:0] ADDR_SYNC_ERRORS = 12'h02C;
  localparam logic [11:0] ADDR_TAG_DROPS = 12'h030;
  localparam logic [11:0] ADDR_GROUPS_SENT = 12'h034;
  localparam logic [11:0] ADDR_COUNT_CLEAR = 12'h038;
  localparam logic [11:0] ADDR_TIME_LO = 12'h040;
  localparam logic [11:0] ADDR_TIME_HI = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'hCEC0_0000 + 32'(COLS);
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Write channel, cfg domain
  logic        aw_full;
  logic [11:0] aw_addr;
  logic        w_full;
  logic [4:0]  w_data;
  logic        w_strb;
  logic        aw_take;
  logic        w_take;
  logic        write_do;
  logic [11:0] write_addr;
  logic [4:0]  write_data;
  logic        write_strb;
  logic [4:0]  err_write_bits;

  // Read channel, cfg domain
  logic        read_take;
  logic [31:0] read_value;
  logic        read_mapped;
  logic [3:0]  fifo_saturated;
  logic [7:0]  time_high;

  // Registers, cfg domain
  logic [4:0]  irq_enable;
  logic        err_clear_toggle;
  logic [4:0]  err_clear_mask;
  logic        count_clear_toggle;

  // Registers, core domain
  logic              err_clear_seen;
  logic              count_clear_seen;
  logic              core_quiet;
  logic              err_clear;
  logic              count_clear;
  logic [4:0]        events;
  logic [4:0]        counted;
  logic [4:0]        err;
  logic [15:0]       error_count [5];
  logic [31:0]       groups_sent;

  // Decode the map
  function automatic logic is_mapped(input logic [11:0] address);
    case (address)
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_ERR, ADDR_IRQ_EN, ADDR_SUBFRAME, ADDR_REC_ERRORS,
      ADDR_LINK_ERRORS, ADDR_UNDERRUNS, ADDR_SYNC_ERRORS, ADDR_TAG_DROPS, ADDR_GROUPS_SENT,
      ADDR_COUNT_CLEAR, ADDR_TIME_LO, ADDR_TIME_HI: is_mapped = 1'b1;
      default: is_mapped = 1'b0;
    endcase
  endfunction

  // Take one write at a time, address and data in either order
  assign cfg_awready = !cfg_rst && !aw_full && !cfg_bvalid;
  assign cfg_wready = !cfg_rst && !w_full && !cfg_bvalid;
  assign aw_take = cfg_awvalid && cfg_awready;
  assign w_take = cfg_wvalid && cfg_wready;
  assign write_do = (aw_full || aw_take) && (w_full || w_take);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || write_do) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      aw_full <= aw_full || aw_take;
      w_full <= w_full || w_take;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      aw_addr <= cfg_awaddr;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (w_take) begin
      w_data <= cfg_wdata[4:0];
      w_strb <= cfg_wstrb[0];
    end
  end

  assign write_addr = aw_full ? aw_addr : cfg_awaddr;
  assign write_data = w_full ? w_data : cfg_wdata[4:0];
  assign write_strb = w_full ? w_strb : cfg_wstrb[0];

  // Answer the write
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_bvalid <= 1'b0;
    end else if (write_do) begin
      cfg_bvalid <= 1'b1;
    end else if (cfg_bready) begin
      cfg_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_do) begin
      cfg_bresp <= is_mapped(write_addr) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Write CTRL and IRQ_EN
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      enable <= 1'b0;
      irq_enable <= 5'd0;
    end else if (write_do && write_strb) begin
      if (write_addr == ADDR_CTRL) begin
        enable <= write_data[0];
      end
      if (write_addr == ADDR_IRQ_EN) begin
        irq_enable <= write_data[4:0];
      end
    end
  end

  // Send ERR clears and COUNT_CLEAR to the core domain as toggles
  // Either reset clears both registers of a pair, so a reset of one side alone neither
  // creates nor repeats a command.
  assign err_write_bits = write_strb ? write_data[4:0] : 5'd0;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || core_rst) begin
      err_clear_toggle <= 1'b0;
    end else if (write_do && write_addr == ADDR_ERR && err_write_bits != 5'd0) begin
      err_clear_toggle <= !err_clear_toggle;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_do && write_addr == ADDR_ERR) begin
      err_clear_mask <= err_write_bits;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || core_rst) begin
      count_clear_toggle <= 1'b0;
    end else if (write_do && write_addr == ADDR_COUNT_CLEAR && write_strb && write_data[0]) begin
      count_clear_toggle <= !count_clear_toggle;
    end
  end

  // Take one read at a time
  assign cfg_arready = !cfg_rst && !cfg_rvalid;
  assign read_take = cfg_arvalid && cfg_arready;
  assign fifo_saturated = fifo_level[4] ? 4'hF : fifo_level[3:0];

  // Select the register; core values are those of the core cycle that ends at this edge
  always_comb begin
    read_mapped = 1'b1;
    case (cfg_araddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, enable};
      ADDR_STATUS: read_value = {fifo_saturated, 2'd0, next_group, 14'd0, waiting, running};
      ADDR_ERR: read_value = {27'd0, err};
      ADDR_IRQ_EN: read_value = {27'd0, irq_enable};
      ADDR_SUBFRAME: read_value = {16'd0, entry, subframe};
      ADDR_REC_ERRORS: read_value = {16'd0, error_count[0]};
      ADDR_LINK_ERRORS: read_value = {16'd0, error_count[1]};
      ADDR_UNDERRUNS: read_value = {16'd0, error_count[2]};
      ADDR_SYNC_ERRORS: read_value = {16'd0, error_count[3]};
      ADDR_TAG_DROPS: read_value = {16'd0, error_count[4]};
      ADDR_GROUPS_SENT: read_value = groups_sent;
      ADDR_COUNT_CLEAR: read_value = 32'd0;
      ADDR_TIME_LO: read_value = time_count[31:0];
      ADDR_TIME_HI: read_value = {24'd0, time_high};
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_rvalid <= 1'b0;
    end else if (read_take) begin
      cfg_rvalid <= 1'b1;
    end else if (cfg_rready) begin
      cfg_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_take) begin
      cfg_rdata <= read_value;
      cfg_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Capture the time's high bits with TIME_LO
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      time_high <= 8'd0;
    end else if (read_take && cfg_araddr == ADDR_TIME_LO) begin
      time_high <= time_count[39:32];
    end
  end

  // Raise the interrupt
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= (err & irq_enable) != 5'd0;
    end
  end

  // Receive the toggles, comparing only while neither side is in reset
  // The received copy follows the toggle every cycle, so a cfg reset, which clears the
  // toggle, clears the copy one cycle later.
  assign core_quiet = !core_rst && !cfg_rst;
  assign err_clear = core_quiet && err_clear_seen != err_clear_toggle;
  assign count_clear = core_quiet && count_clear_seen != count_clear_toggle;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      err_clear_seen <= 1'b0;
      count_clear_seen <= 1'b0;
    end else begin
      err_clear_seen <= err_clear_toggle;
      count_clear_seen <= count_clear_toggle;
    end
  end

  // Set error bits; an event wins over a clear in the same cycle
  assign events = {tag_drop, sync_error, underrun, link_error, record_error};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      err <= 5'd0;
    end else if (err_clear) begin
      err <= (err & ~err_clear_mask) | events;
    end else begin
      err <= err | events;
    end
  end

  // Count errors, saturating; a clear wins over an event in the same cycle
  // TAG_DROPS counts groups with one or more dropped tags, not tags.
  assign counted = {group_drop, sync_error, underrun, link_error, record_error};

  for (genvar kind = 0; kind < 5; kind++) begin : g_error_count
    always_ff @(posedge core_clk) begin
      if (core_rst || count_clear) begin
        error_count[kind] <= 16'd0;
      end else if (counted[kind] && error_count[kind] != 16'hFFFF) begin
        error_count[kind] <= error_count[kind] + 16'd1;
      end
    end
  end

  // Count groups sent, wrapping
  always_ff @(posedge core_clk) begin
    if (core_rst || count_clear) begin
      groups_sent <= 32'd0;
    end else if (group_sent) begin
      groups_sent <= groups_sent + 32'd1;
    end
  end

endmodule
