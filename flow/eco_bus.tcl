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
# At a gate with two inputs the walk takes the input through which a path
# launched by bond_clk reaches the port, which leads to the bus register
# rather than to the idle flag, a core_clk register. Where no input carries
# such a path (the forwarded clock's stage), it takes the input that an
# inverter or a buffer drives. The inverter rule alone took the idle flag on
# the netlist of df58504, whose placement had put a buffer on that input.
proc port_stage {port_name} {
    global block
    set net [[$block findBTerm $port_name] getNet]
    set stage {}
    while {[set inst [net_driver $net]] ne ""} {
        lappend stage $inst
        if {[[$inst getMaster] isSequential] || [llength $stage] > 4} {
            break
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[net_driver [$iterm getNet]] ne ""} {
                lappend inputs $iterm
            }
        }
        set next ""
        if {[llength $inputs] > 1} {
            foreach iterm $inputs {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                foreach path [find_timing_paths -through $pin -to [get_ports $port_name]] {
                    if {[get_property [get_property $path startpoint_clock] name] eq "bond_clk"} {
                        set next [$iterm getNet]
                    }
                }
            }
        }
        if {$next eq ""} {
            foreach iterm $inputs {
                set name [[[net_driver [$iterm getNet]] getMaster] getName]
                if {$next eq "" || [regexp {^(INV|BUF)} $name]} {
                    set next [$iterm getNet]
                }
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

# Read the forwarded clock's rising edge at a pin of its own stage, in ps
# A session keeps mask_clk's source latency as it was first timed, so a
# change on that path is followed through the register's core_clk arrival,
# which is timed again.
proc forwarded_arrival {pin} {
    sta::find_timing
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ core_clk \^ clk_src} [$path tag]]} {
            set time [expr {[$path arrival] * 1e12}]
            if {$arrival eq "" || $time > $arrival} {
                set arrival $time
            }
        }
    }
    $paths finish
    if {$arrival eq ""} {
        error "$::bus_tag no core_clk arrival at [get_full_name $pin]"
    }
    return $arrival
}

set bus_ports {}
foreach port [get_ports {mask_data[*] mask_grp[*] mask_valid}] {
    lappend bus_ports [get_full_name $port]
}

# Isolate each port stage and put the valid bit's stage on SLVT
# mask_valid passes one gate more than the data bits; SLVT on its four cells
# takes back most of that gate's delay. The isolated nets keep their old
# wires and side loads in this session, which put the bus median 22.9 ps
# late in the clean run of b49d5bd, so the forwarded clock is aligned in
# the align pass that follows, with those nets estimated afresh.
if {$pass eq "bus"} {
    bus_spread $bus_ports before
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
    return
}

# Hold back side paths that launch a bus bit before its register
# mask_valid's output gate also takes the idle flag, a core register whose
# clock leads the bond tree by 60 to 90 ps. On the clean run of 7270f6a that
# path reached the port 48.5 ps before the bond-launched one in the early
# analysis, and the launch spread at the register outputs came to 61.8 ps
# (limit 60). Delay buffers on the side input, timed afresh after each one,
# centre it on the stage path: the mean of its early and late offsets from
# the stage path's arrivals goes as near zero as a buffer allows. The side
# path starts on the core tree and carries the chain, so its early and late
# arrivals lie further apart than the stage path's; on release 2.1's run a
# chain that kept the early arrival 10 ps after the stage path left the late
# one 57 ps after it at SS. The trim pass on the routed result sets the
# chain's flavours.
proc arrival_through {pin port delay} {
    set path [lindex [find_timing_paths -through $pin -to [get_ports $port] -path_delay $delay] 0]
    if {$path eq ""} {
        return ""
    }
    return [get_property [lindex [get_property $path points] end] arrival]
}

# Mean offset of a side input's arrivals at the port from the stage input's, in ps
proc side_offset {side_name stage_name port} {
    set offsets {}
    foreach delay {min max} {
        set side [arrival_through [get_pins $side_name] $port $delay]
        set stage [arrival_through [get_pins $stage_name] $port $delay]
        if {$side eq "" || $stage eq ""} {
            return ""
        }
        lappend offsets [expr {$side - $stage}]
    }
    return [expr {([lindex $offsets 0] + [lindex $offsets 1]) / 2.0}]
}

