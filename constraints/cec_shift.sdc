# Anchorage-CEC scan shift mode
# Units: ps and fF, as the asap7 Liberty files use.

source /opt/signoff/sdc.tcl

# Shift period in ps: ten core periods, as the bench drives scan_clk; 10,000 for the
# 1,000 MHz grade. constraints/cec_1200_shift.sdc sets cec_core_period to 832 and reads
# this file. The tester budget on every port is a fifth of the shift period.
if {[info exists ::cec_core_period]} {
    set shift_period [expr {10 * $::cec_core_period}]
} else {
    set shift_period 10000
}
set tester_budget [expr {$shift_period / 5}]

# Select scan_clk in every clock mux and hold the chains in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan clock
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]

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

# Scan ports, south; the tester budget is a fifth of the shift period
set scan_io [at_mean_arrival scan_clk]
set_input_delay {*}$scan_io -max $tester_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_io -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_io -max $tester_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_io -min 0 [get_ports {scan_out[*]}]

# Functional ports keep the same tester budget against scan_clk, so that no port is left untimed
set functional_inputs [get_ports {ms_tdata[*] ms_tvalid ms_tlast tg_sof tg_grp cfg_awaddr[*] cfg_awvalid
    cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready tag_ready}]
set functional_outputs [get_ports {ms_tready cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready
    cfg_rdata[*] cfg_rresp[*] cfg_rvalid cfg_irq mask_data[*] mask_grp[*] mask_valid mask_clk tag_data[*] tag_valid}]
set_input_delay {*}$scan_io -max $tester_budget $functional_inputs
set_input_delay {*}$scan_io -min 0 $functional_inputs
set_output_delay {*}$scan_io -max $tester_budget $functional_outputs
set_output_delay {*}$scan_io -min 0 $functional_outputs

# Bound the reset inputs; test_mode holds the synchronized resets inactive in this mode
set_max_delay $tester_budget -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n rst_rd_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_rd_n}]
