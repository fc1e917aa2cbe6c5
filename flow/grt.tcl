# Global routing of cec
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/measures.tcl

set ::clock_tree_built 1
load_stage $build_dir/4_3_shift.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
unset_case_analysis [get_ports {scan_en test_mode}]

# Set the routing layers
# Signals use M2 to M7; clocks stay on M5 and above, where the rows' pins allow.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route, reporting the congestion
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair what the routed wires broke
# The margins cover the step from routing estimates to extracted wires. Hold
# is left to the routed ECO stage, which loads one corner at a time.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose

# Route the nets that repair changed
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_incremental.rpt

# Keep the estimates for the one-corner reports: 5_1_grt_SS.spef, 5_1_grt_FF.spef
estimate_parasitics -global_routing -spef_file $build_dir/5_1_grt.spef

# Report timing and the trees with routed wires
foreach corner $flow_corners {
    puts "grt: $corner setup WNS [corner_slack $corner max] ps, hold WNS [corner_slack $corner min] ps"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set handle [open $report_dir/5_1_grt_clocks.rpt w]
puts $handle "Clock arrivals with global-route parasitics (ps)"
report_clock_arrivals {core_clk bond_clk cfg_clk rd_clk} $handle
close $handle
report_clock_arrivals {core_clk bond_clk cfg_clk rd_clk} stdout

save_stage $build_dir/5_1_grt.odb
