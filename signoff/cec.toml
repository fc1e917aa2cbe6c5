# Anchorage-CEC sign-off configuration, level cec
include = "signoff/cec.limits.toml"
design = "design.json"
patience = 4
# cfg_clk is core_clk divided by 2 in the sensor PLL, edge-aligned
related_clocks = [["core_clk", "cfg_clk"]]

# Release 1.2 is release 1.1's database with a change in metal alone
[vars]
final = "build/metal_eco/6_final"
base = "build/base_1_1/build/cec/6_final"

# The synthesized netlist of the changed RTL, for equiv
[files]
synth = "build/cec/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# Cells, their places, the clock tree, ports and outline of release 1.1. No layer is held here: a new V1 via's
# landing on an M1 pin counts as an M1 change, so make mask-compare holds M1 and the layers under it.
[frozen]
start = "$base.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "TAG_DROPS counts groups with dropped tags (doc/interface.rst); the change is built from release 1.1's spare cells"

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

# Scan ports in functional mode: static, timed with the mask stream's 450 ps budget on core_clk.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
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

# Scan chains and their ports are stitched in the layout; shift mode is checked by the scan flush test.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Reset ports, each into a two-stage synchronizer in every domain that it resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_rd_n"]
modes = ["func"]
reason = "asynchronous reset inputs, assertion and release synchronized in each domain"

# Tag FIFO between core_clk and rd_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tag_fifo.u_write_gray_sync.d", "u_tag_fifo.u_write_request_sync.d", "u_tag_fifo.u_write_ack_sync.d",
        "u_tag_fifo.read_gray", "u_tag_fifo.read_request", "u_tag_fifo.read_ack"]
reason = "Gray-coded pointers and the two-sided reset handshake"

[[crossing]]
scheme = "qualified"
from = ["u_tag_fifo.words"]
reason = "FIFO words, read only under the synchronized write pointer"

# AXI4-Lite: every register field lies in bits 4:0, so the other data bits and their byte strobes are not read
[[allow]]
what = "unread_input"
names = ["cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
         "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "no register has a field above bit 4 (doc/interface.rst, Registers)"

# AXI4-Lite responses are OKAY (00) or SLVERR (10), so bit 0 is always 0
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR"
