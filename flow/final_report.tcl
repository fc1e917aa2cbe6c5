# Timing report of the final database
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/measures.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set report_dir $build_dir/reports

# Load one corner, as sign-off does
# With both corners in one session, a divided clock takes the slow corner's
# latency up to its divider at the fast corner too, which invents hold misses.
define_corners $corner
foreach lib [kit_timing_libs $corner $build_dir/liberty] {
    read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb

# Extract the routed wires once, then reuse the SPEF
set spef_file $build_dir/6_final.spef
if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $build_dir/6_final.odb]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
}
read_spef $spef_file

# Read the mode's SDC with the tree built
set ::clock_tree_built 1
foreach sdc_file $::env(FLOW_SDC) {
    read_sdc $sdc_file
}

# Report slack and the trees
set totals {}
foreach side {max min} {
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    lappend totals [corner_slack $corner $side] [format %.1f $total]
}
set handle [open $report_dir/6_report_${mode}_$corner.rpt w]
puts $handle "Mode $mode, corner $corner, extracted parasitics (ps)"
puts $handle [format "%10s %10s %10s %10s" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $handle [format "%10s %10s %10s %10s" {*}$totals]
puts $handle ""
set clocks {}
foreach clock {core_clk bond_clk cfg_clk rd_clk scan_clk} {
    if {[llength [get_clocks -quiet $clock]]} {
        lappend clocks $clock
    }
}
report_clock_arrivals $clocks $handle $corner
close $handle
puts [exec cat $report_dir/6_report_${mode}_$corner.rpt]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/6_report_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/6_report_${mode}_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
