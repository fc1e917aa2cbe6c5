# Scan netlist and chain trace
source tests/scan/scan_trace.tcl

set odb_file [setting SCAN_ODB build/cec/6_final.odb]
set work [setting SCAN_WORK build/own-checks/scan]
set damage [setting SCAN_DAMAGE 0]

# Name the flow's chain list; an empty setting checks the chains by their trace alone
set chain_list build/cec/scan_chains.txt
if {[info exists ::env(SCAN_CHAIN_LIST)]} {
    set chain_list $::env(SCAN_CHAIN_LIST)
}

# Name the metal-only patch (SCAN_PATCH); without one every spare is unused, as in release 2.0
set patch_file ""
if {[info exists ::env(SCAN_PATCH)]} {
    set patch_file $::env(SCAN_PATCH)
}

# Find the pins of a flip-flop that sit on a tie-low net
proc tied_pins {inst} {
    set tied {}
    foreach pin {D SE SI} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                lappend tied $pin
            }
        }
    }
    return $tied
}

# Read the spares that the patch connects
# Only the instances of its connect statements matter here; a line that is
# none of the four statements stops the check.
set patched {}
if {$patch_file ne ""} {
    if {![file exists $patch_file]} {
        puts "scan_netlist: no patch $patch_file"
        exit 1
    }
    set handle [open $patch_file]
    foreach line [split [read $handle] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
            continue
        }
        switch -- [lindex $words 0]/[llength $words] {
            signal/3 - net/2 - move/4 {
            }
            connect/3 {
                if {![regexp {^(.+)/[^/]+$} [lindex $words 1] -> inst_name]} {
                    puts "scan_netlist: unparsed line in $patch_file: $line"
                    exit 1
                }
                dict set patched $inst_name 1
            }
            default {
                puts "scan_netlist: unparsed line in $patch_file: $line"
                exit 1
            }
        }
    }
    close $handle
    puts "scan_netlist: patch $patch_file connects [dict size $patched] instances"
} else {
    puts "scan_netlist: no patch; every spare flip-flop is unused"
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
# Sort the flip-flops
# Every flop with a scan input belongs on a chain, except the spares. A spare
# flop stays off the chains with SE and SI tied low; an unused one has D
# tied too, and one that the patch puts into service is a functional flop
# outside the chains.
set scan_flops {}
set spare_flops {}
set functional_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    if {![string match spare_* $name]} {
        dict set scan_flops $name 1
    } elseif {[dict exists $patched $name]} {
        dict set functional_flops $name 1
    } else {
        dict set spare_flops $name 1
    }
}
puts "scan_netlist: $chain_count scan ports, [dict size $scan_flops] scan flops, [dict size $functional_flops]\
    spare flops named in the patch and [dict size $spare_flops] other spare flops, to be off the chains"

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

    # Put an unused spare flop into another chain, ahead of a middle flop
    # The chain still shifts, one flop longer and inverted, so only the sort
    # of the flops can find it.
    set spare_name [lindex [lsort [dict keys $spare_flops]] 0]
    set host_chain [expr {$longest == 0 ? 1 : 0}]
    set host_flops [lindex [trace_chain $block $host_chain] 0]
    if {$spare_name eq "" || [llength $host_flops] < 2} {
        puts "scan_netlist: no unused spare flop or no second chain to damage"
        exit 1
    }
    set spare [$block findInst $spare_name]
    set host [$block findInst [lindex $host_flops [expr {[llength $host_flops] / 2}]]]
    set chain_net [[$host findITerm SI] getNet]
    set enable_net [[$host findITerm SE] getNet]
    set link_net [odb::dbNet_create $block scan_damage_link]
    $spare setDoNotTouch 0
    foreach pin {SI SE QN} {
        set iterm [$spare findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
            $iterm disconnect
        }
    }
    $chain_net setDoNotTouch 0
    [$host findITerm SI] disconnect
    odb::dbITerm_connect [$spare findITerm SI] $chain_net
    odb::dbITerm_connect [$spare findITerm SE] $enable_net
    odb::dbITerm_connect [$spare findITerm QN] $link_net
    odb::dbITerm_connect [$host findITerm SI] $link_net
    puts "scan_netlist: damaged spare $spare_name joins chain $host_chain ahead of [$host getName]"
}

# Read the flow's chain list, where there is one
set listed {}
if {$chain_list ne "" && ![file exists $chain_list]} {
    puts "scan_netlist: no chain list $chain_list"
    exit 1
}
if {$chain_list ne ""} {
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
    puts "scan_netlist: no chain list given; lengths come from the trace alone"
}

