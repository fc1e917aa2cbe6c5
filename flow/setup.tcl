# Implementation setup
source $::env(FLOW_DIR)/kit.tcl

set build_dir $::env(BUILD_DIR)
set design_top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

# Define the slow and fast corners
# The standard cells come first, so that the SDC counts in ps and fF. The
# clock gates' Liberty copies leave out the clock arc's condition, as
# sign-off reads them, so that shift mode times the registers behind them.
set flow_corners {SS FF}
if {[info exists ::env(FLOW_CORNERS)]} {
    set flow_corners $::env(FLOW_CORNERS)
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    foreach lib [kit_timing_libs $corner $build_dir/liberty] {
        read_liberty -corner $corner $lib
    }
}

# Read the technology and cell views
proc read_kit_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# Set wire parasitics
# The platform's clock estimate (51 ohm/um) is that of the lower layers; the
# clock tree runs on M5 and above, so clock wires take M5's values.
proc set_wire_estimates {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Keep cells without a scan twin out of repair
proc apply_dont_use {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set_dont_use [get_lib_cells $pattern]
    }
}

# Read the constraints of the flow
# With both corners loaded, the tool gives a generated clock one source
# latency per early and late edge over both corners: at FF the late edge of
# bond_clk comes through the slow corner's divider, about 100 ps late, and at
# SS the early edge through the fast one. Once the tree is built, such a
# session leaves the paths to and from bond_clk and mask_clk out; the
# one-corner hold sessions repair them and the one-corner stage reports
# (flow/stage_report.tcl) time them. Ideal clocks have no such latency.
proc read_constraints {} {
    global flow_corners
    foreach sdc_file $::env(FLOW_SDC) {
        puts "setup: reading $sdc_file"
        read_sdc $sdc_file
    }
    set generated [get_clocks -quiet {bond_clk mask_clk}]
    set ::generated_left_out 0
    set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {$tree_built && [llength $flow_corners] > 1 && [llength $generated]} {
        set_false_path -from $generated
        set_false_path -to $generated
        set ::generated_left_out 1
        puts "setup: paths to and from bond_clk and mask_clk left out of this two-corner session"
    }
}

# Load the database of the previous stage
proc load_stage {odb_file} {
    read_db $odb_file
    set_wire_estimates
    read_constraints
    apply_dont_use
    puts "setup: loaded $odb_file"
}

# Write a stage's database
proc save_stage {odb_file} {
    write_db $odb_file
    puts "setup: wrote $odb_file"
}
