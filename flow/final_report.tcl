# Timing report of the final database
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/measures.tcl

set ::clock_tree_built 1
set mode $::env(REPORT_MODE)
load_stage $build_dir/6_final.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Extract the routed wires and annotate both corners
# The kit has one set of extraction rules, so both corners take the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/6_final.spef
}

# Read the SDC again, now that the tree is measured with extracted wires
read_constraints

# Report slack by corner
set handle [open $report_dir/6_report_$mode.rpt w]
puts $handle "Mode $mode, extracted parasitics (ps)"
puts $handle [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {SS FF} {
    set totals {}
    foreach side {max min} {
        set total 0.0
        foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
        }
        lappend totals [corner_slack $corner $side] [format %.1f $total]
    }
    puts $handle [format "%-6s %10s %10s %10s %10s" $corner {*}$totals]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 \
        > $report_dir/6_report_${mode}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
        > $report_dir/6_report_${mode}_hold_$corner.rpt
}

# Report the clock trees
set clocks {}
foreach clock {core_clk bond_clk cfg_clk rd_clk scan_clk} {
    if {[llength [get_clocks -quiet $clock]]} {
        lappend clocks $clock
    }
}
puts $handle ""
report_clock_arrivals $clocks $handle
close $handle
puts [exec cat $report_dir/6_report_$mode.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators
