# Scan chain stitching
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/spare_plan.tcl

load_stage $build_dir/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set report_dir $build_dir/reports

# Free the test controls
# The functional SDC holds scan_en and test_mode by case analysis; left free,
# the scan enable gets its buffer tree and the shift paths get hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]

# Find the scan flops of each clock tree
# Every functional clock reaches its registers through its own scan clock
# mux, so the clock that a flop sees names its tree. The spare flip-flops
# stay out of the chains until a metal change puts one into service.
set tree_clocks {core_clk bond_clk cfg_clk rd_clk}
set flop_count 0
foreach clock $tree_clocks {
    set flops {}
    foreach inst [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set odb_inst [sta::sta_to_db_inst $inst]
        if {[string match $spare_prefix* [$odb_inst getName]]} {
            continue
        }
        if {[string match SDF* [[$odb_inst getMaster] getName]]} {
            lappend flops $odb_inst
        }
    }
    dict set tree_flops $clock $flops
    incr flop_count [llength $flops]
    puts "scan: $clock has [llength $flops] scan flops"
}

# Find each flop's clock tree
foreach clock $tree_clocks {
    foreach inst [dict get $tree_flops $clock] {
        dict set flop_tree [$inst getName] $clock
    }
}

# List the registers and ports behind a pin, through a few gates
proc fanin_sources {iterm depth} {
    set sources {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources port:[$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend sources flop:[$inst getName]
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend sources {*}[fanin_sources $input [expr {$depth - 1}]]
                }
            }
        }
    }
    return $sources
}

# Mark the first stages of synchronizers
# A first stage samples a reset port or a register of the asynchronous
# readout clock. Its output must not reach a scan output port, or the
# synchronizer gains a second load, so no chain ends on one.
set asynchronous_clock rd_clk
set reset_ports {}
foreach port [get_ports rst_*] {
    lappend reset_ports [get_full_name $port]
}
set first_stages {}
foreach clock $tree_clocks {
    foreach inst [dict get $tree_flops $clock] {
        set first 0
        foreach source [fanin_sources [$inst findITerm D] 3] {
            lassign [split $source :] kind name
            if {$kind eq "port" && $name in $reset_ports} {
                set first 1
            } elseif {$kind eq "flop" && [dict exists $flop_tree $name]} {
                set other [dict get $flop_tree $name]
                if {$other ne $clock && $asynchronous_clock in [list $other $clock]} {
                    set first 1
                }
            }
        }
        if {$first} {
            dict set first_stages [$inst getName] 1
        }
    }
}
puts "scan: [dict size $first_stages] synchronizer first stages"

# Mark the first stages in the database, for the later reordering
foreach name [dict keys $first_stages] {
    odb::dbBoolProperty_create [$block findInst $name] synchronizer_first_stage 1
}

# Share the chains among the trees by flop count
# Each tree gets at least one chain, so no chain crosses a tree and none
# needs a lockup latch.
set chain_count [llength [get_ports {scan_in[*]}]]
set shares {}
set given 0
foreach clock $tree_clocks {
    set exact [expr {double($chain_count) * [llength [dict get $tree_flops $clock]] / $flop_count}]
    set count [expr {max(1, int($exact))}]
    dict set shares $clock $count
    dict set remainders $clock [expr {$exact - $count}]
    incr given $count
}
while {$given < $chain_count} {
    set best [lindex [lsort -real -decreasing -stride 2 -index 1 $remainders] 0]
    dict incr shares $best
    dict set remainders $best [expr {[dict get $remainders $best] - 1.0}]
    incr given
}
while {$given > $chain_count} {
    set worst [lindex [lsort -real -increasing -stride 2 -index 1 $remainders] 0]
    if {[dict get $shares $worst] > 1} {
        dict incr shares $worst -1
        incr given -1
    }
    dict set remainders $worst [expr {[dict get $remainders $worst] + 1.0}]
}

