# Mask bus side delay trim

# The side delay chains were sized on placement estimates of their own nets
# (flow/eco_bus.tcl); this pass times the routed, extracted result and sets
# the threshold flavour of each chain's buffers so that the launch spread at
# the ports is least. The flavours of a cell share its footprint and pins, so
# the chains keep their routed wires and nothing is placed or routed again.

# Read each port's worst arrival, in ps
proc port_window {ports delay} {
    set arrivals {}
    foreach port $ports {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
        if {$path eq ""} {
            error "$::bus_tag no $delay path to $port"
        }
        dict set arrivals $port [get_property [lindex [get_property $path points] end] arrival]
    }
    return $arrivals
}

# Read the forwarded clock's rising edge at its port, in ps
proc forwarded_edge {delay} {
    sta::find_timing
    set vertex [lindex [[sta::get_port_pin [get_ports mask_clk]] vertices] 0]
    set paths [$vertex path_iterator rise $delay]
    set latency ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ mask_clk \^ \(clock prop\)} [$path tag]]} {
            set latency [expr {([$path arrival] - [[sta::find_clock mask_clk] time rise]) * 1e12}]
        }
    }
    $paths finish
    if {$latency eq ""} {
        error "$::bus_tag no $delay arrival of mask_clk at its port"
    }
    return $latency
}

# Spread of a set of arrivals with one port's replaced, in ps
proc spread_with {arrivals port value clock} {
    dict set arrivals $port $value
    set values [concat [dict values $arrivals] [list $clock]]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Find the side delay chains by name
set chains {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_side_delay_[0-9]+$} [$inst getName] -> key]} {
        dict lappend chains $key $inst
    }
}
if {![dict size $chains]} {
    puts "$bus_tag no side delay buffers, nothing to trim"
    return
}

# Time the bus once, early and late
set late [port_window $bus_ports max]
set early [port_window $bus_ports min]
set clock_late [forwarded_edge max]
set clock_early [forwarded_edge min]

dict for {key buffers} $chains {
    set port ""
    foreach candidate $bus_ports {
        if {[string map {[ _ ] {}} $candidate] eq $key} {
            set port $candidate
        }
    }
    if {$port eq ""} {
        error "$bus_tag side delay chain $key drives no bus port"
    }
    set originals [lmap inst $buffers {[$inst getMaster] getName}]
    set count [llength $buffers]
    set start_late [spread_with $late $port [dict get $late $port] $clock_late]
    set start_early [spread_with $early $port [dict get $early $port] $clock_early]

    # Try every count of SLVT, LVT and RVT buffers on the chain
    set best ""
    for {set fast 0} {$fast <= $count} {incr fast} {
        for {set slow 0} {$fast + $slow <= $count} {incr slow} {
            set mix {}
            for {set index 0} {$index < $count} {incr index} {
                if {$index < $fast} {
                    lappend mix SL
                } elseif {$index < $fast + $slow} {
                    lappend mix R
                } else {
                    lappend mix L
                }
            }
            set swaps 0
            foreach inst $buffers original $originals flavour $mix {
                regsub {_ASAP7_75t_(L|R|SL)$} $original _ASAP7_75t_$flavour master_name
                $inst swapMaster [$db findMaster $master_name]
                incr swaps [expr {$master_name ne $original}]
            }
            set port_late [lindex [dict values [port_window [list $port] max]] 0]
            set port_early [lindex [dict values [port_window [list $port] min]] 0]
            set spread_late [spread_with $late $port $port_late $clock_late]
            set spread_early [spread_with $early $port $port_early $clock_early]
            set worst [expr {max($spread_late, $spread_early)}]
            set rank [list [expr {round($worst * 10)}] $swaps]
            if {$best eq "" || [lindex $rank 0] < [lindex $best 0 0]
                    || ([lindex $rank 0] == [lindex $best 0 0] && $swaps < [lindex $best 0 1])} {
                set best [list $rank $mix $spread_late $spread_early $port_late $port_early]
            }
        }
    }

    # Keep the best mix
    lassign $best - mix spread_late spread_early port_late port_early
    foreach inst $buffers original $originals flavour $mix {
        regsub {_ASAP7_75t_(L|R|SL)$} $original _ASAP7_75t_$flavour master_name
        $inst swapMaster [$db findMaster $master_name]
        if {$master_name ne $original} {
            puts "$bus_tag [$inst getName] $original -> $master_name"
        }
    }
    puts [format "%s %s: %d side delay buffers, launch spread at the ports late %.1f -> %.1f ps, early %.1f -> %.1f ps (port %.1f / %.1f ps late / early)" \
        $bus_tag $port $count $start_late $spread_late $start_early $spread_early $port_late $port_early]
}
