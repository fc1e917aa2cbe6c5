# Store keep test: netlist, chain lengths and the SRAM macros with their clock gates
source tests/scan/scan_trace.tcl

set odb_file [setting STORE_KEEP_ODB build/cec/6_final.odb]
set work [setting STORE_KEEP_WORK build/own-checks/store_keep]
set damage [setting STORE_KEEP_DAMAGE 0]

if {![file exists $odb_file]} {
    puts "store_keep_netlist: no database $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set db [ord::get_db]
puts "store_keep_netlist: read $odb_file"

# Trace every chain
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
set lengths {}
set problems 0
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $block $index] flops inverting problem
    if {$problem ne ""} {
        puts "store_keep_netlist: chain $index broken: $problem"
        incr problems
        lappend lengths -1
    } else {
        lappend lengths [llength $flops]
    }
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
puts "store_keep_netlist: $chain_count chains, longest $longest flops, $problems broken"

# Find the clock gate ahead of a macro's clock pin
# Buffers and inverters between them are followed; returns {gate cells_between}
# or {"" description}.
proc macro_gate {iterm} {
    set net [$iterm getNet]
    set between 0
    while {1} {
        if {$net eq "NULL"} {
            return [list "" "open clock pin"]
        }
        lassign [net_driver $net] kind driver
        if {$kind eq ""} {
            return [list "" "undriven net [$net getName]"]
        }
        if {$kind eq "port"} {
            return [list "" "port [$driver getName]"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list $inst $between]
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            return [list "" "$master [$inst getName]"]
        }
        incr between
        set net [[lindex $inputs 0] getNet]
    }
}

# Find the macros and their gates
# A macro is a block master named fakeram..._WORDSxBITS; its pins are the
# models' (models/fakeram_256x64.sv, models/fakeram7_256x32.sv).
set macros {}
set unknown 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![regexp {^fakeram\d*_(\d+)x(\d+)$} [$master getName] -> words bits]} {
        puts "store_keep_netlist: block [$inst getName] of [$master getName] is no known SRAM macro"
        incr unknown
        continue
    }
    lappend macros [list [string map {\\ {}} [$inst getName]] $inst $words $bits]
}
set macros [lsort -index 0 $macros]
puts "store_keep_netlist: [llength $macros] SRAM macros, $unknown other blocks"

set gate_count 0
set damaged 0
set lines {}
set index 0
foreach macro $macros {
    lassign $macro name inst words bits
    foreach pin {clk ce_in we_in} {
        if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            puts "store_keep_netlist: $name has no connected pin $pin"
            exit 1
        }
    }
    lassign [macro_gate [$inst findITerm clk]] gate detail
    if {$gate eq ""} {
        set gate_name "none"
        puts "store_keep_netlist: $name: no clock gate ahead of clk, reaches $detail"
    } else {
        incr gate_count
        set gate_name [string map {\\ {}} [$gate getName]]
        puts "store_keep_netlist: $name: clock gate $gate_name ([[$gate getMaster] getName]),\
            $detail cells between"

        # Damaged copy: the gate's enable on the macro's ce_in net, without test_mode
        if {$damage} {
            set enable [$gate findITerm ENA]
            set ce_net [[$inst findITerm ce_in] getNet]
            if {$enable eq "NULL"} {
                puts "store_keep_netlist: $gate_name has no pin ENA"
                exit 1
            }
            if {[$enable getNet] ne "NULL"} {
                [$enable getNet] setDoNotTouch 0
                $enable disconnect
            }
            $ce_net setDoNotTouch 0
            odb::dbITerm_connect $enable $ce_net
            incr damaged
            puts "store_keep_netlist: damaged $gate_name: ENA on [string map {\\ {}} [$ce_net getName]], the ce_in net\
                of $name"
        }
    }

    # One line for the bench: index, words, bits, names and the hierarchical references
    set path "dut.\\$name "
    lappend lines "`STORE_KEEP_MACRO($index, $words, $bits, \"$name\", \"$gate_name\", ${path}.memory,\
        ${path}.clk, ${path}.ce_in, ${path}.we_in)"
    incr index
}
puts "store_keep_netlist: [llength $macros] macros, $gate_count with a clock gate, $damaged gates damaged"

# Write the bench's parameters and the macro list
file mkdir $work
set handle [open $work/store_keep.svh w]
puts $handle "localparam int CHAINS = $chain_count;"
puts $handle "localparam int TRACE_PROBLEMS = $problems;"
puts $handle "localparam int LONGEST_CHAIN = $longest;"
puts $handle "localparam int EXPECTED_LENGTH \[CHAINS\] = '{[join $lengths ", "]};"
puts $handle "localparam int MACROS = [llength $macros];"
puts $handle "localparam int OTHER_BLOCKS = $unknown;"
puts $handle "localparam int GATED_MACROS = $gate_count;"
puts $handle "localparam int DAMAGED_GATES = $damaged;"
close $handle
set handle [open $work/macros.svh w]
puts $handle [join $lines "\n"]
close $handle

write_logic_netlist $db $work/netlist.v
puts "store_keep_netlist: wrote $work/netlist.v, $work/store_keep.svh and $work/macros.svh"
exit 0
