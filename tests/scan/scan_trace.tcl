# Procedures shared by the scan flush and the store keep test

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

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

# Write the netlist without the physical cells
proc write_logic_netlist {db path} {
    set physical {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $path
}
