# Anchorage-CEC sign-off configuration, level cec
include = "signoff/cec.limits.toml"
design = "design.json"
patience = 4
# cfg_clk is core_clk divided by 2 in the sensor PLL, edge-aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/cec/1_synth.v"
odb = "build/cec/6_final.odb"
gds = "build/cec/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cec_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# West: the mask stream's ready output takes the inputs' 450 ps budget.
[[timing.port]]
name = ["ms_tready"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Scan shift: the tester budget is a fifth of the 10 ns shift period on every port but the clocks.
[[timing.port]]
name = ["scan_in*", "ms_tdata*", "ms_tvalid", "ms_tlast", "tg_*", "cfg_awaddr*", "cfg_awvalid", "cfg_wdata*",
        "cfg_wstrb*", "cfg_wvalid", "cfg_bready", "cfg_araddr*", "cfg_arvalid", "cfg_rready", "tag_ready"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*", "ms_tready", "cfg_awready", "cfg_wready", "cfg_bresp*", "cfg_bvalid", "cfg_arready",
        "cfg_rdata*", "cfg_rresp*", "cfg_rvalid", "cfg_irq", "mask_data*", "mask_grp*", "mask_valid", "mask_clk",
        "tag_data*", "tag_valid"]
modes = ["shift"]
output_ns = [0.0, 2.0]