# Trace every chain
set lengths {}
set inversions {}
set problems 0
if {$chain_list ne "" && [dict size $listed] != $chain_count} {
    puts "scan_netlist: the chain list names [dict size $listed] of $chain_count chains"
    incr problems
}
set on_chains 0
set chain_of {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $block $index] flops inverting problem
    set length [llength $flops]
    foreach flop $flops {
        dict set chain_of $flop $index
    }
    if {$problem ne ""} {
        puts "scan_netlist: chain $index broken: $problem"
        incr problems
        set length -1
    } else {
        foreach flop $flops {
            incr on_chains [dict exists $scan_flops $flop]
        }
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
if {$on_chains != [dict size $scan_flops]} {
    puts "scan_netlist: [expr {[dict size $scan_flops] - $on_chains}] scan flops on no traced chain"
}

# Judge each flop against its sort
# A scan flop must be on a chain, whole or broken. A spare flop must be on
# none, with SE and SI tied; a functional one has D off its tie, an unused
# one keeps it.
set flop_problems {}
set unchained {}
dict for {name -} $scan_flops {
    if {![dict exists $chain_of $name]} {
        lappend unchained $name
    }
}
if {[llength $unchained]} {
    set shown [lrange [lsort $unchained] 0 9]
    lappend flop_problems "[llength $unchained] scan flops on no chain: [join $shown { }][expr {[llength \
        $unchained] > 10 ? " ..." : ""}]"
}
foreach {sort flops} [list functional $functional_flops unused $spare_flops] {
    dict for {name -} $flops {
        set inst [$block findInst $name]
        set tied [tied_pins $inst]
        if {[dict exists $chain_of $name]} {
            lappend flop_problems "spare flop $name on chain [dict get $chain_of $name], expected on none"
        }
        foreach pin {SE SI} {
            if {$pin ni $tied} {
                lappend flop_problems "spare flop $name: $pin not tied low"
            }
        }
        if {$sort eq "functional" && "D" in $tied} {
            lappend flop_problems "spare flop $name is named in $patch_file, but its D is still tied"
        }
        if {$sort eq "unused" && "D" ni $tied} {
            lappend flop_problems "spare flop $name has D off its tie, but [expr {$patch_file eq "" ?
                "no patch is given" : "$patch_file does not name it"}]"
        }
    }
}
dict for {name -} $patched {
    if {[$block findInst $name] eq "NULL" && [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} {
        lappend flop_problems "$patch_file names $name, which the database lacks"
    }
}
set functional_names [lsort [lmap name [dict keys $functional_flops] {
    if {"D" in [tied_pins [$block findInst $name]]} {
        continue
    }
    set name
}]]
puts "scan_netlist: functional, not in scan: [expr {[llength $functional_names] ? [join $functional_names { }] :
    "none"}]"
foreach problem $flop_problems {
    puts "scan_netlist: $problem"
}
puts "scan_netlist: [dict size $spare_flops] unused spare flops off the chains, [llength $flop_problems] flop\
    problems"

# Count the stuck-at fault sites around the patch
# The signal pins of the cells that the patch connects and of the cells that
# their outputs drive, against those of every logic cell but the unused
# spares; two faults a pin, uncollapsed.
set cone_cells {}
set driven_cells {}
dict for {name -} $patched {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    dict set cone_cells $name $inst
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set load_name [[$load getInst] getName]
            if {[$load isInputSignal] && ![dict exists $patched $load_name]} {
                dict set driven_cells $load_name [$load getInst]
            }
        }
    }
}
proc signal_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}
set cone_pins 0
foreach inst [concat [dict values $cone_cells] [dict values $driven_cells]] {
    incr cone_pins [signal_pins $inst]
}
set logic_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
            || [string match FILLER* [$master getName]]
            || ([string match spare_* [$inst getName]] && ![dict exists $patched [$inst getName]])} {
        continue
    }
    incr logic_pins [signal_pins $inst]
}
if {[dict size $cone_cells]} {
    puts "scan_netlist: fault sites: $cone_pins pins ([expr {2 * $cone_pins}] stuck-at faults) on\
        [dict size $cone_cells] patched cells and the [dict size $driven_cells] cells they drive\
        ([join [lsort [dict keys $driven_cells]] { }]), of $logic_pins pins ([expr {2 * $logic_pins}]) on the logic\
        cells"
} else {
    puts "scan_netlist: fault sites: no patched cell, $logic_pins pins ([expr {2 * $logic_pins}] stuck-at faults) on\
        the logic cells"
}

# Write the chain parameters for the bench
# Where a trace fails, the bench shifts long enough for a chain of every scan flop.
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shift_cycles [expr {($problems ? [dict size $scan_flops] : $longest) + 256}]
file mkdir $work
set handle [open $work/chains.svh w]
puts $handle "localparam int CHAINS = $chain_count;"
puts $handle "localparam int SCAN_FLOPS = [dict size $scan_flops];"
puts $handle "localparam int TRACED_FLOPS = $on_chains;"
puts $handle "localparam int TRACE_PROBLEMS = $problems;"
puts $handle "localparam int FLOP_PROBLEMS = [llength $flop_problems];"
puts $handle "localparam string FUNCTIONAL_OFF_CHAIN = \"[join $functional_names { }]\";"
puts $handle "localparam string FIRST_FLOP_PROBLEM = \"[string map {\" ' \\ {}} [lindex $flop_problems 0]]\";"
puts $handle "localparam int SHIFT_CYCLES = $shift_cycles;"
puts $handle "localparam int EXPECTED_LENGTH \[CHAINS\] = '{[join $lengths ", "]};"
puts $handle "localparam bit EXPECTED_INVERTING \[CHAINS\] = '{[join $inversions ", "]};"
close $handle

# Write the netlist without the physical cells
write_logic_netlist $db $work/netlist.v
puts "scan_netlist: wrote $work/netlist.v and $work/chains.svh"
exit 0
