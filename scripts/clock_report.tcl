# Clock tree report

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file [setting CLOCK_ODB build/cec/6_final.odb]
set spef_dir [setting CLOCK_SPEF_DIR ""]
set modes [setting CLOCK_MODES "func shift"]
set corners [setting CLOCK_CORNERS "SS FF"]
set report_file [setting CLOCK_REPORT build/reports/clock_report.rst]
set data_dir [setting CLOCK_DATA_DIR build/reports/clock]
set threads [setting CLOCK_THREADS 4]
set damage [setting CLOCK_DAMAGE 0]
# Level of the grade whose constraints time the database: cec (1.0 GHz) or cec_1200 (1.2 GHz)
set level [setting CLOCK_LEVEL cec]

# Limits in ps
set insertion_limits {core_clk 350 bond_clk 420}
set skew_limit 80
set offset_limit 150
set launch_skew_limit 60

# Trees with a schedule of their own, by mode, and the plan's window for each
# offset in ps, by corner (doc/plan.rst, Clock trees)
set tree_rows {func {cfg} shift {cfg bond rd}}
set tree_windows {
    func,cfg {SS {-20 20} FF {-20 20}}
    shift,bond {SS {10 40} FF {-20 20}}
    shift,rd {SS {10 40} FF {-20 20}}
}

# Write one number in ps
proc ps {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.1f $value]
}

# Measure one mode at one corner
proc measure_scene {mode corner} {
    global odb_file spef_dir data_dir damage platform_dir vt_flavours macro_libs level

    # Read the Liberty files that sign-off times with
    # Without the clock gates' arc condition, the registers behind a gate keep
    # their clock in shift mode with scan_en held at 1.
    define_corners $corner
    foreach lib [kit_timing_libs $corner $data_dir/liberty] {
        read_liberty $lib
    }
    if {![file exists $odb_file]} {
        error "no database $odb_file"
    }
    read_db $odb_file
    puts "clock_report: $mode $corner read $odb_file"

    # Read or estimate parasitics
    if {$spef_dir ne ""} {
        set spef $spef_dir/$corner.spef
        if {![file exists $spef]} {
            error "no parasitics $spef"
        }
        set parasitics "read_spef $spef"
    } else {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        set parasitics "estimate_parasitics -placement"
    }
    {*}$parasitics
    puts "clock_report: $mode $corner parasitics: $parasitics"

    # Read the mode's constraints with the tree in place
    # The port loads that the SDC sets are timed only once the parasitics are read again.
    set ::clock_tree_built 1
    read_sdc constraints/${level}_$mode.sdc
    set_propagated_clock [all_clocks]
    {*}$parasitics
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # Damage a copy in memory: four delay cells before the latest register,
    # or before the register of mask_data[0]; eight before the latest
    # macro's clock gate; or four after the cfg clock multiplexer. The
    # damage nopath takes the cfg tree's paths out later, in measure_offset_paths.
    if {$damage eq "tree"} {
        damage_cfg_tree
        if {$spef_dir eq ""} {
            estimate_parasitics -placement
        }
        report_worst_slack -max -digits 1
    } elseif {$damage eq "gate"} {
        damage_macro_gate
        if {$spef_dir eq ""} {
            estimate_parasitics -placement
        }
        report_worst_slack -max -digits 1
    } elseif {$damage eq "mask"} {
        damage_mask_register
        if {$spef_dir eq ""} {
            estimate_parasitics -placement
        }
        report_worst_slack -max -digits 1
    } elseif {$damage ne "nopath" && $damage} {
        damage_clock_pin
        if {$spef_dir eq ""} {
            estimate_parasitics -placement
        }
        report_worst_slack -max -digits 1
    }

    # Measure the trees with scan_en free
    # OpenSTA passes no edge through a clock gate whose test enable is held at 1,
    # which would leave the gated registers of shift mode without a clock.
    set scan_enable [get_ports scan_en]
    set held [sta::pin_case_logic_value [sta::get_port_pin $scan_enable]]
    if {$held in {0 1}} {
        unset_case_analysis $scan_enable
        report_worst_slack -max -digits 1
    }
    set data [dict create mode $mode corner $corner odb $odb_file parasitics $parasitics]
    dict set data trees [measure_trees]
    if {$held in {0 1}} {
        set_case_analysis $held $scan_enable
        report_worst_slack -max -digits 1
    }
    dict set data macros [measure_macro_paths]
    dict set data served [measure_offset_paths $mode]
    if {$mode eq "func"} {
        dict set data mask [measure_mask_bus]
    }

    file mkdir $data_dir
    set handle [open $data_dir/${mode}_$corner.data w]
    puts $handle $data
    close $handle
    puts "clock_report: $mode $corner wrote $data_dir/${mode}_$corner.data"
}

# List the registers that start a clock by structure, by name
# They launch the forwarded clock or feed a clock mux's functional input.
proc structural_generators {} {
    set found {}
    set sinks [list [get_ports mask_clk]]
    foreach root [get_cells -hier *clkmux.u_mux] {
        lappend sinks [get_pins [get_full_name $root]/B1]
    }
    foreach sink $sinks {
        foreach start [get_fanin -to $sink -startpoints_only -flat] {
            dict set found [get_full_name [$start instance]] 1
        }
    }
    return $found
}

# Insert delay cells ahead of a register's or clock gate's clock pin
proc delay_clock_pin {target {count 4}} {
    set block [ord::get_db_block]
    set clock_pin [$target findITerm CLK]
    set net [$clock_pin getNet]
    set location [$target getLocation]
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $master damage_delay_$index]
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        set next [odb::dbNet_create $block damage_clock_$index]
        odb::dbITerm_connect [$cell findITerm A] $net
        odb::dbITerm_connect [$cell findITerm Y] $next
        set net $next
    }
    $clock_pin disconnect
    odb::dbITerm_connect $clock_pin $net
}

