# Hold repair after the clock tree
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/measures.tcl

# Load the stage's corners
# With both corners loaded, the session leaves the paths to and from bond_clk
# and mask_clk alone (flow/setup.tcl); the sessions with one corner loaded
# then repair them, and they have most of a bond period of setup slack.
set ::clock_tree_built 1
load_stage $build_dir/$::env(HOLD_INPUT)
set block [ord::get_db_block]

# Give each west stream input register a branch of its own from the port, and
# its hold delay at its pin (flow/stream_branch.tcl)
source $::env(FLOW_DIR)/stream_branch.tcl
branch_stream_registers
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
delay_branch_registers 5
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
