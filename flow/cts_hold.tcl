# Hold repair after the clock tree
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/measures.tcl

# Load the stage's corners
# With both corners loaded, bond_clk and mask_clk reach their pins at the
# fast corner with the slow latency up to the divider, so that session leaves
# the paths to and from them alone. Sessions with one corner loaded then
# repair those paths, which have most of a bond period of setup slack.
set ::clock_tree_built 1
load_stage $build_dir/$::env(HOLD_INPUT)
set block [ord::get_db_block]
set report_dir $build_dir/reports
set stage $::env(HOLD_OUTPUT)
unset_case_analysis [get_ports {scan_en test_mode}]
if {[llength $flow_corners] > 1} {
    set generated [get_clocks {bond_clk mask_clk}]
    set_false_path -hold -from $generated
    set_false_path -hold -to $generated
    puts "hold: paths to and from bond_clk and mask_clk left to the one-corner sessions"
}
estimate_parasitics -placement
foreach corner $flow_corners {
    puts "hold: before repair, $corner setup WNS [corner_slack $corner max] ps, hold WNS [corner_slack $corner min] ps"
}

# Repair hold, keeping the setup slack of the loaded corners
repair_timing -hold -hold_margin 5 -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner $flow_corners {
    puts "hold: after repair, $corner setup WNS [corner_slack $corner max] ps, hold WNS [corner_slack $corner min] ps"
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
        > $report_dir/[file rootname $stage]_$corner.rpt
}

# Count the hold buffers
set hold_count 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_count
    }
}
puts "hold: $hold_count hold buffers in the design"

save_stage $build_dir/$::env(HOLD_OUTPUT)