# Take the last delay buffer off a side input
proc remove_side_delay {side_pin} {
    set delayed [$side_pin getNet]
    set buffer [net_driver $delayed]
    set net [[$buffer findITerm A] getNet]
    odb::dbITerm_disconnect $side_pin
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
    odb::dbITerm_connect $side_pin $net
}

if {$pass eq "trim"} {
    source $::env(FLOW_DIR)/eco_trim.tcl
    return
}

set side_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set side_delays 0
foreach port $bus_ports {
    set stage [port_stage $port]
    for {set index 1} {$index < [llength $stage] - 1} {incr index} {
        set gate [lindex $stage $index]
        set next [lindex $stage [expr {$index + 1}]]
        set stage_pin ""
        set side_pins {}
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[net_driver [$iterm getNet]] eq $next} {
                set stage_pin $iterm
            } else {
                lappend side_pins $iterm
            }
        }
        if {$stage_pin eq "" || ![llength $side_pins]} {
            continue
        }
        set stage_name [$gate getName]/[[$stage_pin getMTerm] getName]
        foreach side_pin $side_pins {
            set side_name [$gate getName]/[[$side_pin getMTerm] getName]
            set offset [side_offset $side_name $stage_name $port]
            set added 0
            while {$offset ne "" && $offset < 0.0 && $added < 8} {
                set name [string map {[ _ ] {}} $port]_side_delay_$side_delays
                set buffer [odb::dbInst_create $block $side_buffer_master $name]
                $buffer setLocation {*}[$gate getLocation]
                $buffer setPlacementStatus PLACED
                set delayed [odb::dbNet_create $block ${name}_net]
                set net [$side_pin getNet]
                odb::dbITerm_disconnect $side_pin
                odb::dbITerm_connect [$buffer findITerm A] $net
                odb::dbITerm_connect [$buffer findITerm Y] $delayed
                odb::dbITerm_connect $side_pin $delayed
                incr side_delays
                incr added
                set previous_offset $offset
                set offset [side_offset $side_name $stage_name $port]
                # Take back a buffer that overshoots by more than the lag it removed
                if {$offset ne "" && $offset > -$previous_offset} {
                    remove_side_delay $side_pin
                    incr side_delays -1
                    incr added -1
                    set offset $previous_offset
                    break
                }
            }
            if {$offset ne ""} {
                puts [format "%s %s: side input %s %+.1f ps from the stage input %s at the port (mean of early and late), %d delay buffers" \
                    $bus_tag $port $side_name $offset $stage_name $added]
            }
        }
    }
}
puts "$bus_tag $side_delays side-path delay buffers"

# Read the lag of the forwarded clock behind the bus median
set arrivals [lsort -real [dict values [port_arrivals $bus_ports]]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
lassign [bus_spread $bus_ports "before alignment"] - latency
set lag [expr {$median - $latency}]
puts [format "%s mask_clk %.1f ps ahead of the bus median %.1f ps" $bus_tag $lag $median]

# Find the forwarded clock's stage and the port driver's output
set stage [port_stage mask_clk]
set port_driver [lindex $stage 0]
foreach iterm [$port_driver getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver_pin [[sta::find_instance [$port_driver getName]] find_pin [[$iterm getMTerm] getName]]
    }
}
set port_wire [expr {$latency - [forwarded_arrival $driver_pin]}]

