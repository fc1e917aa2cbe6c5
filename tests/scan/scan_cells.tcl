# Cell models from the kit's Liberty
yosys -import

set work $::env(SCAN_WORK)
source flow/kit.tcl

# Read every flavour's cells; the function is the same at every corner
foreach lib [kit_cell_libs SS $vt_flavours] {
    read_liberty -ignore_miss_func $lib
}

# Drop the cells that models/asap7_cells.sv describes, the clock gate among them
# Liberty gives the clock gate no function, so its model comes from there.
set handle [open models/asap7_cells.sv]
set own {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^module\s+(\w+)} $line -> name]} {
        lappend own $name
    }
}
close $handle
foreach name $own {
    delete $name
}

write_verilog -noattr $work/cells.v
log "scan_cells: wrote $work/cells.v without [llength $own] cells from models/asap7_cells.sv"
