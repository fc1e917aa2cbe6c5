# Detailed routing of cec
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/measures.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_1_grt.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
unset_case_analysis [get_ports {scan_en test_mode}]

# Fill the rows with decaps and fillers ahead of the router
# The decaps' first-metal shapes must be in place before routing, or the
# router's pin patches can come too close to them. Fillers close the gaps
# narrower than the smallest decap. Each threshold flavour has its own, so
# that the implant matches the neighbours.
set fill_cells {}
foreach flavour $vt_flavours {
    foreach width {10 6 4 2 1} {
        lappend fill_cells DECAPx${width}_ASAP7_75t_$flavour
    }
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose

# Route
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
    -output_drc $report_dir/5_2_route_drc.rpt -verbose 1

save_stage $build_dir/5_2_route.odb