# Insert four delay cells after the cfg clock multiplexer
# Every cfg sink moves late together: its skew stays, its offset grows.
proc damage_cfg_tree {} {
    set block [ord::get_db_block]
    set root [get_cells -quiet -hier *u_cfg_clkmux.u_mux]
    if {[llength $root] != 1} {
        error "damage: [llength $root] cfg clock multiplexers"
    }
    set mux [sta::sta_to_db_inst $root]
    set output ""
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    set location [$mux getLocation]
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    set driver $net
    for {set index 0} {$index < 4} {incr index} {
        set cell [odb::dbInst_create $block $master damage_tree_delay_$index]
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        set next [odb::dbNet_create $block damage_tree_clock_$index]
        odb::dbITerm_connect [$cell findITerm A] $driver
        odb::dbITerm_connect [$cell findITerm Y] $next
        set driver $next
    }
    foreach iterm $loads {
        $iterm disconnect
        odb::dbITerm_connect $iterm $driver
    }
    puts "clock_report: damaged the cfg tree behind four HB4xp67 cells after [get_full_name $root]"
}

# Delay the clock gate of the macro clock pin with the latest arrival
# The macro pin becomes the core tree's latest sink while every register
# keeps its latency, so only the insertion over every sink can catch it.
proc damage_macro_gate {} {
    global macro_masters
    set latest ""
    set latest_time ""
    foreach inst [all_registers -cells] {
        if {[get_property $inst ref_name] ni $macro_masters} {
            continue
        }
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {![sta::is_clock $pin]} {
                continue
            }
            dict for {clock pair} [sink_latency $pin] {
                if {$latest_time eq "" || [lindex $pair 1] > $latest_time} {
                    set latest $pin
                    set latest_time [lindex $pair 1]
                }
            }
        }
    }
    if {$latest eq ""} {
        error "damage: no macro clock pin with a clock"
    }
    set gate ""
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $latest] -filter "direction==output"] {
        if {[string match ICG* [get_property [$driver instance] ref_name]]} {
            set gate [$driver instance]
        }
    }
    if {$gate eq ""} {
        error "damage: [get_full_name $latest] has no clock gate"
    }
    delay_clock_pin [sta::sta_to_db_inst $gate] 8
    puts "clock_report: damaged the clock gate [get_full_name $gate] of [get_full_name $latest] behind eight\
        HB4xp67 cells"
}

# Delay the clock of the bus register that launches mask_data[0]
proc damage_mask_register {} {
    set path [lindex [find_timing_paths -from [get_clocks bond_clk] -to [get_ports {mask_data[0]}] -path_delay max] 0]
    if {$path eq ""} {
        error "damage: no bond_clk path to mask_data\[0\]"
    }
    set register [[get_property [lindex [get_property $path points] 0] pin] instance]
    delay_clock_pin [sta::sta_to_db_inst $register]
    puts "clock_report: damaged the mask bus register [get_full_name $register] behind four HB4xp67 cells"
}

# Insert four delay cells ahead of the register clock pin with the latest arrival
proc damage_clock_pin {} {
    set block [ord::get_db_block]
    set latest ""
    set latest_time ""
    set generators [structural_generators]
    foreach pin [all_registers -clock_pins] {
        if {![string match SDF* [get_property [$pin instance] ref_name]]
                || [dict exists $generators [get_full_name [$pin instance]]]} {
            continue
        }
        dict for {clock pair} [sink_latency $pin] {
            if {$latest_time eq "" || [lindex $pair 1] > $latest_time} {
                set latest $pin
                set latest_time [lindex $pair 1]
            }
        }
    }
    if {$latest eq ""} {
        error "damage: no scan register with a clock"
    }
    delay_clock_pin [sta::sta_to_db_inst [$latest instance]]
    puts "clock_report: damaged [get_full_name $latest] behind four HB4xp67 cells"
}

# Collect every clock sink behind each clock multiplexer, and the clock gates' clock pins
# Buffers, inverters and clock gates pass the clock on; registers and macros end it.
proc find_tree_sinks {root registers} {
    set sinks {}
    set gates {}
    set seen [dict create $root 1]
    set queue [get_pins -of_objects $root -filter "direction==output"]
    while {[llength $queue]} {
        set driver [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set inst [$pin instance]
            if {[dict exists $registers $inst]} {
                lappend sinks $pin
                continue
            }
            if {[string match ICG* [get_property $inst ref_name]] && [sta::is_clock $pin]} {
                lappend gates $pin
            }
            if {![dict exists $seen $inst]} {
                dict set seen $inst 1
                lappend queue {*}[get_pins -of_objects $inst -filter "direction==output"]
            }
        }
    }
    return [list $sinks $gates]
}

# Latency of a clock sink's active edge, by clock: {clock {early late}} in ps
proc sink_latency {pin} {
    set edge rise
    if {[regexp {^(DFFL|SDFL)} [get_property [$pin instance] ref_name]]} {
        set edge fall
    }
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
                continue
            }
            if {$kind ne "prop"} {
                error "clock $clock is ideal at [get_full_name $pin]"
            }
            set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e12}]
            set index [expr {$side eq "min" ? 0 : 1}]
            if {![dict exists $found $clock]} {
                dict set found $clock [list $time $time]
            }
            set pair [dict get $found $clock]
            set old [lindex $pair $index]
            lset pair $index [expr {$side eq "min" ? min($old, $time) : max($old, $time)}]
            dict set found $clock $pair
        }
        $paths finish
    }
    return $found
}

# Summarise latencies: {count min mean max skew earliest latest}
proc summarise {latencies} {
    if {![dict size $latencies]} {
        return [list 0 "" "" "" "" "" ""]
    }
    set sorted [lsort -real -stride 2 -index 1 $latencies]
    set total 0.0
    dict for {name value} $latencies {
        set total [expr {$total + $value}]
    }
    set low [lindex $sorted 1]
    set high [lindex $sorted end]
    return [list [dict size $latencies] $low [expr {$total / [dict size $latencies]}] $high \
        [expr {$high - $low}] [lindex $sorted 0] [lindex $sorted end-1]]
}

