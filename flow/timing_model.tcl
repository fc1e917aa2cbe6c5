# Port timing for the Liberty models

# Convert seconds to ps
proc model_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Read a mode's SDC for timing at the ports
# The driving cells are skipped: write_timing_model counts a clock port's
# driving cell into every arc, and set_drive doesn't replace a driving cell
# once the SDC has set one. Each input delay is kept only for its clock, and
# the input is then set to zero delay against that clock, so that every input
# figure counts from the clock's edge at its own port. Each generated clock's
# source is kept, so that its paths can be named after the clock at that port.
proc read_port_sdc {sdc} {
    set ::port_sdc_drives 0
    set ::port_sdc_input_clocks {}
    set ::port_sdc_sources {}
    rename ::set_driving_cell ::port_sdc_set_driving_cell
    rename ::set_input_delay ::port_sdc_set_input_delay
    rename ::create_generated_clock ::port_sdc_create_generated_clock
    proc ::set_driving_cell {args} {
        incr ::port_sdc_drives
    }
    proc ::set_input_delay {args} {
        set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
        foreach port [lindex $args end] {
            dict set ::port_sdc_input_clocks [get_full_name $port] [get_name $clock]
        }
    }
    proc ::create_generated_clock {args} {
        set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
        set source [lindex $args [expr {[lsearch -exact $args -source] + 1}]]
        dict set ::port_sdc_sources $name [get_full_name $source]
        uplevel 1 [list ::port_sdc_create_generated_clock {*}$args]
    }
    read_sdc $sdc
    foreach command {set_driving_cell set_input_delay create_generated_clock} {
        rename ::$command {}
        rename ::port_sdc_$command ::$command
    }
    puts "model: skipped $::port_sdc_drives set_driving_cell commands of $sdc"

    # Drive the inputs ideally, each with zero delay against its clock
    set_drive 0 [all_inputs]
    dict for {port clock} $::port_sdc_input_clocks {
        set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }

    # Time nominal delays
    # write_timing_model leaves the SDC's derates out of its arcs, so the
    # figures compared with them leave them out too; the top derates the arcs.
    unset_timing_derate
}

# Give the clock defined on a port that a clock is generated from
proc root_clock {clock} {
    if {![dict exists $::port_sdc_sources $clock]} {
        return $clock
    }
    set source [dict get $::port_sdc_sources $clock]
    foreach candidate [all_clocks] {
        if {[[sta::find_clock [get_name $candidate]] is_generated]} {
            continue
        }
        foreach pin [get_property $candidate sources] {
            if {[get_full_name $pin] eq $source} {
                return [root_clock [get_name $candidate]]
            }
        }
    }
    error "model: no clock on $source, the source of $clock"
}

# Name the root clock's edge that makes a clock edge at the given time, in ps
# A divided clock's edges fall on its root's rising edges; both edge times
# are taken within the root's period.
proc root_edge {root time} {
    set clock [sta::find_clock $root]
    set period [model_ps [$clock period]]
    foreach edge {rise fall} {
        set offset [expr {fmod($time - [model_ps [$clock time $edge]], $period)}]
        if {abs($offset) < 0.01 || abs($offset - $period) < 0.01} {
            return $edge
        }
    }
    error "model: no edge of $root at $time ps"
}

# Keep the larger of two figures in a nested dictionary
proc keep_larger {variable keys value} {
    upvar 1 $variable found
    if {![dict exists $found {*}$keys] || $value > [dict get $found {*}$keys]} {
        dict set found {*}$keys $value
    }
}

# Keep the larger figure for max and the smaller for min
proc keep_side {variable keys value side} {
    upvar 1 $variable found
    if {![dict exists $found {*}$keys] || ($side eq "max" ? $value > [dict get $found {*}$keys]
            : $value < [dict get $found {*}$keys])} {
        dict set found {*}$keys $value
    }
}

