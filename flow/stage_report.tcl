# One-corner timing report of a stage
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/measures.tcl

# Load the stage with the tree built, one corner alone
set ::clock_tree_built 1
set stage $::env(REPORT_STAGE)
set corner [lindex $flow_corners 0]
if {[llength $flow_corners] != 1} {
    error "report: load one corner, not $flow_corners"
}
load_stage $build_dir/$stage.odb
set report_dir $build_dir/reports

# Estimate the wires from placement, or read the stage's global-route estimates
switch $::env(REPORT_PARASITICS) {
    placement {
        estimate_parasitics -placement
        set parasitics "placement estimates"
    }
    global_route {
        read_spef $build_dir/${stage}_$corner.spef
        set parasitics "global-route estimates"
    }
    default {
        error "report: unknown parasitics $::env(REPORT_PARASITICS)"
    }
}

# Report the corner with the SDC as written
set setup [corner_slack $corner max]
set hold [corner_slack $corner min]
puts "report: $stage func $corner, $parasitics, setup WNS $setup ps, hold WNS $hold ps"
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/${stage}_setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${stage}_hold_$corner.rpt
report_tns -max -digits 1
report_tns -min -digits 1