# Give the clock gate that drives a macro clock pin with its enable held at 0
# In shift mode test_mode closes every SRAM's gate, so that scan shift leaves
# the store as it was, and no clock reaches the macro. Empty for any other pin.
proc shut_gate {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [$driver instance]
        if {![string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set enable [get_pins -quiet [get_full_name $cell]/ENA]
        if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "0"} {
            return [get_full_name $cell]
        }
    }
    return ""
}

# Measure each tree: registers, clock generators and macros
proc measure_trees {} {
    global macro_masters

    # Find registers, macros and the registers that launch generated clocks
    set registers {}
    foreach inst [all_registers -cells] {
        dict set registers $inst 1
    }
    set generators {}
    foreach clock [all_clocks] {
        if {![$clock is_generated]} {
            continue
        }
        foreach source [get_property $clock sources] {
            foreach start [get_fanin -to $source -startpoints_only -flat] {
                dict set generators [$start instance] [get_name $clock]
            }
        }
    }

    set roots [get_cells -hier *clkmux.u_mux]
    if {![llength $roots]} {
        error "no clock multiplexer (*clkmux.u_mux) found"
    }

    # Add the register that launches the forwarded clock
    foreach start [get_fanin -to [get_ports mask_clk] -startpoints_only -flat] {
        set inst [$start instance]
        if {[dict exists $registers $inst] && ![dict exists $generators $inst]} {
            dict set generators $inst mask_clk
        }
    }

    # Add the registers that feed a multiplexer's functional input
    # In shift mode no clock is generated, but the divider keeps its scheduled
    # offset, so it is found by structure as well.
    foreach root $roots {
        regexp {(?:^|\.)u_([a-z]+)_clkmux\.u_mux$} [get_full_name $root] -> fed_tree
        foreach start [get_fanin -to [get_pins [get_full_name $root]/B1] -startpoints_only -flat] {
            set inst [$start instance]
            if {[dict exists $registers $inst] && ![dict exists $generators $inst]} {
                dict set generators $inst ${fed_tree}_clk
            }
        }
    }
    set trees {}
    set covered {}
    set ::tree_cells {}
    set ::generator_cells {}
    foreach root $roots {
        set root_name [get_full_name $root]
        regexp {(?:^|\.)u_([a-z]+)_clkmux\.u_mux$} $root_name -> tree
        lassign [find_tree_sinks $root $registers] sinks gate_pins
        set groups {}

        # Time the clock gates' clock pins for insertion only
        foreach pin $gate_pins {
            set by_clock [sink_latency $pin]
            dict for {clock pair} $by_clock {
                dict set groups $clock gates [get_full_name $pin] [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
            }
        }
        foreach pin $sinks {
            dict set covered $pin 1
            set inst [$pin instance]
            dict lappend ::tree_cells $tree $inst
            set name [get_full_name $pin]
            set by_clock [sink_latency $pin]
            if {![dict size $by_clock] && [get_property $inst ref_name] in $macro_masters} {
                set gate [shut_gate $pin]
                if {$gate ne ""} {
                    dict lappend groups shut [list $name $gate]
                    continue
                }
            }
            if {[dict size $by_clock] != 1} {
                dict lappend groups none [list $name [dict keys $by_clock]]
                continue
            }
            set clock [lindex [dict keys $by_clock] 0]
            lassign [dict get $by_clock $clock] early late
            set nominal [expr {($early + $late) / 2}]
            if {[get_property $inst ref_name] in $macro_masters} {
                dict set groups $clock macros $name $nominal
            } elseif {[dict exists $generators $inst]} {
                dict set groups $clock generators $name [list $nominal [dict get $generators $inst]]
                dict set ::generator_cells $name $inst
            } else {
                dict set groups $clock registers $name $nominal
            }
        }
        foreach clock [dict keys $groups] {
            if {$clock in {none shut}} {
                dict set trees $tree $clock [dict get $groups $clock]
                continue
            }
            set group [dict get $groups $clock]
            set registers_of [expr {[dict exists $group registers] ? [dict get $group registers] : {}}]
            set summary [summarise $registers_of]
            set mean [lindex $summary 2]
            set macros {}
            if {[dict exists $group macros]} {
                dict for {name value} [dict get $group macros] {
                    dict set macros $name [list $value [expr {$mean eq "" ? "" : $value - $mean}]]
                }
            }
            set generated {}
            if {[dict exists $group generators]} {
                dict for {name entry} [dict get $group generators] {
                    lassign $entry value generated_clock
                    dict set generated $name [list $value [expr {$mean eq "" ? "" : $value - $mean}] $generated_clock]
                }
            }

            # Find the latest sink of every kind: register, generator, macro or clock gate
            set insertion [list [lindex $summary 3] [lindex $summary 6] register]
            foreach {kind entries} [list generator $generated macro $macros gate \
                    [expr {[dict exists $group gates] ? [dict get $group gates] : {}}]] {
                dict for {name entry} $entries {
                    set value [lindex $entry 0]
                    if {[lindex $insertion 0] eq "" || $value > [lindex $insertion 0]} {
                        set insertion [list $value $name $kind]
                    }
                }
            }
            set gate_count [expr {[dict exists $group gates] ? [dict size [dict get $group gates]] : 0}]
            dict set trees $tree $clock [dict create summary $summary macros $macros generators $generated \
                insertion $insertion gates $gate_count]
            puts [format "clock_report: tree %-5s %-9s %5d registers  latency %s..%s ps  skew %s ps  %d macros\
                %d gates  insertion %s ps at %s" \
                $tree $clock [lindex $summary 0] [ps [lindex $summary 1]] [ps [lindex $summary 3]] \
                [ps [lindex $summary 4]] [dict size $macros] $gate_count [ps [lindex $insertion 0]] \
                [lindex $insertion 1]]
        }
    }

    # Count register clock pins that no tree reaches
    set outside {}
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $covered $pin]} {
            lappend outside [get_full_name $pin]
        }
    }
    dict set trees "" outside $outside
    puts "clock_report: [llength $outside] register clock pins outside every tree"
    return $trees
}