# Measure each input's setup and hold against each capturing clock's port, in ps
# Setup is the data delay less the capture clock's latency plus the register's
# setup time; hold is the latency less the data delay plus the hold time. A key
# is port, check, port clock and its edge; a divided capture clock counts from
# its root's edge. The worst over the input's endpoints is kept per data edge.
proc measure_inputs {} {
    set arcs {}
    set generated {}
    set through {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[sta::is_clock_src [sta::get_port_pin $port]]} {
            continue
        }
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 100000 \
                -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_output_delay]} {
                    dict set through $name [get_full_name [$end pin]] 1
                    continue
                }
                set clock [get_name [$end target_clk]]
                set root [root_clock $clock]
                set clock_edge [$end target_clk_edge]
                set root_rf [root_edge $root [model_ps [$clock_edge time]]]
                set points [get_property $end points]
                set delay [expr {[get_property [lindex $points end] arrival]
                    - [get_property [lindex $points 0] arrival]}]
                set latency [model_ps [$end target_clk_delay]]
                set margin [model_ps [$end margin]]
                if {[$end min_max] eq "max"} {
                    set kind setup
                    set value [expr {$delay - $latency + $margin}]
                } else {
                    set kind hold
                    set value [expr {$latency - $delay + $margin}]
                }
                set key [list $name $kind $root $root_rf]
                keep_larger arcs [list $key $edge] $value
                if {$clock ne $root} {
                    dict set generated $key 1
                }
            }
        }
    }
    return [dict create arcs $arcs generated $generated through $through]
}

# Measure each output's latest (max) or earliest (min) arrival after a clock edge, in ps
# Arrivals of every launching clock are read at the port with the SDC's load;
# a divided clock's arrival counts from its root's edge, and the forwarded
# mask_clk's from the core edge that makes it.
proc measure_outputs {side} {
    set arcs {}
    set generated {}
    sta::find_timing
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v])( \(([^)]*)\))?} [$path tag] -> clock clock_rf -> kind]
                        || $kind eq "genclk"} {
                    continue
                }
                set clock_edge [expr {$clock_rf eq "^" ? "rise" : "fall"}]
                set edge_time [model_ps [[sta::find_clock $clock] time $clock_edge]]
                set root [root_clock $clock]
                set key [list $name clock_to_output $root [root_edge $root $edge_time]]
                keep_side arcs [list $key $edge] [expr {[model_ps [$path arrival]] - $edge_time}] $side
                if {$clock ne $root} {
                    dict set generated $key 1
                }
            }
            $paths finish
        }
    }
    return [dict create arcs $arcs generated $generated]
}

# Read the insertion delay of each clock defined on a port, in ps
# report_clock_latency gives the earliest and latest arrival at the clock's
# sinks, as the model's clock tree arcs hold them.
proc measure_clock_trees {} {
    set trees {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set object [sta::find_clock $name]
        if {[$object is_generated]} {
            continue
        }
        sta::redirect_string_begin
        report_clock_latency -clock $clock -digits 5
        set text [sta::redirect_string_end]
        foreach edge {rise fall} {
            set arrow [expr {$edge eq "rise" ? "rise -> rise" : "fall -> fall"}]
            set start [string first $arrow $text]
            if {$start < 0 || ![regexp -start $start -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $text \
                    -> early late]} {
                error "model: no latency of $name for $arrow"
            }
            foreach port [get_property $clock sources] {
                set port_name [get_full_name $port]
                dict set trees [list $port_name clock_tree_min - -] $edge $early
                dict set trees [list $port_name clock_tree_max - -] $edge $late
            }
        }
    }
    return $trees
}

# Give the reason that a port has no arc, or "untimed"
# A port without arcs is a clock of the mode, a clock held off by the mode's
# constants, held at a constant, or not connected; anything else is a fault.
proc port_without_arcs {port mode_clock_ports other_clock_ports} {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {$name in $mode_clock_ports} {
        return "clock"
    }
    set logic [sta::pin_sim_logic_value $pin]
    if {$logic in {0 1}} {
        return "constant $logic"
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        return "not connected"
    }
    if {$name in $other_clock_ports} {
        return "clock of the other mode, held off"
    }
    return "untimed"
}

