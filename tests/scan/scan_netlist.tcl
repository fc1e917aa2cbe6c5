# Scan netlist and chain trace

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file [setting SCAN_ODB build/cec/6_final.odb]
set chain_list [setting SCAN_CHAIN_LIST build/cec/scan_chains.txt]
set work [setting SCAN_WORK build/own-checks/scan]
set damage [setting SCAN_DAMAGE 0]

# Find the driver of a net: {pin ITERM} or {port BTERM}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return ""
}

# Trace one chain from its output port back to its input port
# Returns {flops inverting problem}; scan flops and one-input cells are followed.
proc trace_chain {block index} {
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set net [$out_port getNet]
    set flops {}
    set inverting 0
    set seen {}
    while {1} {
        if {$net eq "NULL"} {
            return [list $flops $inverting "open net after [llength $flops] flops"]
        }
        if {[dict exists $seen [$net getName]]} {
            return [list $flops $inverting "loop at net [$net getName]"]
        }
        dict set seen [$net getName] 1
        lassign [net_driver $net] kind driver
        if {$kind eq ""} {
            return [list $flops $inverting "undriven net [$net getName]"]
        }
        if {$kind eq "port"} {
            if {[$driver getName] eq "scan_in\[$index\]"} {
                return [list [lreverse $flops] $inverting ""]
            }
            return [list $flops $inverting "reaches port [$driver getName]"]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL"} {
            lappend flops [$inst getName]
            set inverting [expr {$inverting ^ ([$driver getMTerm] eq [$master findMTerm QN])}]
            set net [$scan_input getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return [list $flops $inverting "reaches [$master getName] [$inst getName]"]
        }
        if {[regexp {^(INV|CKINV)} [$master getName]]} {
            set inverting [expr {!$inverting}]
        }
        set net [[lindex $inputs 0] getNet]
    }
}

if {![file exists $odb_file]} {
    puts "scan_netlist: no database $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set db [ord::get_db]
puts "scan_netlist: read $odb_file"

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
# Count the scan flops
# A spare flip-flop stays off the chains with its scan input tied low, until
# a metal change puts it into service; any other flop counts.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} {
        continue
    }
    set tied 0
    if {[string match spare_* [$inst getName]] && [$scan_input getNet] ne "NULL"} {
        foreach iterm [[$scan_input getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {$tied} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
puts "scan_netlist: $chain_count scan ports, $scan_flops scan flops, $spare_flops spare flops off the chains"

# Break the longest chain in a damaged copy: tie a middle flop's scan input low
if {$damage} {
    set longest -1
    set longest_flops {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set flops [lindex [trace_chain $block $index] 0]
        if {[llength $flops] > [llength $longest_flops]} {
            set longest $index
            set longest_flops $flops
        }
    }
    if {$longest < 0} {
        set victim ""
        foreach inst [$block getInsts] {
            if {[$inst findITerm SI] ne "NULL"} {
                set victim $inst
                break
            }
        }
    } else {
        set victim [$block findInst [lindex $longest_flops [expr {[llength $longest_flops] / 2}]]]
    }
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_damage_tie]
    set tie_net [odb::dbNet_create $block scan_damage_low]
    odb::dbITerm_connect [$tie findITerm L] $tie_net
    set scan_input [$victim findITerm SI]
    [$scan_input getNet] setDoNotTouch 0
    $scan_input disconnect
    odb::dbITerm_connect $scan_input $tie_net
    puts "scan_netlist: damaged chain $longest: [$victim getName]/SI tied low"
}

# Read the flow's chain list, where there is one
set listed {}
if {[file exists $chain_list]} {
    set handle [open $chain_list]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain (\d+) scan_in\[\d+\] scan_out\[\d+\] (\d+)$} $line -> index length]} {
            dict set listed $index $length
        } elseif {$line ne "" && ![regexp {^  \S+$} $line]} {
            error "scan_netlist: unparsed line in $chain_list: $line"
        }
    }
    close $handle
    puts "scan_netlist: $chain_list lists [dict size $listed] chains"
} else {
    puts "scan_netlist: no chain list $chain_list; lengths come from the trace alone"
}

# Trace every chain
set lengths {}
set inversions {}
set problems 0
if {[file exists $chain_list] && [dict size $listed] != $chain_count} {
    puts "scan_netlist: the chain list names [dict size $listed] of $chain_count chains"
    incr problems
}
set on_chains 0
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $block $index] flops inverting problem
    set length [llength $flops]
    if {$problem ne ""} {
        puts "scan_netlist: chain $index broken: $problem"
        incr problems
        set length -1
    } else {
        incr on_chains $length
        set text ""
        if {[dict exists $listed $index]} {
            set text " (chain list: [dict get $listed $index])"
            if {[dict get $listed $index] != $length} {
                puts "scan_netlist: chain $index traced $length flops, the chain list says [dict get $listed $index]"
                incr problems
            }
        }
        puts "scan_netlist: chain $index: $length flops, [expr {$inverting ? "inverting" : "not inverting"}]$text"
    }
    lappend lengths $length
    lappend inversions $inverting
}
if {$on_chains != $scan_flops} {
    puts "scan_netlist: [expr {$scan_flops - $on_chains}] scan flops on no traced chain"
}

# Write the chain parameters for the bench
# Where a trace fails, the bench shifts long enough for a chain of every scan flop.
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shift_cycles [expr {($problems ? $scan_flops : $longest) + 256}]
file mkdir $work
set handle [open $work/chains.svh w]
puts $handle "localparam int CHAINS = $chain_count;"
puts $handle "localparam int SCAN_FLOPS = $scan_flops;"
puts $handle "localparam int TRACED_FLOPS = $on_chains;"
puts $handle "localparam int TRACE_PROBLEMS = $problems;"
puts $handle "localparam int SHIFT_CYCLES = $shift_cycles;"
puts $handle "localparam int EXPECTED_LENGTH \[CHAINS\] = '{[join $lengths ", "]};"
puts $handle "localparam bit EXPECTED_INVERTING \[CHAINS\] = '{[join $inversions ", "]};"
close $handle

# Write the netlist without the physical cells
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $work/netlist.v
puts "scan_netlist: wrote $work/netlist.v and $work/chains.svh"
exit 0