# Worst slack of one path search, with the far end of the path
proc worst_path {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set far ""
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set far [list [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
        }
    }
    return [list $worst $far]
}

# Worst setup and hold slack of paths into and out of each macro
proc measure_macro_paths {} {
    global macro_masters
    set result {}
    foreach inst [all_registers -cells] {
        if {[get_property $inst ref_name] ni $macro_masters} {
            continue
        }
        set name [get_full_name $inst]
        set clock_pins {}
        set data_pins {}
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {[sta::is_clock $pin]} {
                lappend clock_pins $pin
            } else {
                lappend data_pins $pin
            }
        }
        if {![llength $clock_pins]} {
            error "macro $name has no clocked pin"
        }
        set entry {}
        foreach {key delay direction} {setup_in max to setup_out max from hold_in min to hold_out min from} {
            set pins [expr {$direction eq "to" ? $data_pins : $clock_pins}]
            dict set entry $key [worst_path -$direction $pins -path_delay $delay]
        }

        # Find the macro's clock gate: the driver of its clock pin's net
        # The gate's enable is timed at the gate's clock input; its worst setup
        # and hold are those of the paths into its inputs other than the clock.
        set gate ""
        set gate_master ""
        foreach pin $clock_pins {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set cell [$driver instance]
                if {[string match ICG* [get_property $cell ref_name]]} {
                    set gate [get_full_name $cell]
                    set gate_master [get_property $cell ref_name]
                }
            }
        }
        dict set entry gate $gate
        dict set entry gate_master $gate_master
        dict set entry enable_setup {}
        dict set entry enable_hold {}
        if {$gate ne ""} {
            set enable_pins {}
            foreach pin [get_pins -of_objects [get_cells $gate] -filter "direction==input"] {
                if {![sta::is_clock $pin]} {
                    lappend enable_pins $pin
                }
            }
            dict set entry enable_setup [worst_path -to $enable_pins -path_delay max]
            dict set entry enable_hold [worst_path -to $enable_pins -path_delay min]
        }
        dict set result $name $entry
    }
    puts "clock_report: paths into and out of [dict size $result] macros"
    return $result
}

# Keep the worse of two results of worst_path
proc worse_path {first second} {
    if {[lindex $first 0] eq ""} {
        return $second
    }
    if {[lindex $second 0] ne "" && [lindex $second 0] < [lindex $first 0]} {
        return $second
    }
    return $first
}

# Worst setup and hold slack of the paths that each scheduled offset serves
# A generator register serves its own paths; in func mode the divider also
# serves every path between bond_clk and another clock, and the forwarded
# clock's register every path timed against mask_clk. A tree serves the
# paths between its sinks and the core tree's; in shift mode, the paths
# between its sinks and every other tree's, and those with the scan ports.
proc measure_offset_paths {mode} {
    global tree_rows
    set result {}
    set checks {setup_in max to setup_out max from hold_in min to hold_out min from}

    # Measure the generator registers
    dict for {name inst} $::generator_cells {
        set clock ""
        if {$mode eq "func"} {
            foreach candidate {bond_clk mask_clk} {
                set source [get_property [get_clocks $candidate] sources]
                foreach start [get_fanin -to $source -startpoints_only -flat] {
                    if {[get_full_name [$start instance]] eq [get_full_name $inst]} {
                        set clock $candidate
                    }
                }
            }
        }
        set entry {}
        foreach {key delay direction} $checks {
            set found [worst_path -$direction $inst -path_delay $delay]
            if {$clock eq "bond_clk"} {
                set others [lsearch -all -inline -not -exact [lmap item [all_clocks] {get_name $item}] bond_clk]
                if {$direction eq "to"} {
                    set crossing [worst_path -from [get_clocks $others] -to [get_clocks bond_clk] -path_delay $delay]
                } else {
                    set crossing [worst_path -from [get_clocks bond_clk] -to [get_clocks $others] -path_delay $delay]
                }
                set found [worse_path $found $crossing]
            } elseif {$clock eq "mask_clk" && $direction eq "to"} {
                set found [worse_path $found [worst_path -to [get_clocks mask_clk] -path_delay $delay]]
            }
            dict set entry $key $found
        }
        dict set entry clock $clock
        dict set result $name $entry
    }

    # Damage a copy in memory: every path to and from the cfg tree false
    if {$::damage eq "nopath" && [dict exists $::tree_cells cfg]} {
        set_false_path -from [dict get $::tree_cells cfg]
        set_false_path -to [dict get $::tree_cells cfg]
        puts "clock_report: damaged the constraints: every path to and from the cfg tree false"
    }

    # Measure the trees with a schedule in this mode
    set scan_in [get_ports {scan_in[*]}]
    set scan_out [get_ports {scan_out[*]}]
    foreach tree [dict get $tree_rows $mode] {
        if {![dict exists $::tree_cells $tree] || ![dict exists $::tree_cells core]} {
            error "no $tree tree or no core tree to time its paths against"
        }
        set own [dict get $::tree_cells $tree]
        if {$mode eq "func"} {
            set from_others [dict get $::tree_cells core]
            set to_others $from_others
        } else {
            set others {}
            dict for {other cells} $::tree_cells {
                if {$other ne $tree} {
                    lappend others {*}$cells
                }
            }
            set from_others [concat $others $scan_in]
            set to_others [concat $others $scan_out]
        }
        set entry {}
        foreach {key delay direction} $checks {
            if {$direction eq "to"} {
                dict set entry $key [worst_path -from $from_others -to $own -path_delay $delay]
            } else {
                dict set entry $key [worst_path -from $own -to $to_others -path_delay $delay]
            }
        }
        dict set result "$tree tree" $entry
    }
    puts "clock_report: paths served by [dict size $result] generator registers and trees"
    return $result
}

# Give a clock's arrival at a pin on its clock path, in ps from its edge
# A generated clock's source path carries its master's tag marked (genclk);
# the generated clock itself is marked (clock prop) from its source pin on.
proc clock_path_arrival {pin clock kind side edges} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    foreach edge $edges {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\($kind\\)" [$path tag]]} {
                set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
                if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                    set found $time
                }
            }
        }
        $paths finish
    }
    if {$found eq ""} {
        error "no $side arrival of $clock at [get_full_name $pin]"
    }
    return $found
}