# Measure every port's arcs in flat timing, for the late and the early model
# The two differ only in their clock-to-output arcs: setup and hold already
# take the late and the early data path, and the clock tree arcs hold both.
proc measure_ports {other_clock_ports} {
    set late_outputs [measure_outputs max]
    set early_outputs [measure_outputs min]
    set inputs [measure_inputs]
    set trees [measure_clock_trees]
    set late [dict merge [dict get $inputs arcs] [dict get $late_outputs arcs] $trees]
    set early [dict merge [dict get $inputs arcs] [dict get $early_outputs arcs] $trees]

    # Find the ports that no arc reaches
    set mode_clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_ports -quiet [get_full_name $source]] ne ""} {
                lappend mode_clock_ports [get_full_name $source]
            }
        }
    }
    set reached {}
    foreach key [concat [dict keys $late] [dict keys $early]] {
        dict set reached [lindex $key 0] 1
    }
    set without {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {VDD VSS} || [dict exists $reached $name]} {
            continue
        }
        dict set without $name [port_without_arcs $port $mode_clock_ports $other_clock_ports]
    }
    return [dict create late $late early $early without $without \
        generated [dict merge [dict get $inputs generated] [dict get $late_outputs generated] \
            [dict get $early_outputs generated]] \
        through [dict get $inputs through] clocks [clock_periods]]
}

# List each clock on a port with its period and edge times, in ps
proc clock_periods {} {
    set found {}
    foreach clock [all_clocks] {
        set object [sta::find_clock [get_name $clock]]
        if {[$object is_generated]} {
            continue
        }
        dict set found [get_name $clock] [list [model_ps [$object period]] [model_ps [$object time rise]] \
            [model_ps [$object time fall]] [get_full_name [get_property $clock sources]]]
    }
    return $found
}

# Write and read a dictionary of measures
proc write_measures {path measures} {
    set handle [open $path w]
    puts $handle $measures
    close $handle
}

proc read_measures {path} {
    set handle [open $path]
    set measures [read $handle]
    close $handle
    return $measures
}

# ---------------------------------------------------------------------------
# Load tables of derived arcs
# ---------------------------------------------------------------------------
# A derived clock-to-output arc is measured at the SDC's load and spread over
# the loads of the output driver's own table, as write_timing_model does: the
# driver's delay at each load replaces its delay at the measured load, and the
# slew is the driver's at that load. Timing the block again at other loads in
# one session gives figures that depend on the order of the loads, because the
# tool keeps each net's reduced parasitics from its first timing.

# Read a file of the kit, unpacked
proc kit_text {path} {
    global kit_texts
    if {![info exists kit_texts($path)]} {
        set handle [open $path rb]
        set data [read $handle]
        close $handle
        if {[string match *.gz $path]} {
            set data [zlib gunzip $data]
        }
        set kit_texts($path) $data
    }
    return $kit_texts($path)
}

