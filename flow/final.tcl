# Final database of cec
source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/5_3_eco.odb
set block [ord::get_db_block]

# Connect the supplies of every cell
global_connect

# Check placement and the supply nets
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, a DEF and the LEF list for the GDS and the picture
save_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def
set handle [open $build_dir/6_final.lefs w]
puts $handle [join [concat $tech_lef $cell_lefs $macro_lefs] "\n"]
close $handle