# Measure each mix of threshold flavours on the stage
# The flavours of a cell share its footprint and pins, so the stage keeps
# its routed wires.
set stage_masters [lmap inst $stage {[$inst getMaster] getName}]
set mixes {{}}
foreach master_name $stage_masters {
    set flavours [list $master_name]
    if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> cell]} {
        set flavours [list ${cell}L ${cell}R ${cell}SL]
    }
    set longer {}
    foreach mix $mixes {
        foreach flavour $flavours {
            lappend longer [concat $mix [list $flavour]]
        }
    }
    set mixes $longer
}
set reference [forwarded_arrival $driver_pin]
set mix_delays {}
set single_steps {}
set step_sizes {}
foreach mix $mixes {
    set changed {}
    foreach inst $stage master_name $mix original $stage_masters {
        $inst swapMaster [$db findMaster $master_name]
        if {$master_name ne $original} {
            lappend changed "[$inst getName] $master_name"
        }
    }
    set delay [expr {[forwarded_arrival $driver_pin] - $reference}]
    lappend mix_delays $mix $delay
    if {[llength $changed] == 1} {
        lappend single_steps [format "%s %+.1f" [lindex $changed 0] $delay]
        lappend step_sizes [expr {abs($delay)}]
    }
}
foreach inst $stage master_name $stage_masters {
    $inst swapMaster [$db findMaster $master_name]
}
puts "$bus_tag flavour steps at the port driver, in ps: [join $single_steps {, }]"

# Delay of the cell on the register clock pin, and of each BUFx2 LVT ahead
# of it, in ps at SS with the late derate, one register clock pin as load
# Measured on the routed database of the clean run of b49d5bd, after the bus
# pass: each cell put on mask_clk's register clock pin behind none, one and
# two BUFx2 LVT in one SS session, and read at the port driver. Each chain
# added up to within 0.02 ps.
set clock_pin_cells {
    BUFx3_ASAP7_75t_SL 14.2  BUFx2_ASAP7_75t_SL 15.1  BUFx3_ASAP7_75t_L 17.0
    BUFx2_ASAP7_75t_L 18.2   BUFx5_ASAP7_75t_SL 18.8  BUFx5_ASAP7_75t_L 21.9
    BUFx3_ASAP7_75t_R 22.0   BUFx2_ASAP7_75t_R 23.8   BUFx5_ASAP7_75t_R 28.2
}
set chain_step 18.4
set finest_step [tcl::mathfunc::min {*}$step_sizes {*}[dict values $clock_pin_cells]]

# Choose the delay cells and stage flavours that leave the least lag
# Of the results that leave the same lag to 0.1 ps, the one with the fewest
# changed cells is taken.
set chains [list [list 0 "" 0.0]]
for {set count 1} {$count <= 8} {incr count} {
    foreach {cell delay} $clock_pin_cells {
        lappend chains [list $count $cell [expr {$delay + ($count - 1) * $chain_step}]]
    }
}
set best ""
foreach {mix mix_delay} $mix_delays {
    set swaps 0
    foreach master_name $mix original $stage_masters {
        incr swaps [expr {$master_name ne $original}]
    }
    foreach chain $chains {
        lassign $chain count cell delay
        set left [expr {$lag - $mix_delay - $delay}]
        set rank [list [expr {round(abs($left) * 10)}] [expr {$swaps + $count}]]
        if {$best eq "" || [lindex $rank 0] < [lindex $best 0 0]
                || ([lindex $rank 0] == [lindex $best 0 0] && [lindex $rank 1] < [lindex $best 0 1])} {
            set best [list $rank $mix $swaps $count $cell $left]
        }
    }
}
lassign $best - mix swaps count cell predicted

# Swap the stage's flavours and put the delay cells on the clock pin
foreach inst $stage master_name $mix original $stage_masters {
    if {$master_name ne $original} {
        $inst swapMaster [$db findMaster $master_name]
        puts "$bus_tag [$inst getName] $original -> $master_name"
    }
}
set mask_clock_register [lindex $stage end]
if {$count} {
    set location [$mask_clock_register getLocation]
    set last [insert_delay_buffer [$mask_clock_register findITerm CLK] [$db findMaster $cell] \
        mask_clock_eco_delay_0 $location]
    for {set added 1} {$added < $count} {incr added} {
        insert_delay_buffer [$last findITerm A] $side_buffer mask_clock_eco_delay_$added $location
    }
}

# Read the lag left
set left [expr {$median - [forwarded_arrival $driver_pin] - $port_wire}]
puts [format "%s %d delay cells (%s on the clock pin), %d stage cells swapped, lag left %.1f ps (predicted %.1f ps), finest step %.1f ps" \
    $bus_tag $count [expr {$count ? $cell : "none"}] $swaps $left $predicted $finest_step]