# Read the tables of a one-input cell's arc to an output edge: sense and tables
proc kit_driver_tables {libs cell output} {
    global kit_tables
    if {[info exists kit_tables($cell/$output)]} {
        return $kit_tables($cell/$output)
    }
    foreach lib $libs {
        set text [kit_text $lib]
        set start [string first "cell ($cell)" $text]
        if {$start < 0} {
            continue
        }
        set open [string first "\{" $text $start]
        set block [string range $text $open [closing_brace $text $open]]
        set pin_start [string first "pin ($output)" $block]
        set pin_open [string first "\{" $block $pin_start]
        set pin_block [string range $block $pin_open [closing_brace $block $pin_open]]
        set timing [string first "timing ()" $pin_block]
        set timing_open [string first "\{" $pin_block $timing]
        set group [string range $pin_block $timing_open [closing_brace $pin_block $timing_open]]
        if {[string first "timing ()" $pin_block [expr {$timing + 1}]] >= 0} {
            error "model: $cell has more than one arc to $output"
        }
        regexp {related_pin : "(\w+)"} $group -> input
        regexp {timing_sense : (\w+)} $group -> sense
        set tables [dict create input $input sense $sense]
        foreach table {cell_rise cell_fall rise_transition fall_transition} {
            if {![regexp "$table \\(\\w+\\) .\\s*index_1 \\(\"(\[^\"\]+)\"\\);\\s*index_2 \\(\"(\[^\"\]+)\"\\);\\s*values \\((\[^)\]+)\\)" \
                    $group -> slews loads values]} {
                error "model: no $table table in $cell"
            }
            set rows {}
            foreach {- row} [regexp -all -inline {"([^"]+)"} $values] {
                lappend rows [split [string map {" " ""} $row] ,]
            }
            dict set tables $table [list [split [string map {" " ""} $slews] ,] \
                [split [string map {" " ""} $loads] ,] $rows]
        }
        set kit_tables($cell/$output) $tables
        return $tables
    }
    error "model: no cell $cell in the kit's Liberty files"
}

# Interpolate a table between its points, or extrapolate from its edge
proc table_value {table slew load} {
    lassign $table slews loads rows
    lassign [axis_span $slews $slew] row_low row_high row_weight
    lassign [axis_span $loads $load] column_low column_high column_weight
    set low [expr {[lindex $rows $row_low $column_low] * (1 - $column_weight)
        + [lindex $rows $row_low $column_high] * $column_weight}]
    set high [expr {[lindex $rows $row_high $column_low] * (1 - $column_weight)
        + [lindex $rows $row_high $column_high] * $column_weight}]
    return [expr {$low * (1 - $row_weight) + $high * $row_weight}]
}

proc axis_span {axis value} {
    set last [expr {[llength $axis] - 1}]
    set index 0
    while {$index < $last - 1 && $value > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    return [list $index [expr {$index + 1}] [expr {($value - $low) / ($high - $low)}]]
}

# Spread one output's figures at the SDC's load over the driver's load axis
# The model's pin capacitance, the block's own wire to the port, adds to the
# load that the top puts on the pin, so the figure belongs at their sum. The
# driver's input slew is that of the figure's side (max or min).
# Gives rf -> {loads delays slews}.
proc driver_spread {port figures load libs side} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "model: no driver of $port"
    }
    set instance [[$driver getInst] getName]
    set cell [[[$driver getInst] getMaster] getName]
    set tables [kit_driver_tables $libs $cell [[$driver getMTerm] getName]]
    set input_pin [get_pins "$instance/[dict get $tables input]"]
    set spread {}
    foreach rf [dict keys $figures] {
        set input_rf [expr {[dict get $tables sense] eq "negative_unate" ? ($rf eq "rise" ? "fall" : "rise") : $rf}]
        set slew [get_property $input_pin slew_${side}_$input_rf]
        set delay_table [dict get $tables cell_$rf]
        set slew_table [dict get $tables ${rf}_transition]
        set own [table_value $delay_table $slew $load]
        set delays {}
        set slews {}
        foreach axis_load [lindex $delay_table 1] {
            lappend delays [expr {[dict get $figures $rf] - $own + [table_value $delay_table $slew $axis_load]}]
            lappend slews [table_value $slew_table $slew $axis_load]
        }
        dict set spread $rf [list [lindex $delay_table 1] $delays $slews]
    }
    return $spread
}

# ---------------------------------------------------------------------------
# Liberty text
# ---------------------------------------------------------------------------

# Give the index of the brace that closes the group opened at a given index
proc closing_brace {text open} {
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    error "model: no closing brace for the group at $open"
}

