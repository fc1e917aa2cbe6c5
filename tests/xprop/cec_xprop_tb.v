// Four-state reset check
`timescale 1ns/1ps
module cec_xprop_tb;
    reg core_clk = 0;
    reg cfg_clk = 0;
    reg rd_clk = 0;
    reg scan_clk = 0;
    reg rst_core_n = 0;
    reg rst_cfg_n = 0;
    reg rst_rd_n = 0;
    reg [63:0] ms_tdata = 0;
    reg ms_tvalid = 0;
    reg ms_tlast = 0;
    reg tg_sof = 0;
    reg tg_grp = 0;
    reg [11:0] cfg_awaddr = 0;
    reg cfg_awvalid = 0;
    reg [31:0] cfg_wdata = 0;
    reg [3:0] cfg_wstrb = 0;
    reg cfg_wvalid = 0;
    reg cfg_bready = 0;
    reg [11:0] cfg_araddr = 0;
    reg cfg_arvalid = 0;
    reg cfg_rready = 0;
    reg tag_ready = 0;
    reg [15:0] scan_in = 0;
    reg scan_en = 0;
    reg test_mode = 0;
    wire ms_tready;
    wire cfg_awready;
    wire cfg_wready;
    wire [1:0] cfg_bresp;
    wire cfg_bvalid;
    wire cfg_arready;
    wire [31:0] cfg_rdata;
    wire [1:0] cfg_rresp;
    wire cfg_rvalid;
    wire cfg_irq;
    wire [255:0] mask_data;
    wire [9:0] mask_grp;
    wire mask_valid;
    wire mask_clk;
    wire [63:0] tag_data;
    wire tag_valid;
    wire [15:0] scan_out;
    integer cycle;
    integer errors;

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

    // Clocks: core 1.0 ns, cfg 2.0 ns edge-aligned, rd 2.5 ns
    always #0.5 core_clk = ~core_clk;
    always #1.0 cfg_clk = ~cfg_clk;
    always #1.25 rd_clk = ~rd_clk;

    // Check every control output for X or Z
    task check_controls;
        begin
            if (^{ms_tready, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq,
                  mask_valid, mask_clk, tag_valid} === 1'bx) begin
                $display("XPROP FAIL cycle %0d: ms_tready=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b irq=%b mask_valid=%b mask_clk=%b tag_valid=%b",
                         cycle, ms_tready, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq,
                         mask_valid, mask_clk, tag_valid);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        errors = 0;
        $display("xprop: resets held for 64 core cycles, controls checked from cycle 40");
        for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (cycle >= 40)
                check_controls;
        end
        rst_core_n = 1;
        rst_cfg_n = 1;
        rst_rd_n = 1;
        $display("xprop: resets released, checking control outputs for 200 core cycles");
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge core_clk);
            check_controls;
        end
        if (errors == 0)
            $display("XPROP PASS");
        else
            $display("XPROP FAIL %0d cycles with an unknown control output", errors);
        $finish;
    end
endmodule
