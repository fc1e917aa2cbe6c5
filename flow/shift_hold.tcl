# Hold repair in scan shift
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/measures.tcl
source $::env(FLOW_DIR)/stream_branch.tcl

# Time the shift mode alone
# In shift every tree takes scan_clk through its own mux, so paths between
# trees, which the functional SDC crosses as false or bounded paths, become
# same-clock hold checks; the functional repair never sees them.
set ::clock_tree_built 1
load_stage $build_dir/4_2_hold_SS.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
estimate_parasitics -placement

# List the register clock pins that a clock mux drives
# The walk passes buffers, inverters and clock gates, and skips macros.
proc mux_sinks {mux} {
    set sinks {}
    set pending [list [[$mux findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [string map {\\ {}} [$inst getName]]/CLK
            } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# Give the mean arrival of scan_clk at a list of pins, at SS
proc sink_mean {sinks arrivals} {
    set total 0.0
    set count 0
    set plain {}
    dict for {pin arrival} $arrivals {
        dict set plain [string map {\\ {}} $pin] $arrival
    }
    foreach pin $sinks {
        if {[dict exists $plain $pin]} {
            set total [expr {$total + [dict get $plain $pin]}]
            incr count
        }
    }
    if {$count < [llength $sinks] / 2} {
        error "shift: only $count of [llength $sinks] tree sinks have a scan_clk arrival"
    }
    return [expr {$total / $count}]
}

# Balance the trees on scan_clk
# In shift each tree takes scan_clk at its own mux, without the divider and
# the delay chains that place it in functional mode, so the bond and rd trees
# would clock their chains and outputs 100 to 140 ps ahead of the core tree.
# Buffers ahead of each late tree's scan input bring its mean to within
# about half a buffer of the core mean.
set muxes {}
foreach inst [$block getInsts] {
    if {[regexp {u_([a-z]+)_clkmux\.u_mux$} [$inst getName] -> tree]} {
        dict set muxes $tree $inst
    }
}
set core_sinks [mux_sinks [dict get $muxes core]]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {tree mux} $muxes {
    if {$tree eq "core"} {
        continue
    }
    set sinks [mux_sinks $mux]
    set added 0
    while {1} {
        set arrivals [clock_arrivals scan_clk SS]
        set core_mean [sink_mean $core_sinks $arrivals]
        set tree_mean [sink_mean $sinks $arrivals]
        puts [format "shift: %s tree mean %.1f ps, core mean %.1f ps, %d delay buffers" \
            $tree $tree_mean $core_mean $added]
        if {$core_mean - $tree_mean < 12.0 || $added >= 12} {
            break
        }
        lassign [$mux getLocation] x y
        insert_delay_buffer [$mux findITerm A1] $delay_master ${tree}_scan_clock_delay_$added \
            [list $x [expr {$y + round(0.27 * [[ord::get_db] getDbuPerMicron])}]]
        incr added
        detailed_placement
        estimate_parasitics -placement
    }
}

foreach corner {SS FF} {
    puts "shift: before repair, $corner hold WNS [corner_slack $corner min] ps"
}

# Repair hold at both corners
# The margin covers the placement estimate's error in the unsafe direction. On
# the run of b49d5bd, 1% of the register paths within 15 ps at FF came out more
# than 5.6 ps below this estimate once routed and extracted, and the routed ECO
# repairs what remains to its own 5 ps.
# The west stream input registers take their shift-mode hold delay at their
# pins first (flow/stream_branch.tcl)
delay_branch_registers 6
repair_timing -hold -hold_margin 6 -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {SS FF} {
    puts "shift: after repair, $corner setup WNS [corner_slack $corner max] ps, hold WNS [corner_slack $corner min] ps"
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
        > $report_dir/4_3_shift_hold_$corner.rpt
}

save_stage $build_dir/4_3_shift.odb