# Order a tree's flops along a serpentine of horizontal bands
# The band height balances the sweeps across the tree's area against the
# steps between neighbours within a band.
proc serpentine {flops} {
    global dbu
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set band [expr {max(0.54, sqrt(3.0 * max($width, 1.0) * max($height, 1.0) / [llength $flops]))}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach inst $flops x $xs y $ys {
        set row [expr {int(($y - $bottom) / $dbu / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Cut each tree's serpentine into its chains
set chains {}
foreach clock $tree_clocks {
    set ordered [serpentine [dict get $tree_flops $clock]]
    set count [dict get $shares $clock]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set chain [lrange $ordered $first $last]

        # Keep a first stage off the chain's end
        if {[dict exists $first_stages [[lindex $chain end] getName]]} {
            set chain [lreverse $chain]
        }
        set position [expr {[llength $chain] - 1}]
        while {[dict exists $first_stages [[lindex $chain end] getName]]} {
            incr position -1
            if {$position < 0} {
                error "scan: every flop of a $clock chain is a synchronizer first stage"
            }
            set candidate [lindex $chain $position]
            if {![dict exists $first_stages [$candidate getName]]} {
                set chain [lreplace $chain $position $position]
                lappend chain $candidate
            }
        }
        lappend chains [list $clock $chain]
    }
}

# Place a new cell near a point
proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Find the net on an output, creating it if the pin is open
proc output_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        odb::dbITerm_connect $iterm $net
    }
    return $net
}

# Stitch each chain between its ports
set buffer_master [$db findMaster $port_buffer]
unset_dont_touch [get_nets scan_in_low]
set scan_low [$block findNet scan_in_low]
set chain_report [open $report_dir/4_1_scan_chains.rpt w]
puts $chain_report [format "%-6s %-9s %7s %12s  %s" chain clock flops "wire (um)" "first ... last"]
set index 0
foreach item $chains {
    lassign $item clock chain

    # Buffer the scan input next to its pin
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set in_box [[lindex [$in_port getBPins] 0] getBBox]
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    place_near $in_buffer [$in_box xMin] [expr {[$in_box yMin] + 2 * $dbu}]
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $port_net
    }
    odb::dbITerm_connect [$in_buffer findITerm A] $port_net
    set previous [odb::dbNet_create $block scan_in_$index]
    odb::dbITerm_connect [$in_buffer findITerm Y] $previous

    # Connect each flop's scan input to the previous output
    set wire 0.0
    set last_location {}
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        odb::dbITerm_disconnect $scan_input
        odb::dbITerm_connect $scan_input $previous
        set previous [output_net [$inst findITerm QN] scan_chain_${index}_[$inst getId]]
        set location [$inst getLocation]
        if {[llength $last_location]} {
            set wire [expr {$wire + (abs([lindex $location 0] - [lindex $last_location 0]) \
                + abs([lindex $location 1] - [lindex $last_location 1])) / double($dbu)}]
        }
        set last_location $location
    }

    # Tap the last output beside its flop, so the functional net keeps its load
    set last [lindex $chain end]
    set tap [odb::dbInst_create $block $buffer_master scan_out_tap_$index]
    place_near $tap {*}[$last getLocation]
    odb::dbITerm_connect [$tap findITerm A] $previous
    set tap_net [odb::dbNet_create $block scan_out_$index]
    odb::dbITerm_connect [$tap findITerm Y] $tap_net

    # Drive the scan output port's buffer from the tap
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set port_buffer_input {}
    foreach iterm [[$out_port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer_input [[$iterm getInst] findITerm A]
        }
    }
    if {$port_buffer_input eq ""} {
        error "scan: scan_out\[$index\] has no port buffer"
    }
    set old_net [$port_buffer_input getNet]
    odb::dbITerm_disconnect $port_buffer_input
    odb::dbITerm_connect $port_buffer_input $tap_net

    # Remove the tie that held the output low
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {[[$tie getMaster] getName] eq [lindex $tie_low_cell 0]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
    }

    puts $chain_report [format "%-6d %-9s %7d %12.1f  %s ... %s" $index $clock [llength $chain] $wire \
        [[lindex $chain 0] getName] [$last getName]]
    puts [format "scan: chain %2d on %-8s %5d flops, %8.1f um between flops" $index $clock [llength $chain] $wire]
    incr index
}

# Remove the scan inputs' tie
if {[llength [$scan_low getITerms]] != 1} {
    error "scan: [expr {[llength [$scan_low getITerms]] - 1}] scan inputs are still tied low"
}
odb::dbInst_destroy [[lindex [$scan_low getITerms] 0] getInst]
odb::dbNet_destroy $scan_low

# List the synchronizer first stages
puts $chain_report "\nSynchronizer first stages, kept off chain ends:"
foreach name [lsort [dict keys $first_stages]] {
    puts $chain_report "  $name"
}
close $chain_report

# Buffer the scan enable and the long scan nets, and legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage $build_dir/4_1_scan.odb
