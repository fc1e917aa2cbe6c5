# Anchorage-CEC sign-off configuration, level cec_1200: the 1,200 MHz grade (core_clk 0.832 ns, scan_clk 8.32 ns)
include = ["signoff/cec_1200.limits.toml", "signoff/cec_common.toml"]
design = "design_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/cec_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cec_1200_shift.sdc"]

# Scan shift: the tester budget is a fifth of the shift period on every port but the clocks.
[[timing.port]]
name = ["scan_in*", "ms_tdata*", "ms_tvalid", "ms_tlast", "tg_*", "cfg_awaddr*", "cfg_awvalid", "cfg_wdata*",
        "cfg_wstrb*", "cfg_wvalid", "cfg_bready", "cfg_araddr*", "cfg_arvalid", "cfg_rready", "tag_ready"]
modes = ["shift"]
input_ns = [0.0, 1.664]

[[timing.port]]
name = ["scan_out*", "ms_tready", "cfg_awready", "cfg_wready", "cfg_bresp*", "cfg_bvalid", "cfg_arready",
        "cfg_rdata*", "cfg_rresp*", "cfg_rvalid", "cfg_irq", "mask_data*", "mask_grp*", "mask_valid", "mask_clk",
        "tag_data*", "tag_valid"]
modes = ["shift"]
output_ns = [0.0, 1.664]

# Power on the workload at TT, the power check's total with the macros' fixed
# estimate: release 2.1's target, 25% under release 2.0's 144.6 mW (run C).
[[goal]]
figure = "power_mw"
max = 108
