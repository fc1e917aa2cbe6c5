# Anchorage-CEC functional mode
# Units: ps and fF, as the asap7 Liberty files use.

source /opt/signoff/sdc.tcl

# Core clock period in ps: 1000 for the 1,000 MHz grade (level cec). The 1,200 MHz
# grade's file, constraints/cec_1200_func.sdc, sets cec_core_period to 832 and reads
# this file. cfg_clk is exactly twice the core period, bond_clk and mask_clk four times.
if {[info exists ::cec_core_period]} {
    set core_period $::cec_core_period
} else {
    set core_period 1000
}

# Hold the test controls at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core and register clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period [expr {2 * $core_period}] [get_ports cfg_clk]

# Bond clock from the divide-by-4 register; defined on the buffer after it, not on the register output
create_generated_clock -name bond_clk -source [get_ports core_clk] -divide_by 4 \
    [get_pins {u_bond.u_clkdiv.u_clkbuf/Y}]

# Forwarded mask clock: rises three core cycles after each bond_clk launch
create_generated_clock -name mask_clk -source [get_ports core_clk] -edges {7 11 15} [get_ports mask_clk]

# Readout clock, asynchronous to the rest
create_clock -name rd_clk -period 2500 [get_ports rd_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Widen the macros' derate to 10%, since their view is typical only; checks grow both ways
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Mask stream, west
set core_io [at_mean_arrival core_clk]
set_input_delay {*}$core_io -max 450 [get_ports {ms_tdata[*] ms_tvalid ms_tlast}]
set_input_delay {*}$core_io -min 0 [get_ports {ms_tdata[*] ms_tvalid ms_tlast}]
set_output_delay {*}$core_io -max 450 [get_ports ms_tready]
set_output_delay {*}$core_io -min 0 [get_ports ms_tready]

# Timing strobes, west
set_input_delay {*}$core_io -max 550 [get_ports {tg_sof tg_grp}]
set_input_delay {*}$core_io -min 0 [get_ports {tg_sof tg_grp}]

# AXI4-Lite, south
set cfg_io [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready
    cfg_araddr[*] cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*]
    cfg_rresp[*] cfg_rvalid cfg_irq}]
set_input_delay {*}$cfg_io -max 1000 $cfg_inputs
set_input_delay {*}$cfg_io -min 0 $cfg_inputs
set_output_delay {*}$cfg_io -max 1000 $cfg_outputs
set_output_delay {*}$cfg_io -min 0 $cfg_outputs

# Mask bus, north, against the forwarded clock at its pin
set mask_outputs [get_ports {mask_data[*] mask_grp[*] mask_valid}]
set_output_delay -clock mask_clk -max 1600 $mask_outputs
set_output_delay -clock mask_clk -min -500 $mask_outputs

# Time mask_valid's idle gate as the bond registers are timed
# u_bond.bus_idle is a core_clk register that changes only on the core edge that is also a bond_clk launch
# edge, or while the divider is stopped (assertion bus_idle_on_launch in cec_bond_tx). Its change reaches
# mask_valid three core cycles before the capturing mask_clk edge and one core cycle after the previous one.
set_multicycle_path -setup 3 -start -from [get_pins {u_bond.bus_idle*/CLK}] -to [get_ports mask_valid]
set_multicycle_path -hold 3 -start -from [get_pins {u_bond.bus_idle*/CLK}] -to [get_ports mask_valid]

# Tag stream, east
set rd_io [at_mean_arrival rd_clk]
set_output_delay {*}$rd_io -max 1000 [get_ports {tag_data[*] tag_valid}]
set_output_delay {*}$rd_io -min 0 [get_ports {tag_data[*] tag_valid}]
set_input_delay {*}$rd_io -max 1100 [get_ports tag_ready]
set_input_delay {*}$rd_io -min 0 [get_ports tag_ready]

# Scan ports, south; static in this mode, timed with the mask stream's budget
# The chains are shared among the trees in the order core, bond, cfg, rd
# (flow/scan_stitch.tcl), one chain each for the last three, so the ports of
# each chain are timed on the clock of its registers.
set chain_count [llength [get_ports {scan_in[*]}]]
set chain_clocks {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    switch [expr {$chain_count - 1 - $chain}] {
        0 {lappend chain_clocks rd_clk}
        1 {lappend chain_clocks cfg_clk}
        2 {lappend chain_clocks bond_clk}
        default {lappend chain_clocks core_clk}
    }
}
foreach clock {core_clk bond_clk cfg_clk rd_clk} {
    set scan_inputs {}
    set scan_outputs {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {[lindex $chain_clocks $chain] eq $clock} {
            lappend scan_inputs "scan_in\[$chain\]"
            lappend scan_outputs "scan_out\[$chain\]"
        }
    }
    set scan_io [at_mean_arrival $clock]
    set_input_delay {*}$scan_io -max 450 [get_ports $scan_inputs]
    set_input_delay {*}$scan_io -min 0 [get_ports $scan_inputs]
    set_output_delay {*}$scan_io -max 450 [get_ports $scan_outputs]
    set_output_delay {*}$scan_io -min 0 [get_ports $scan_outputs]
}

# Bound the asynchronous reset inputs to one core period; each enters a two-stage synchronizer, so hold is
# not checked
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n rst_rd_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_rd_n}]

# Bound the tag FIFO crossings to one core period, the write pointer's shortest step; Gray pointers and reset
# handshakes pass synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rd_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rd_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rd_clk]
set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks core_clk]
