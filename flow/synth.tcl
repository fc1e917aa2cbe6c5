# Synthesis of cec
yosys -import
source $::env(FLOW_DIR)/kit.tcl

set build_dir $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)
set rtl_files $::env(RTL_FILES)
set slow_libs [kit_cell_libs SS [lindex $vt_flavours 0]]
set all_libs [concat [kit_cell_libs SS $vt_flavours] $macro_libs]

# Read kit cells and macros as black boxes
# Every flavour is read, so that wrappers may name a kit cell of any threshold.
puts "synth: reading [llength $all_libs] Liberty files"
read_liberty -overwrite -setattr liberty_cell -lib {*}$all_libs

# Read the RTL
puts "synth: reading [llength $rtl_files] RTL files, top $top"
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Elaborate and flatten
synth -top $top -flatten -run :fine
opt -purge
puts "synth: coarse netlist flattened"

# Map generic logic without the adder map
# The kit's full-adder cells are slow at SS, so arithmetic stays in ABC's hands.
synth -top $top -noabc -run fine:check
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map flip-flops onto the primary flavour
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set slow_lib_args {}
foreach lib $slow_libs {
    lappend slow_lib_args -liberty $lib
}
dfflibmap {*}$slow_lib_args {*}$dont_use_args
opt
setundef -zero

# Map logic for the flow's core period at the slow corner
# Yosys's on-disk cache of merged libraries lost the inverters and buffers
# (ABC's &nf then stopped without a message), so ABC reads the Liberty files itself.
libcache -scl -disable
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $port_buffer"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$slow_lib_args {*}$dont_use_args \
    -constr $constraint_file -D $::env(CORE_PERIOD_PS)
puts "synth: logic mapped"

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf $port_buffer A Y
opt_clean -purge

# Check and report
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
set all_lib_args {}
foreach lib $all_libs {
    lappend all_lib_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$all_lib_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"