# Launch skew of the mask bus, at its registers' outputs and at the ports
# A port's register is the start of its worst path launched by bond_clk, the
# clock of the bus registers. mask_valid's gate also takes u_bond.bus_idle, a
# core_clk register that changes only on a launch edge (multicycle path in
# the functional SDC); the ECO stage delays that input, so its path can be the
# port's latest one. Such a path of another clock counts at the port, where
# every path to the port is timed, and is listed as a side launch; its
# register is not a bus register and does not count at the register outputs.
proc measure_mask_bus {} {
    set ports [get_ports {mask_data[*] mask_grp[*] mask_valid}]
    set bus_clock [get_clocks bond_clk]
    set result {}
    foreach delay {max min} {
        set at_output {}
        set at_port {}
        set at_clock {}
        set side {}
        foreach port $ports {
            set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] != 1} {
                error "[get_full_name $port]: [llength $ends] $delay paths"
            }
            set any_points [get_property [lindex $ends 0] points]
            dict set at_port [get_full_name $port] [get_property [lindex $any_points end] arrival]
            set launched [find_timing_paths -from $bus_clock -to $port -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $launched] != 1} {
                error "[get_full_name $port]: [llength $launched] $delay paths launched by bond_clk"
            }
            set points [get_property [lindex $launched 0] points]
            set start [get_property [lindex $any_points 0] pin]
            if {[get_full_name $start] ne [get_full_name [get_property [lindex $points 0] pin]]} {
                dict set side [get_full_name $port] [list [get_full_name $start] \
                    [get_property [lindex $any_points end] arrival] [get_property [lindex $points end] arrival]]
            }
            set output_point ""
            foreach point $points {
                if {[get_property [get_property $point pin] direction] eq "output"} {
                    set output_point $point
                    break
                }
            }
            if {$output_point eq ""} {
                error "[get_full_name $port]: no register output on its $delay path"
            }
            set register [[get_property $output_point pin] instance]
            dict set at_output [get_full_name $port] [get_property $output_point arrival]
            set clock_pin [get_pins -of_objects $register -filter "direction==input"]
            foreach pin $clock_pin {
                if {![sta::is_clock $pin]} {
                    continue
                }
                dict for {clock pair} [sink_latency $pin] {
                    if {$clock eq "bond_clk"} {
                        dict set at_clock [get_full_name $port] [lindex $pair [expr {$delay eq "min" ? 0 : 1}]]
                    }
                }
            }
        }
        if {[dict size $at_clock] != [llength $ports]} {
            error "mask bus: [dict size $at_clock] of [llength $ports] registers have a bond_clk arrival"
        }
        dict for {port figures} $side {
            lassign $figures start any bus
            puts [format "clock_report: mask bus %s: %s side launch from %s at the port %.1f ps, bond_clk launch %.1f ps" \
                $delay $port $start $any $bus]
        }

        # Add the forwarded clock, launched three core cycles later by its own register
        # Its arrivals come from core_clk's clock path through that register to the port.
        set clock_port [get_ports mask_clk]
        set starts [get_fanin -to $clock_port -startpoints_only -flat]
        if {[llength $starts] != 1} {
            error "mask_clk: [llength $starts] registers in its fan-in, expected 1"
        }
        set register [[lindex $starts 0] instance]
        set register_clock [get_pins [get_full_name $register]/CLK]
        dict set at_clock mask_clk [lindex [dict get [sink_latency $register_clock] core_clk] \
            [expr {$delay eq "min" ? 0 : 1}]]
        dict set at_output mask_clk [clock_path_arrival [get_pins [get_full_name $register]/QN] core_clk genclk $delay {rise fall}]
        dict set at_port mask_clk [clock_path_arrival [sta::get_port_pin $clock_port] mask_clk "clock prop" $delay rise]
        dict set result $delay [dict create clock [summarise $at_clock] output [summarise $at_output] \
            port [summarise $at_port] side $side]
        puts [format "clock_report: mask bus %s: clock spread %s ps, register output spread %s ps, port spread %s ps" \
            $delay [ps [lindex [summarise $at_clock] 4]] [ps [lindex [summarise $at_output] 4]] \
            [ps [lindex [summarise $at_port] 4]]]
    }
    return $result
}