# Give the first load table template of a model: name and index
proc load_template {text} {
    if {![regexp {lu_table_template\((\w+)\)\s*\{\s*variable_1\s*:\s*total_output_net_capacitance;\s*index_1\("([^"]*)"\)} \
            $text -> name index]} {
        error "model: no load table template"
    }
    set loads {}
    foreach value [split $index ,] {
        lappend loads [string trim $value]
    }
    return [list $name $loads]
}

# List a pin's timing groups: related pin and timing type
proc pin_timing_groups {text pin} {
    set start [string first "pin(\"$pin\") \{" $text]
    if {$start < 0} {
        error "model: no pin $pin"
    }
    set open [string first "\{" $text $start]
    set block [string range $text $open [closing_brace $text $open]]
    set groups {}
    set index 0
    while {[set found [string first "timing() \{" $block $index]] >= 0} {
        set close [closing_brace $block [string first "\{" $block $found]]
        set group [string range $block $found $close]
        set related ""
        regexp {related_pin\s*:\s*"([^"]*)"} $group -> related
        regexp {timing_type\s*:\s*(\w+)} $group -> type
        lappend groups [list $related $type]
        set index $close
    }
    return $groups
}

# Format a row of figures
proc liberty_row {values} {
    set row {}
    foreach value $values {
        lappend row [format %.5f $value]
    }
    return [join $row ,]
}

# Write the timing groups of one port and related clock
# A clock-to-output arc's figures are rf -> {loads delays slews}.
proc timing_groups {kind clock edge figures template} {
    set text ""
    if {$kind eq "clock_to_output"} {
        set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
    } else {
        set type ${kind}_[expr {$edge eq "rise" ? "rising" : "falling"}]
    }
    append text "      timing() \{\n"
    append text "        related_pin : \"$clock\";\n"
    append text "        timing_type : $type;\n"
    foreach rf {rise fall} {
        if {![dict exists $figures $rf]} {
            continue
        }
        if {$kind eq "clock_to_output"} {
            lassign [dict get $figures $rf] loads delays slews
            foreach {table row} [list cell_$rf $delays ${rf}_transition $slews] {
                append text "        $table\($template\) \{\n"
                append text "          index_1(\"[liberty_row $loads]\");\n"
                append text "          values(\"[liberty_row $row]\");\n"
                append text "        \}\n"
            }
        } else {
            append text "        ${rf}_constraint(scalar) \{\n"
            append text "          values(\"[liberty_row [list [dict get $figures $rf]]]\");\n"
            append text "        \}\n"
        }
    }
    append text "      \}\n"
    return $text
}

# Replace a pin's timing groups related to the given pins by new text
proc replace_timing_groups {text pin related_pins groups} {
    set start [string first "pin(\"$pin\") \{" $text]
    if {$start < 0} {
        error "model: no pin $pin"
    }
    set open [string first "\{" $text $start]
    set close [closing_brace $text $open]
    set block [string range $text $open $close]

    # Drop the old groups, from the last one back
    set spans {}
    set index 0
    while {[set found [string first "timing() \{" $block $index]] >= 0} {
        set group_close [closing_brace $block [string first "\{" $block $found]]
        if {[regexp {related_pin\s*:\s*"([^"]*)"} [string range $block $found $group_close] -> related]
                && $related in $related_pins} {
            set line_start [expr {[string last "\n" $block $found] + 1}]
            lappend spans [list $line_start [expr {$group_close + 1}]]
        }
        set index $group_close
    }
    foreach span [lreverse $spans] {
        lassign $span first last
        if {[string index $block $last] eq "\n"} {
            incr last
        }
        set block [string replace $block $first [expr {$last - 1}]]
    }

    # Add the new ones ahead of the pin's closing brace
    set end [string last "\n" $block]
    set block [string range $block 0 $end]$groups[string range $block [expr {$end + 1}] end]
    return [string replace $text $open $close $block]
}

# ---------------------------------------------------------------------------
# Reading a model back
# ---------------------------------------------------------------------------

# List a model's arcs: key -> data edges, as measure_ports keys them
proc model_arcs {library cell_name} {
    set kinds {
        setup setup
        hold hold
        "Reg Clk to Q" clock_to_output
        "min clock tree path" clock_tree_min
        "max clock tree path" clock_tree_max
    }
    set arcs {}
    set others {}
    foreach arc_set [[get_lib_cells $library/$cell_name] timing_arc_sets] {
        set to [[$arc_set to] name]
        set from [$arc_set from]
        set role [$arc_set role]
        if {![dict exists $kinds $role]} {
            lappend others "$to ($role)"
            continue
        }
        set kind [dict get $kinds $role]
        foreach arc [$arc_set timing_arcs] {
            if {[string match clock_tree* $kind]} {
                set key [list $to $kind - -]
            } else {
                set key [list $to $kind [$from name] [$arc from_edge_name]]
            }
            dict set arcs $key [$arc to_edge_name] 1
        }
    }
    return [dict create arcs $arcs others $others]
}

# Read the clock tree arcs' figures from a model's text, in ps
# The harness cannot time them: OpenSTA takes no latency from a model's clock
# tree arcs, so their values are read as written.
proc model_clock_trees {text} {
    set found {}
    foreach span [regexp -all -inline -indices {timing_type : (?:min|max)_clock_tree_path;} $text] {
        set at [lindex $span 0]
        regexp {pin\("([^"]+)"\)} [string range $text [string last {pin("} $text $at] $at] -> pin
        regexp {(min|max)_clock_tree_path} [string range $text {*}$span] -> kind
        set rest [string range $text $at [expr {$at + 400}]]
        regexp {cell_rise\(scalar\)\s*.\s*values\("([^"]+)"\)} $rest -> rise
        regexp {cell_fall\(scalar\)\s*.\s*values\("([^"]+)"\)} $rest -> fall
        dict set found [list $pin clock_tree_$kind - -] rise $rise
        dict set found [list $pin clock_tree_$kind - -] fall $fall
    }
    return $found
}

