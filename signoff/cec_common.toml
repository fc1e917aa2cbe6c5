# Anchorage-CEC sign-off configuration: what levels cec and cec_1200 share
# signoff/cec.toml (1.0 GHz) and signoff/cec_1200.toml (1.2 GHz) include this file beside
# their locked limits; both judge the same database, built by the flow at the 1.2 GHz grade.
patience = 4
# cfg_clk is core_clk divided by 2 in the sensor PLL, edge-aligned
related_clocks = [["core_clk", "cfg_clk"]]

# The synthesized netlist and the routed database of the flow (Makefile)
[files]
synth = "build/cec/1_synth.v"
odb = "build/cec/6_final.odb"
gds = "build/cec/6_final.gds"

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
from = ["u_tag_fifo.g_word*.stored"]
reason = "FIFO words, each behind its write clock gate, read only under the synchronized write pointer"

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