# Format a simple reStructuredText table
proc format_table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] {RULE} $rows] {
        if {$row eq "RULE"} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

# Merge the scenes, write the report and judge the limits
proc merge_scenes {} {
    global modes corners data_dir report_file insertion_limits skew_limit offset_limit launch_skew_limit level
    global tree_rows tree_windows
    set failures {}
    set scenes {}
    foreach mode $modes {
        foreach corner $corners {
            set file $data_dir/${mode}_$corner.data
            set handle [open $file]
            dict set scenes $mode $corner [read $handle]
            close $handle
        }
    }
    set first [dict get $scenes [lindex $modes 0] [lindex $corners 0]]

    # Judge one figure
    proc judge {value limit text} {
        upvar failures failures
        if {$value eq ""} {
            lappend failures "$text not measured"
            return "FAIL"
        }
        if {$value > $limit} {
            lappend failures [format "%s %.1f ps > %s ps" $text $value $limit]
            return "FAIL"
        }
        return "ok"
    }

    # Insertion delay and skew
    set rows {}
    foreach mode $modes {
        foreach corner $corners {
            set trees [dict get $scenes $mode $corner trees]
            set outside [dict get $trees "" outside]
            if {[llength $outside]} {
                lappend failures "$mode $corner: [llength $outside] register clock pins outside every tree\
                    ([lindex $outside 0] ...)"
            }
            dict for {tree groups} $trees {
                if {$tree eq ""} {
                    continue
                }
                dict for {clock group} $groups {
                    if {$clock eq "none"} {
                        set unclocked $group
                        lappend failures "$mode $corner: [llength $unclocked] sinks of the $tree tree have\
                            no single clock ([lindex $unclocked 0])"
                        continue
                    }
                    if {$clock eq "shut"} {
                        if {$mode ne "shift"} {
                            lappend failures "$mode $corner: [llength $group] macro clock gates of the $tree tree\
                                are held shut ([lindex $group 0])"
                        }
                        continue
                    }
                    lassign [dict get $group summary] count low mean high skew earliest latest
                    lassign [dict get $group insertion] insertion latest_sink latest_kind
                    set verdicts {}
                    if {[dict exists $insertion_limits $clock]} {
                        set limit [dict get $insertion_limits $clock]
                        lappend verdicts [judge $insertion $limit "$mode $corner $clock insertion at\
                            $latest_kind $latest_sink"]
                        set insertion_text "<= $limit"
                    } else {
                        set insertion_text "-"
                    }
                    lappend verdicts [judge $skew $skew_limit "$mode $corner $clock ($tree tree) skew"]
                    set result [expr {"FAIL" in $verdicts ? "FAIL" : "ok"}]
                    lappend rows [list $mode $corner $clock $tree $count [ps $low] [ps $mean] [ps $high] \
                        [ps $skew] [dict get $group gates] [ps $insertion] $insertion_text \
                        "$latest_sink ($latest_kind)" $result $earliest $latest]
                }
            }
        }
    }
    set tree_table [format_table {Mode Corner Clock Tree Registers Min Mean Max Skew Gates Insertion \
        "Insertion limit" "Latest sink" Result "Earliest pin" "Latest pin"} $rows]

    # Scheduled offsets: macros, clock generators and trees against the core tree's register mean
    set rows {}
    set path_rows {}
    foreach mode $modes {
        set offsets {}
        foreach corner $corners {
            set trees [dict get $scenes $mode $corner trees]
            dict for {tree groups} $trees {
                if {$tree eq ""} {
                    continue
                }
                dict for {clock group} $groups {
                    if {$clock eq "none"} {
                        continue
                    }
                    if {$clock eq "shut"} {
                        foreach entry $group {
                            dict set offsets [lindex $entry 0] $corner [list "gate shut" - "" ""]
                        }
                        continue
                    }
                    dict for {name entry} [dict get $group macros] {
                        lassign $entry latency offset
                        dict set offsets $name $corner [list macro $clock $latency $offset]
                    }
                    dict for {name entry} [dict get $group generators] {
                        lassign $entry latency offset generated
                        dict set offsets $name $corner [list "$generated source" $clock $latency $offset]
                    }
                }
            }

            # Add each scheduled tree: its register mean against the core tree's
            foreach tree [dict get $tree_rows $mode] {
                set mean ""
                set core_mean ""
                foreach {which variable} [list $tree mean core core_mean] {
                    if {[dict exists $trees $which]} {
                        dict for {clock group} [dict get $trees $which] {
                            if {$clock ni {none shut}} {
                                set $variable [lindex [dict get $group summary] 2]
                                set tree_clock($which) $clock
                            }
                        }
                    }
                }
                if {$mean ne "" && $core_mean ne ""} {
                    dict set offsets "$tree tree" $corner [list tree $tree_clock($tree) $mean \
                        [expr {$mean - $core_mean}]]
                }
            }
        }
        foreach tree [dict get $tree_rows $mode] {
            if {![dict exists $offsets "$tree tree"]} {
                dict set offsets "$tree tree" {}
            }
        }
        set macro_sums {}
        set macro_worst {}
        dict for {name by_corner} $offsets {
            set row [list $mode $name]
            set kind ""
            set clock ""
            foreach corner $corners {
                if {![dict exists $by_corner $corner]} {
                    lappend row - -
                    lappend failures "$mode $corner: $name not measured"
                    continue
                }
                lassign [dict get $by_corner $corner] kind clock latency offset
                lappend row [ps $latency] [ps $offset]
                if {$kind eq "macro" && $offset ne ""} {
                    dict lappend macro_sums $corner [list $latency $offset]
                }
                if {$kind eq "gate shut"} {
                    continue
                }
                set magnitude [expr {$offset eq "" ? "" : abs($offset)}]
                set side [expr {$offset eq "" ? "" : ($offset < 0 ? " early" : " late")}]
                judge $magnitude $offset_limit "$mode $corner $name offset$side"

                # Judge a tree against the plan's window as well
                set tree [regsub { tree$} $name ""]
                if {$kind eq "tree" && [dict exists $tree_windows $mode,$tree $corner]} {
                    lassign [dict get $tree_windows $mode,$tree $corner] low high
                    if {$offset < $low || $offset > $high} {
                        lappend failures [format "%s %s %s offset %.1f ps outside the plan's %s to %s ps" \
                            $mode $corner $name $offset $low $high]
                    }
                }
            }
            set served {}
            set macro_name [regsub {/[^/]+$} $name ""]
            set gate_cells {- -}
            foreach corner $corners {
                set paths [dict get $scenes $mode $corner macros]
                set others [dict get $scenes $mode $corner served]
                if {[dict exists $others $name]} {

                    # List the worst path of each check of a generator or tree
                    set entry [dict get $others $name]
                    set found 0
                    foreach key {setup_in setup_out hold_in hold_out} {
                        lassign [dict get $entry $key] slack far
                        lappend row [ps $slack]
                        if {$slack ne ""} {
                            incr found
                        }
                        lappend path_rows [list $mode $name $corner [string map {_ " "} $key] [ps $slack] \
                            {*}[expr {$slack eq "" ? {"no path" -} : $far}]]
                    }
                    lappend row - -
                    if {!$found} {
                        lappend failures "$mode $corner: $name serves no timed path"
                    }
                    continue
                }
                if {![dict exists $paths $macro_name]} {
                    foreach key {setup_in setup_out hold_in hold_out enable_setup enable_hold} {
                        lappend row -
                    }
                    if {$kind ne "gate shut"} {
                        lappend failures "$mode $corner: $name has no path measure"
                    }
                    continue
                }
                set entry [dict get $paths $macro_name]
                if {[dict get $entry gate] eq ""} {
                    lappend failures "$mode $corner: $macro_name has no clock gate on its clock pin"
                } else {
                    set gate_cells [list [dict get $entry gate] [dict get $entry gate_master]]
                }
                foreach key {setup_in setup_out hold_in hold_out enable_setup enable_hold} {
                    set slack [lindex [dict get $entry $key] 0]
                    lappend row [ps $slack]
                    if {$slack ne "" && (![dict exists $macro_worst $corner $key] \
                            || $slack < [dict get $macro_worst $corner $key])} {
                        dict set macro_worst $corner $key $slack
                    }
                }
                if {$served eq ""} {
                    set into [lindex [dict get $entry hold_in] 1 0]
                    set out [lindex [dict get $entry setup_out] 1 1]
                    set served "from $into; to $out"
                }
            }
            if {$kind eq "gate shut"} {
                set served "no clock: its gate held shut by test_mode"
            } elseif {$kind eq "tree"} {
                set served [expr {$mode eq "func" ? "paths between the tree and the core tree" \
                    : "scan paths between the tree and the other trees, and with the scan ports"}]
            } elseif {$kind eq "bond_clk source"} {
                set served "its own paths and every path between bond_clk and another clock"
            } elseif {$kind eq "mask_clk source"} {
                set served "its own paths and the mask bus outputs timed against mask_clk"
            } elseif {$served eq ""} {
                set served "$kind of $clock: its own paths"
            }
            set row [linsert $row 2 {*}$gate_cells]
            lappend row $served
            lappend rows $row
        }

        # Add the macros' mean offset and their worst slack
        if {[dict size $macro_sums]} {
            set row [list $mode "every macro (mean, worst)" - -]
            foreach corner $corners {
                set pairs [expr {[dict exists $macro_sums $corner] ? [dict get $macro_sums $corner] : {}}]
                if {![llength $pairs]} {
                    lappend row - -
                    continue
                }
                set latency_sum 0.0
                set offset_sum 0.0
                foreach pair $pairs {
                    set latency_sum [expr {$latency_sum + [lindex $pair 0]}]
                    set offset_sum [expr {$offset_sum + [lindex $pair 1]}]
                }
                lappend row [ps [expr {$latency_sum / [llength $pairs]}]] [ps [expr {$offset_sum / [llength $pairs]}]]
            }
            foreach corner $corners {
                foreach key {setup_in setup_out hold_in hold_out enable_setup enable_hold} {
                    lappend row [ps [expr {[dict exists $macro_worst $corner $key] \
                        ? [dict get $macro_worst $corner $key] : ""}]]
                }
            }
            lappend row "[llength [dict get $macro_sums [lindex [dict keys $macro_sums] 0]]] macros"
            lappend rows $row
        }
    }
    set header {Mode "Clock pin or tree" "Clock gate" "Gate master"}
    foreach corner $corners {
        lappend header "Latency $corner" "Offset $corner"
    }
    foreach corner $corners {
        lappend header "Setup in $corner" "Setup out $corner" "Hold in $corner" "Hold out $corner" \
            "Enable setup $corner" "Enable hold $corner"
    }
    lappend header "Paths served (of a macro: worst hold in; worst setup out)"
    set offset_table [format_table $header $rows]
    set path_table [format_table {Mode "Clock pin or tree" Corner Check Slack "Start pin" "End pin"} $path_rows]

    # Mask bus launch skew
    set rows {}
    if {"func" in $modes} {
        foreach corner $corners {
            set mask [dict get $scenes func $corner mask]
            foreach delay {max min} {
                set figures [dict get $mask $delay]
                set row [list $corner [expr {$delay eq "max" ? "late" : "early"}]]
                foreach where {clock output port} {
                    lassign [dict get $figures $where] count low mean high spread earliest latest
                    lappend row [ps $spread]
                }
                set output_spread [lindex [dict get $figures output] 4]
                set port_spread [lindex [dict get $figures port] 4]
                set verdicts [list [judge $output_spread $launch_skew_limit "func $corner mask bus launch skew\
                    at the register outputs ($delay)"]]
                lappend verdicts [judge $port_spread $launch_skew_limit "func $corner mask bus launch skew at\
                    the ports ($delay)"]
                lappend row [expr {"FAIL" in $verdicts ? "FAIL" : "ok"}] \
                    [lindex [dict get $figures port] 5] [lindex [dict get $figures port] 6]
                lappend rows $row
            }
        }
    } else {
        lappend failures "mode func not measured, so the mask bus is not"
    }
    set mask_table [format_table {Corner Arrival "Clock spread" "Output spread" "Port spread" Result \
        "Earliest port" "Latest port"} $rows]
    set side_lines {}
    if {"func" in $modes} {
        foreach corner $corners {
            foreach delay {max min} {
                dict for {port figures} [dict get $scenes func $corner mask $delay side] {
                    lassign $figures start any bus
                    lappend side_lines [format "- %s %s: %s from %s reaches the port at %.1f ps; its bond_clk launch at %.1f ps" \
                        $corner [expr {$delay eq "max" ? "late" : "early"}] $port $start $any $bus]
                }
            }
        }
    }

    # Write the report
    file mkdir [file dirname $report_file]
    set handle [open $report_file w]
    puts $handle "Clock tree report\n=================\n"
    puts $handle "Database [dict get $first odb], timed with the constraints of level $level\
        (constraints/${level}_func.sdc and constraints/${level}_shift.sdc). Each mode and corner was timed in an\
        OpenROAD session of its own, with these parasitics:\n"
    foreach mode $modes {
        foreach corner $corners {
            puts $handle "- $mode $corner: [dict get $scenes $mode $corner parasitics]"
        }
    }
    puts $handle ""
    puts $handle "Times are in ps. A latency is the midpoint of the early and late arrival of the active\
        edge at a clock pin, counted from the clock's edge at its source port, so a generated clock's\
        includes its divider.\n"
    puts $handle "Insertion delay and skew\n------------------------\n"
    puts $handle "Each row counts the registers of one tree, without its macros and clock generators; Min, Mean, Max\
        and Skew are over those registers, and skew, the spread of their latencies, is at most $skew_limit ps.\
        Insertion is the latest latency of every sink of the clock in the tree: registers, the registers\
        that start bond_clk and mask_clk, the macros' clock pins and the clock gates' clock pins (Gates counts\
        these). It is at most [dict get $insertion_limits core_clk] ps for core_clk and\
        [dict get $insertion_limits bond_clk] ps for bond_clk, whose latency runs through the divider; the\
        latest sink is named with its kind. scan_clk has no insertion limit.\n"
    puts $handle "$tree_table\n"
    puts $handle "Scheduled offsets\n-----------------\n"
    puts $handle "Each macro clock pin and each register that starts a clock, against its tree's register\
        mean, and each tree with a schedule of its own against the core tree's register mean; each at most\
        $offset_limit ps either way. Each macro is listed with the clock\
        gate that drives its clock pin (a macro without one fails the report) and the gate's master. Slack\
        is the worst of the paths into and out of the macro, and of the paths into the gate's enable, which\
        is timed at the gate's clock input. In shift mode test_mode holds every SRAM's gate shut: those macros\
        have no clock, their rows no latency and offset, and their gates' enables no path; a gate held shut in\
        any other mode fails the report.\n"
    puts $handle "$offset_table\n"
    puts $handle "The rows of the two registers that start a clock and of the trees with a schedule of their own\
        (doc/plan.rst, Clock trees) give the worst slack of the paths that each offset serves, in the columns\
        Setup in, Setup out, Hold in and Hold out; in is a path that ends at the row's sinks, out one that\
        starts there. The divider register u_bond.u_clkdiv.bond_register serves its own paths and, in func\
        mode, every path between bond_clk and another clock, since its offset moves every bond_clk edge;\
        the mask bus outputs timed against mask_clk count among them. The register of the forwarded mask_clk\
        serves its own paths and, in func mode, the paths timed against mask_clk, which are those of the mask\
        bus outputs (in). In shift mode no clock is generated, and each of the two serves its own paths only.\
        A tree's offset is its register mean against the core tree's. It serves, in func mode, the paths\
        between its sinks and the core tree's sinks; in shift mode, where every tree runs on scan_clk, the\
        paths between its sinks and those of every other tree, and those from scan_in and to scan_out. The\
        cfg tree is listed in both modes, the bond and rd trees in shift mode, where their offsets are built;\
        in func mode bond_clk's offset is the divider register's. Each tree's offset is at most\
        $offset_limit ps either way and inside the window that the plan states for it:\n"
    foreach {key windows} $tree_windows {
        lassign [split $key ,] mode tree
        set parts {}
        dict for {corner window} $windows {
            lappend parts "[lindex $window 0] to [lindex $window 1] ps at $corner"
        }
        puts $handle "- $mode, $tree tree: [join $parts {, }]"
    }
    puts $handle "- shift, cfg tree: no window; the plan sets no shift schedule for it\n"
    puts $handle "A row that serves no timed path at a corner fails. The slacks are listed, not judged, here:\
        setup and hold are judged by sign-off. The worst path of each check, with its start and end pin:\n"
    puts $handle "$path_table\n"
    puts $handle "Mask bus launch skew\n--------------------\n"
    puts $handle "Spread over mask_data, mask_grp, mask_valid and the forwarded mask_clk of the clock arrival at their registers,\
        of the arrival at the register outputs (clock plus clock-to-output) and at the ports, each\
        at most $launch_skew_limit ps.\n"
    puts $handle "$mask_table\n"
    puts $handle "A port's register is the start of its worst path launched by bond_clk. A port whose worst path starts\
        elsewhere (mask_valid's idle input, launched by u_bond.bus_idle on core_clk) counts that path in the port\
        spread only; such side launches:\n"
    if {[llength $side_lines]} {
        puts $handle "[join $side_lines \n]\n"
    } else {
        puts $handle "- none\n"
    }
    puts $handle "Result\n------\n"
    if {[llength $failures]} {
        puts $handle "Each failure on a line of its own, in the form of signoff/pending (key, then reason):\n"
        puts $handle "::\n"
        foreach failure $failures {
            puts $handle [format "    %-29s %s" clock_report [regsub -all {\s+} $failure " "]]
        }
    } else {
        puts $handle "Every limit is met."
    }
    close $handle
    puts "clock_report: wrote $report_file"
    return $failures
}

# Measure one scene, or run every scene in its own session and merge them
# OpenROAD times one corner per session here, as with several corners loaded a
# generated clock's latency mixes them.
if {[info exists ::env(CLOCK_SCENE)]} {
    lassign $::env(CLOCK_SCENE) mode corner
    source flow/kit.tcl
    if {[catch {measure_scene $mode $corner} message]} {
        puts "clock_report: $mode $corner: $message"
        exit 1
    }
    exit 0
}

file delete -force $data_dir
set failures {}
foreach mode $modes {
    foreach corner $corners {
        puts "clock_report: measuring $mode at $corner"
        set ::env(CLOCK_SCENE) [list $mode $corner]
        set log $data_dir/${mode}_$corner.log
        file mkdir $data_dir
        set status [catch {exec openroad -no_init -no_splash -exit -threads $threads [info script] \
            >& $log} message]
        unset ::env(CLOCK_SCENE)
        catch {exec grep {^clock_report:} $log >@ stdout}
        if {$status} {
            lappend failures "$mode $corner session failed (see $log)"
        }
    }
}
if {![llength $failures]} {
    set failures [merge_scenes]
}
if {[llength $failures]} {
    set shown [lrange $failures 0 2]
    set more [expr {[llength $failures] > 3 ? " and [expr {[llength $failures] - 3}] more" : ""}]
    puts "CLOCK FAIL [join $shown {; }]$more"
    exit 1
}
puts "CLOCK PASS"
exit 0
