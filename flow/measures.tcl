# Clock and slack measures

# Read the arrival of a rising clock edge at each register clock pin of a clock
# The slow corner's figures are its late arrivals and the fast corner's its
# early ones. With both corners loaded, the early edge of a divided clock at
# the slow corner comes through the fast corner's divider, and the late edge
# at the fast corner through the slow one; these two figures are the clean ones.
# A side (max or min) may be named instead, for a clock that no divider makes.
proc clock_arrivals {clock corner {side ""}} {
    if {$side eq ""} {
        set side [expr {$corner eq "FF" ? "min" : "max"}]
    }
    sta::find_timing
    set found {}
    foreach pin [sta::all_registers -clock [get_clocks $clock] -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
                dict set found [get_full_name $pin] [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    return $found
}

# Read the arrival at one pin, in ps; the side as for clock_arrivals
proc pin_arrival {pin_name clock corner {side ""}} {
    if {$side eq ""} {
        set side [expr {$corner eq "FF" ? "min" : "max"}]
    }
    sta::find_timing
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
            set arrival [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return $arrival
}

# Find the register that divides a generated clock
# The walk runs back from the clock's source pin through buffers and inverters.
proc clock_divider {clock} {
    set stage [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks $clock] sources]]]
    while {![[$stage getMaster] isSequential]} {
        foreach iterm [$stage getITerms] {
            if {[$iterm isInputSignal]} {
                set input_net [$iterm getNet]
            }
        }
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set stage [$iterm getInst]
            }
        }
    }
    return $stage
}

# Sort a clock's sinks into registers, SRAMs and the bond clock's divider
proc sink_groups {arrivals} {
    set divider ""
    if {[llength [get_clocks -quiet bond_clk]]} {
        set divider [[clock_divider bond_clk] getName]/CLK
    }
    set groups [dict create registers {} srams {} divider {}]
    dict for {pin time} $arrivals {
        set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
        if {$pin eq $divider} {
            dict lappend groups divider $time
        } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
            dict lappend groups srams $time
        } else {
            dict lappend groups registers $time
        }
    }
    return $groups
}

# Give the count, minimum, mean and maximum of a list
proc spread {values} {
    if {![llength $values]} {
        return {0 0 0 0}
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Print insertion and skew of each clock at both corners
proc report_clock_arrivals {clocks handle {corners {SS FF}}} {
    puts $handle [format "%-9s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
    foreach clock $clocks {
        foreach corner $corners {
            dict for {group values} [sink_groups [clock_arrivals $clock $corner]] {
                if {![llength $values]} {
                    continue
                }
                lassign [spread $values] count low mean high
                puts $handle [format "%-9s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f" \
                    $clock $corner $group $count $low $mean $high [expr {$high - $low}]]
            }
        }
    }
}

# Give the worst slack of one corner, in ps
# A two-corner session says that it leaves the generated clocks' paths out.
proc corner_slack {corner side} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack]
    if {![llength $paths]} {
        return "none"
    }
    set slack [format %.1f [get_property [lindex $paths 0] slack]]
    if {[info exists ::generated_left_out] && $::generated_left_out} {
        append slack " (without bond_clk and mask_clk)"
    }
    return $slack
}

# Put a delay buffer ahead of an input pin
# The buffer takes the pin's net and drives the pin through a new clock net,
# named apart from the cell, since a netlist reader rejects a cell and a wire
# of one name.
proc insert_delay_buffer {iterm master name location} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block ${name}_net]
    $delay_net setSigType CLOCK
    odb::dbITerm_disconnect $iterm
    odb::dbITerm_connect [$buffer findITerm A] $net
    odb::dbITerm_connect [$buffer findITerm Y] $delay_net
    odb::dbITerm_connect $iterm $delay_net
    return $buffer
}
