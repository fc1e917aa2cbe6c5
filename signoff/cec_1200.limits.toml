# Anchorage-CEC, level cec at the 1,200 MHz grade: the limits that the specification fixes.
# The same block, outline and targets as level cec, with the core clock at 1.2 GHz and the
# clocks that are derived from it scaled with it. The implementation's configuration,
# signoff/cec_1200.toml, includes this file and adds design, files, modes (func, shift),
# macros, crossings and the power workload.

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 50,000 placed instances.
cells = 100000

[limits]
# Static IR drop: 3% of the supply on each rail.
ir_drop_pct = 3

[routing]
# Routing on M1 to M7, supply straps included.
top_layer = "M7"
top_supply_layer = "M7"

[power]
# Macro power: the estimates of 3 mW per 256x64 macro and 1.5 mW per 256x32 macro hold
# at the 1.0 GHz core clock; a macro's energy per access is fixed, so they scale with the
# clock to 3.6 mW and 1.8 mW at 1.2 GHz.
macro_mw.fakeram_256x64 = 3.6
macro_mw.fakeram7_256x32 = 1.8

# Clocks. Setup uncertainty 30 ps, hold uncertainty 8 ps, in every mode.
# core_clk 1.2 GHz; cfg_clk 600 MHz (2:1, edge-aligned); bond_clk and mask_clk
# 300 MHz (4:1); rd_clk 400 MHz, asynchronous and unchanged; scan_clk 100 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "bond_clk"
modes = ["func"]
period_ns = 3.3333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mask_clk"
modes = ["func"]
period_ns = 3.3333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rd_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Ports, functional mode. The budgets are those of the neighbouring dies and chips, in
# ns, unchanged from level cec. Inputs and outputs count from the mean clock arrival
# at the registers, except the mask bus, which counts from the forwarded clock at its pin.

# West: mask stream, 450 ps input delay on core_clk.
[[timing.port]]
name = ["ms_tdata*", "ms_tvalid", "ms_tlast"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# West: timing strobes, 550 ps input delay on core_clk.
[[timing.port]]
name = ["tg_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# South: AXI4-Lite on cfg_clk, 1.0 ns input and output delay.
[[timing.port]]
name = ["cfg_aw*", "cfg_w*", "cfg_b*", "cfg_ar*", "cfg_r*", "cfg_irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# North: mask bus to the pixel-die bonds. Data valid 1.6 ns before to 0.5 ns after
# the forwarded mask_clk edge at the ports.
[[timing.port]]
name = ["mask_data*", "mask_grp*", "mask_valid"]
modes = ["func"]
output_ns = [-0.5, 1.6]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# East: tag stream on rd_clk, 1.0 ns output delay, 1.1 ns input delay on ready.
[[timing.port]]
name = ["tag_data*", "tag_valid"]
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["tag_ready"]
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every other port, clocks, resets and scan ports included, in every mode: the same
# driver and load.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput: one four-row group per 48 core cycles (40 ns at 1.2 GHz), from the workload
# run's line 'FIGURE group_cycles N'.
[[goal]]
figure = "bench_group_cycles"
max = 48

# Latency from strobe to first beat: 12 core cycles at most, from the line
# 'FIGURE strobe_latency_cycles N'.
[[goal]]
figure = "bench_strobe_latency_cycles"
max = 12

# The grade is built on level cec's outline, fixed at its RTL freeze: a 194.994 x
# 162.540 um core and a 199.314 x 166.860 um die (33,257.5 um2).
[[goal]]
figure = "die_area_um2"
min = 33257
max = 33258
