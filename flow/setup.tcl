# Implementation setup
source $::env(FLOW_DIR)/kit.tcl

set build_dir $::env(BUILD_DIR)
set design_top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

# Define the slow and fast corners
# The standard cells come first, so that the SDC counts in ps and fF. A stage
# may load one corner alone: with both loaded, bond_clk takes the slow
# corner's latency up to its divider at the fast corner too.
set flow_corners {SS FF}
if {[info exists ::env(FLOW_CORNERS)]} {
    set flow_corners $::env(FLOW_CORNERS)
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    foreach lib [kit_cell_libs $corner $vt_flavours] {
        read_liberty -corner $corner $lib
    }
    foreach lib $macro_libs {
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
proc read_constraints {} {
    foreach sdc_file $::env(FLOW_SDC) {
        puts "setup: reading $sdc_file"
        read_sdc $sdc_file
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
