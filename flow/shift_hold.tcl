# Hold repair in scan shift
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/measures.tcl

# Time the shift mode alone
# In shift every tree takes scan_clk through its own mux, so paths between
# trees, which the functional SDC crosses as false or bounded paths, become
# same-clock hold checks; the functional repair never sees them.
set ::clock_tree_built 1
load_stage $build_dir/4_2_cts.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
estimate_parasitics -placement
foreach corner {SS FF} {
    puts "shift: before repair, $corner hold WNS [corner_slack $corner min] ps"
}

# Repair hold at both corners
repair_timing -hold -hold_margin 10 -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {SS FF} {
    puts "shift: after repair, $corner setup WNS [corner_slack $corner max] ps, hold WNS [corner_slack $corner min] ps"
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
        > $report_dir/4_3_shift_hold_$corner.rpt
}

save_stage $build_dir/4_3_shift.odb
