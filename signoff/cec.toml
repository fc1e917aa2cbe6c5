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