# Write a top that connects every pin of the model to a port of its own name
proc write_harness {path library cell_name} {
    set widths {}
    set directions {}
    foreach pin [get_lib_pins $library/$cell_name/*] {
        if {[$pin is_bus] || [$pin is_pwr_gnd]} {
            continue
        }
        set name [$pin name]
        set base $name
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $name -> base bit
        keep_larger widths [list $base] $bit
        dict set directions $base [get_property $pin direction]
    }
    set handle [open $path w]
    puts $handle "module model_harness ([join [dict keys $widths] {, }]);"
    set connections {}
    dict for {base bit} $widths {
        set range [expr {$bit >= 0 ? "\[$bit:0\] " : ""}]
        puts $handle "  [dict get $directions $base] $range$base;"
        lappend connections ".$base\($base\)"
    }
    puts $handle "  $cell_name u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
}

# Time each arc of the model in the harness, in ps: late and early figures
# Each input is set to zero delay and each output to zero output delay against
# the arc's clock, which is ideal at its port; with no uncertainty, setup is
# the period less the setup slack, hold is the hold slack negated, and a
# clock-to-output figure is the latest (late) or earliest (early) arrival at
# the port after the clock edge, with the SDC's load on every output. Setup
# and hold count on both sides.
proc time_model_arcs {arcs load clocks} {
    dict for {clock figures} $clocks {
        lassign $figures period rise fall source
        create_clock -name $clock -period $period -waveform [list $rise $fall] [get_ports $source]
    }
    set_propagated_clock [all_clocks]

    # Leave out arcs related to a pin that is no clock here; the comparison fails them
    set arcs [dict filter $arcs script {key edges} {
        expr {[string match clock_tree* [lindex $key 1]] || [dict exists $clocks [lindex $key 2]]}
    }]
    dict for {key edges} $arcs {
        lassign $key port kind clock edge
        set clock_fall [expr {$edge eq "fall" ? "-clock_fall" : ""}]
        switch $kind {
            setup - hold {
                set_input_delay 0 -clock $clock {*}$clock_fall -add_delay [get_ports $port]
            }
            clock_to_output {
                set_output_delay 0 -clock $clock -add_delay [get_ports $port]
            }
        }
    }

    set found {}
    dict for {key edges} $arcs {
        lassign $key port kind clock edge
        if {$kind ni {setup hold}} {
            continue
        }
        set period [lindex [dict get $clocks $clock] 0]
        foreach rf [dict keys $edges] {
            set side [expr {$kind eq "setup" ? "max" : "min"}]
            foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -group_path_count 100 \
                    -endpoint_path_count 10] {
                if {[get_name [$end target_clk]] ne $clock
                        || [get_name [get_property $end startpoint_clock]] ne $clock} {
                    continue
                }
                set slack [model_ps [$end slack]]
                set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
                keep_larger found [list $key $rf] $value
            }
        }
    }

    set_load -pin_load $load [all_outputs]
    set sides [dict create late $found early $found]
    foreach {name side} {late max early min} {
        set outputs {}
        dict for {key edges} $arcs {
            lassign $key port kind clock edge
            if {$kind ne "clock_to_output"} {
                continue
            }
            set launch [model_ps [[sta::find_clock $clock] time $edge]]
            foreach rf [dict keys $edges] {
                foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side -group_path_count 10 \
                        -endpoint_path_count 10] {
                    if {[get_name [get_property $end startpoint_clock]] ne $clock} {
                        continue
                    }
                    keep_side outputs [list $key $rf] [expr {[model_ps [$end data_arrival_time]] - $launch}] $side
                }
            }
        }
        dict set sides $name [dict merge [dict get $sides $name] $outputs]
    }
    return $sides
}

# Compare a model's figures with flat timing of the same side
# Every key of either side must be on the other with the same data edges; a
# figure that differs by more than the tolerance fails.
proc compare_model {flat_arcs arcs figures tolerance} {
    set failures {}
    set summary {}
    set keys [lsort -unique [concat [dict keys $flat_arcs] [dict keys $arcs]]]
    foreach key $keys {
        set kind [lindex $key 1]
        if {![dict exists $arcs $key]} {
            lappend failures "$key: in flat timing, not in the model"
            continue
        }
        if {![dict exists $flat_arcs $key]} {
            lappend failures "$key: in the model, not in flat timing"
            continue
        }
        dict incr summary $kind
        set edges [lsort -unique [concat [dict keys [dict get $flat_arcs $key]] [dict keys [dict get $arcs $key]]]]
        foreach rf $edges {
            foreach point [list [list $rf]] {
                set label "$key [join $point { }]"
                if {![dict exists $flat_arcs $key {*}$point]} {
                    lappend failures "$label: no flat figure"
                    continue
                }
                if {![dict exists $figures $key {*}$point]} {
                    lappend failures "$label: the model's arc has no path in the harness"
                    continue
                }
                set flat_value [dict get $flat_arcs $key {*}$point]
                set model_value [dict get $figures $key {*}$point]
                set difference [expr {$model_value - $flat_value}]
                dict incr summary "$kind figures"
                if {![dict exists $summary "$kind worst"]
                        || abs($difference) > abs([lindex [dict get $summary "$kind worst"] 0])} {
                    dict set summary "$kind worst" [list $difference $label $model_value $flat_value]
                }
                if {abs($difference) > $tolerance} {
                    lappend failures [format "%s: model %.2f ps, flat %.2f ps, difference %.2f ps" \
                        $label $model_value $flat_value $difference]
                }
            }
        }
    }
    return [dict create failures $failures summary $summary]
}

# Give the worst setup and hold slack of the mask bus against mask_clk, in ps
# The clock uncertainty is left out, so that the block's flat timing and its
# model timed as the top times it can be compared.
proc mask_bus_slacks {ports} {
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set found {}
    foreach {check side} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -to $ports -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
            if {[get_name [$end target_clk]] ne "mask_clk"} {
                continue
            }
            set slack [model_ps [$end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        dict set found $check $worst
    }
    return $found
}
