# Mask bus launch alignment

set bus_tag "eco bus:"
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set side_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Give the instance that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# List a port's stage from its port buffer back to its register
# At a gate with two inputs the walk takes the input that an inverter or a
# buffer drives, which leads to the bus register rather than the idle flag.
proc port_stage {port_name} {
    global block
    set net [[$block findBTerm $port_name] getNet]
    set stage {}
    while {[set inst [net_driver $net]] ne ""} {
        lappend stage $inst
        if {[[$inst getMaster] isSequential] || [llength $stage] > 4} {
            break
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [net_driver [$iterm getNet]]
            if {$driver eq ""} {
                continue
            }
            set name [[$driver getMaster] getName]
            if {$next eq "" || [regexp {^(INV|BUF)} $name]} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    if {![[[lindex $stage end] getMaster] isSequential]} {
        error "$::bus_tag no register behind $port_name"
    }
    return $stage
}

# Move every load of a stage net but the next cell behind a new buffer
# Each bit's register and inverter also drive a scan input and the enable's
# feedback gate, some of them 20 to 40 um away, which spread the bits over
# 80 ps at SS; the bus must leave within 60 ps, forwarded clock included.
proc isolate {net keep name} {
    global block side_buffer
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $keep} {
            lappend others $iterm
        }
    }
    if {![llength $others]} {
        return 0
    }
    set driver [net_driver $net]
    set buffer [odb::dbInst_create $block $side_buffer ${name}_side_buffer]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set side_net [odb::dbNet_create $block ${name}_side]
    foreach iterm $others {
        odb::dbITerm_disconnect $iterm
        odb::dbITerm_connect $iterm $side_net
    }
    odb::dbITerm_connect [$buffer findITerm A] $net
    odb::dbITerm_connect [$buffer findITerm Y] $side_net
    return 1
}

# Read the max arrival at each bus port, in ps
proc port_arrivals {ports} {
    set arrivals {}
    foreach port $ports {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
        dict set arrivals $port [get_property [lindex [get_property $path points] end] arrival]
    }
    return $arrivals
}

# Read the forwarded clock's max latency at its port, in ps
proc forwarded_latency {} {
    sta::find_timing
    set vertex [lindex [[sta::get_port_pin [get_ports mask_clk]] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latency ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ mask_clk \^ \(clock prop\)} [$path tag]]} {
            set latency [expr {([$path arrival] - [[sta::find_clock mask_clk] time rise]) * 1e12}]
        }
    }
    $paths finish
    if {$latency eq ""} {
        error "$::bus_tag no arrival of mask_clk at its port"
    }
    return $latency
}

# Report the spread over the bus and the forwarded clock
proc bus_spread {ports label} {
    set arrivals [port_arrivals $ports]
    set values [lsort -real [dict values $arrivals]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set clock [forwarded_latency]
    set low [expr {min([lindex $values 0], $clock)}]
    set high [expr {max([lindex $values end], $clock)}]
    puts [format "%s %s: data %.1f to %.1f ps (mean %.1f), mask_clk %.1f ps, spread %.1f ps" \
        $::bus_tag $label [lindex $values 0] [lindex $values end] $mean $clock [expr {$high - $low}]]
    return [list $mean $clock]
}

set bus_ports {}
foreach port [get_ports {mask_data[*] mask_grp[*] mask_valid}] {
    lappend bus_ports [get_full_name $port]
}
bus_spread $bus_ports before

# Isolate each port stage and put the valid bit's stage on SLVT
# mask_valid passes one gate more than the data bits; SLVT on its four cells
# takes back most of that gate's delay.
set isolated 0
foreach port $bus_ports {
    set stage [port_stage $port]
    set name [string map {[ _ ] {}} $port]
    for {set index 1} {$index < [llength $stage]} {incr index} {
        set driver [lindex $stage $index]
        set keep [lindex $stage [expr {$index - 1}]]
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr isolated [isolate [$iterm getNet] $keep ${name}_stage_$index]
            }
        }
    }
    if {$port eq "mask_valid"} {
        foreach inst $stage {
            set master_name [[$inst getMaster] getName]
            if {[regsub {_ASAP7_75t_(L|R)$} $master_name _ASAP7_75t_SL fast_name]} {
                $inst swapMaster [$db findMaster $fast_name]
            }
        }
    }
}
puts "$bus_tag $isolated stage nets isolated"
bus_spread $bus_ports "after isolation"

# Delay the forwarded clock's register to the bus median
# The session does not time a clock path again once a buffer is put into it,
# so the number of buffers is taken once from the lag after isolation, at
# 16 ps for each buffer on a clock pin (BUFx2, LVT, at SS). The isolated nets
# keep their old wires here, so the lag is read at the median bit.
set arrivals [lsort -real [dict values [port_arrivals $bus_ports]]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set lag [expr {$median - [forwarded_latency]}]
set count [expr {max(0, min(8, int(round($lag / 16.0))))}]
puts [format "%s mask_clk %.1f ps ahead of the bus median %.1f ps, %d delay buffers" $bus_tag $lag $median $count]
set mask_clock_register [lindex [port_stage mask_clk] end]
for {set added 0} {$added < $count} {incr added} {
    insert_delay_buffer [$mask_clock_register findITerm CLK] $side_buffer mask_clock_eco_delay_$added \
        [$mask_clock_register getLocation]
}
