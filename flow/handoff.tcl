# Hand-off views of cec

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/timing_model.tcl

set build_dir $::env(BUILD_DIR)
set design_top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

# Take the step to run; flow/handoff.sh gives each a session of its own
set step $::env(HANDOFF_STEP)
# The views of one grade go to a folder of their own (flow/handoff.sh)
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
file mkdir $handoff_dir
# Core period of the grade, in ps
set core_period $::env(CORE_PERIOD_PS)

# Largest difference between a model's figure and flat timing, in ps
set model_tolerance 1.0

# Report a written file with its size
proc wrote {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "handoff: $path was not written"
    }
    puts "handoff: wrote $path ([file size $path] bytes)"
}

# Stop a check with the figure that failed it
proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "handoff: FAIL $message"
    }
    puts "handoff: ok $message"
}

# List the masters in use that have no signal pin: fill, decap and tap cells
proc physical_only_masters {block} {
    set names {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $names $name]} {
            dict incr names $name
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            dict set names $name 1
        }
    }
    return $names
}

# Load one corner's cell and SRAM views
# The SRAMs have one typical view, which serves at every corner. The clock
# gates are read without their clock arc's condition, as sign-off reads them,
# so that shift mode times the registers behind them.
proc load_corner {corner} {
    global build_dir
    define_corners $corner
    foreach lib [kit_timing_libs $corner $build_dir/liberty] {
        read_liberty -corner $corner $lib
    }
}

# Read the extracted wires of a corner
# The rules have one process corner, so TT reads the slow corner's file.
proc read_corner_spef {corner} {
    global handoff_dir design_top
    read_spef $handoff_dir/${design_top}_[expr {$corner eq "FF" ? "FF" : "SS"}].spef
}

# Name the model of a mode and corner
proc model_name {mode corner} {
    global design_top
    return [expr {$mode eq "func" ? "${design_top}_$corner" : "${design_top}_${mode}_$corner"}]
}

# Read the one output load of an SDC, in fF
proc sdc_load {sdc} {
    set handle [open $sdc]
    set matches [regexp -all -inline -line {^set_load -pin_load (\S+) } [read $handle]]
    close $handle
    set values {}
    foreach {line value} $matches {
        lappend values $value
    }
    set values [lsort -unique $values]
    if {[llength $values] != 1} {
        error "handoff: $sdc sets the loads $values, expected one"
    }
    return [lindex $values 0]
}

# Count the final database's ports, supplies included
proc final_port_count {} {
    global build_dir
    set final_db [odb::dbDatabase_create]
    odb::read_db $final_db $build_dir/6_final.odb
    set count [llength [[[$final_db getChip] getBlock] getBTerms]]
    odb::dbDatabase_destroy $final_db
    return $count
}

# Count a timing view's pins, a bus counting by its bits
proc lib_pin_count {library} {
    global design_top
    set bits 0
    foreach port [get_lib_pins $library/$design_top/*] {
        if {![$port is_bus]} {
            incr bits
        }
    }
    return $bits
}

# Replace each port and clock pair's timing groups by one side's flat figures
# A clock-to-output figure is spread over the output driver's load axis with
# the driver's input slew of the same side (max or min).
proc write_flat_arcs {name text arcs pairs template load libs side} {
    set derived {}
    foreach pair $pairs {
        lassign $pair port clock
        set groups ""
        dict for {key figures} $arcs {
            lassign $key key_port kind key_clock edge
            if {$key_port ne $port || $key_clock ne $clock} {
                continue
            }
            if {$kind eq "clock_to_output"} {
                set pin_start [string first "pin(\"$port\") \{" $text]
                regexp -start $pin_start {capacitance : ([\d.]+);} $text -> capacitance
                set figures [driver_spread $port $figures [expr {$load + $capacitance}] $libs $side]
            }
            append groups [timing_groups $kind $clock $edge $figures $template]
            dict incr derived "[regsub {\[\d+\]$} $port {[*]}] $kind $clock"
        }
        set text [replace_timing_groups $text $port [list $clock] $groups]
    }
    dict for {label count} $derived {
        puts "handoff: $name: $count arcs $label from flat timing"
    }
    return $text
}

# Read the technology and cell views
proc read_kit_lefs {} {
    global tech_lef cell_lefs macro_lefs
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

switch $step {
    gds {
        # Copy the final GDS, following a link to it
        set gds $build_dir/6_final.gds
        while {[file type $gds] eq "link"} {
            set gds [file join [file dirname $gds] [file readlink $gds]]
        }
        file copy -force $gds $handoff_dir/$design_top.gds
        wrote $handoff_dir/$design_top.gds
    }

    lef {
        # Write the abstract LEF
        # Every layer from M1 to M7 carries the block's wires, so each one is
        # obstructed over the whole block; the top routes across it on M8 and M9.
        # HANDOFF_LEF_ODB and HANDOFF_LEF_OUT write the LEF of another database
        set odb_file $build_dir/6_final.odb
        set lef_file $handoff_dir/$design_top.lef
        if {[info exists ::env(HANDOFF_LEF_ODB)]} {
            set odb_file $::env(HANDOFF_LEF_ODB)
            set lef_file $::env(HANDOFF_LEF_OUT)
        }
        read_db $odb_file
        write_abstract_lef -bloat_occupied_layers $lef_file
        wrote $lef_file
    }

    netlist {
        # Find the fill, decap and tap cells
        read_db $build_dir/6_final.odb
        set block [ord::get_db_block]
        set physical [physical_only_masters $block]
        set physical_count [tcl::mathop::+ 0 {*}[dict values $physical]]
        puts "handoff: [llength [$block getInsts]] instances, $physical_count of them fill, decap and tap cells\
            of [dict size $physical] masters"

        # Write the logical netlist without fill, decap and tap cells
        write_verilog -remove_cells [dict keys $physical] $handoff_dir/$design_top.v
        wrote $handoff_dir/$design_top.v

        # Write the netlist with supply pins for the top's LVS
        # It keeps every cell, since the layout that LVS extracts holds them all.
        write_verilog -include_pwr_gnd $handoff_dir/${design_top}_pg.v
        wrote $handoff_dir/${design_top}_pg.v
    }

    spef {
        # Extract the routed wires
        # rcx_patterns.rules holds one process corner (DensityRate 1, model 0).
        # cec_SS.spef and cec_FF.spef are therefore the same extraction, written
        # twice; they differ only in the *DATE line of the header.
        read_db $build_dir/6_final.odb
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        foreach corner {SS FF} {
            write_spef $handoff_dir/${design_top}_$corner.spef
            wrote $handoff_dir/${design_top}_$corner.spef
        }

        # Compare the two files apart from their dates
        set texts {}
        foreach corner {SS FF} {
            set handle [open $handoff_dir/${design_top}_$corner.spef]
            lappend texts [regsub -line {^\*DATE .*$} [read $handle] {}]
            close $handle
        }
        require {[lindex $texts 0] eq [lindex $texts 1]} \
            "${design_top}_SS.spef and ${design_top}_FF.spef equal apart from *DATE"
    }

    sdc {
        # Load the slow corner alone, as the final report does
        # With two corners loaded, write_sdc repeats the SRAM derates for each
        # corner's copy of their library, in an order that changes between runs.
        set mode $::env(HANDOFF_MODE)
        define_corners SS
        load_corner SS
        read_db $build_dir/6_final.odb
        read_spef $handoff_dir/${design_top}_SS.spef

        # Read the mode's SDC with the tree built
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)

        # Write it with flat values and without the helper that it sources
        write_sdc -no_timestamp $handoff_dir/${design_top}_$mode.sdc
        wrote $handoff_dir/${design_top}_$mode.sdc
    }

    model {
        # Load one corner alone
        # With several corners loaded, the fast view gets the slow corner's
        # clock-to-output, which hides hold misses at the top, and bond_clk
        # takes the wrong corner's latency up to its divider.
        set corner $::env(HANDOFF_CORNER)
        set mode $::env(HANDOFF_MODE)
        load_corner $corner
        read_db $build_dir/6_final.odb
        read_corner_spef $corner

        # Read the mode's hand-off SDC for the ports
        # The top adds its own driver's delay and derates once.
        read_port_sdc $handoff_dir/${design_top}_$mode.sdc

        # Measure every port in flat timing, with the SDC's load
        # This comes first: write_timing_model leaves the output nets' reduced
        # parasitics from other loads, which moved arrivals at the ports by up
        # to 30 ps in a trial.
        set load [sdc_load $handoff_dir/${design_top}_$mode.sdc]
        set measures [measure_ports $::env(HANDOFF_CLOCK_PORTS)]

        # Write the timing model
        set name [model_name $mode $corner]
        set lib $handoff_dir/$name.lib
        write_timing_model -library_name $name -cell_name $design_top $lib
        wrote $lib
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set template [lindex [load_template $text] 0]
        set mode_clocks [dict keys [dict get $measures clocks]]

        # Find the arcs to take from flat timing
        # write_timing_model relates an arc only to a clock defined on an input
        # port: the paths of bond_clk, which the divider makes inside the block,
        # and of mask_clk, defined on its output port, come out missing or
        # related to mask_clk itself. Those arcs are taken from flat timing and
        # related to core_clk, whose edge launches them through the divider.
        # Every clock-to-output arc is taken from flat timing too, because
        # write_timing_model's tables leave out the wire between the output
        # driver and the port (up to 5 ps at SS on the tag bus in a trial).
        set derive {}
        dict for {key figures} [dict get $measures late] {
            lassign $key port kind clock edge
            if {[string match clock_tree* $kind]} {
                continue
            }
            set type ${kind}_[expr {$edge eq "rise" ? "rising" : "falling"}]
            if {$kind eq "clock_to_output" || [dict exists $measures generated $key]
                    || [list $clock $type] ni [pin_timing_groups $text $port]} {
                dict set derive [list $port $clock] 1
            }
        }
        set stray {}
        foreach port [get_ports *] {
            set port [get_full_name $port]
            foreach group [pin_timing_groups $text $port] {
                if {[lindex $group 0] ne "" && [lindex $group 0] ni $mode_clocks} {
                    dict set stray $port [lindex $group 0] 1
                }
            }
        }

        # Drop the stray groups, then replace each pair's groups by the flat figures
        dict for {port related} $stray {
            set text [replace_timing_groups $text $port [dict keys $related] ""]
            puts "handoff: $name: dropped the arcs of $port related to [dict keys $related]"
        }
        set libs [kit_timing_libs $corner $build_dir/liberty]
        set text [write_flat_arcs $name $text [dict get $measures late] [dict keys $derive] $template $load $libs max]
        set handle [open $lib w]
        puts -nonewline $handle $text
        close $handle
        wrote $lib

        # Write the early model from the late one, with the earliest arrival in every clock-to-output arc
        # The top reads it with read_liberty -min beside the late model, so it
        # keeps the late model's pins, arcs, setup, hold and clock tree figures.
        set early_name ${name}_early
        set early_pairs {}
        dict for {key figures} [dict get $measures early] {
            lassign $key port kind clock
            if {$kind eq "clock_to_output"} {
                dict set early_pairs [list $port $clock] 1
            }
        }
        if {![regsub "^library \\($name\\)" $text "library ($early_name)" text]} {
            error "handoff: no library ($name) line in $lib"
        }
        set text [write_flat_arcs $early_name $text [dict get $measures early] [dict keys $early_pairs] $template \
            $load $libs min]
        set early_lib $handoff_dir/$early_name.lib
        set handle [open $early_lib w]
        puts -nonewline $handle $text
        close $handle
        wrote $early_lib
    }

    flat {
        # Time the hand-off netlist with its parasitics, one corner alone
        set corner $::env(HANDOFF_CORNER)
        set mode $::env(HANDOFF_MODE)
        load_corner $corner
        read_kit_lefs
        read_verilog $handoff_dir/$design_top.v
        link_design $design_top
        read_corner_spef $corner
        read_port_sdc $handoff_dir/${design_top}_$mode.sdc

        # Measure every port with the SDC's load
        set name [model_name $mode $corner]
        set measures [measure_ports $::env(HANDOFF_CLOCK_PORTS)]
        dict set measures load [sdc_load $handoff_dir/${design_top}_$mode.sdc]
        if {[llength [get_clocks -quiet mask_clk]]} {
            dict set measures mask_bus [mask_bus_slacks [get_ports {mask_data[*] mask_grp[*] mask_valid}]]
            puts [format "handoff: %s flat mask bus against mask_clk: setup %.2f ps, hold %.2f ps" $name \
                {*}[dict values [dict get $measures mask_bus]]]
        }
        global check_dir
        file mkdir $check_dir
        write_measures $check_dir/flat_$name.tcl $measures
        wrote $check_dir/flat_$name.tcl

        # Count the ports and arcs
        set kinds {}
        dict for {key figures} [dict get $measures late] {
            dict incr kinds [lindex $key 1]
        }
        puts "handoff: $name flat arcs by kind: $kinds"

        # Report the arcs whose early and late figures lie more than the tolerance apart
        set counts {}
        set over {}
        set largest {}
        dict for {key figures} [dict get $measures late] {
            lassign $key port kind clock
            set group "[regsub {\[\d+\]$} $port {[*]}] $kind $clock"
            dict for {rf late} $figures {
                if {![dict exists $measures early $key $rf]} {
                    continue
                }
                set difference [expr {$late - [dict get $measures early $key $rf]}]
                dict incr counts $group
                if {abs($difference) > $model_tolerance} {
                    dict incr over $group
                }
                if {![dict exists $largest $group] || abs($difference) > abs([lindex [dict get $largest $group] 0])} {
                    dict set largest $group [list $difference "$key $rf"]
                }
            }
        }
        dict for {group count} $over {
            lassign [dict get $largest $group] difference label
            puts [format "handoff: %s late less early, %s: %d of %d figures over %.1f ps, largest %.2f ps (%s)" \
                $name $group $count [dict get $counts $group] $model_tolerance $difference $label]
        }
        puts "handoff: $name: [dict size $over] groups of arcs with early and late figures over\
            $model_tolerance ps apart"

        # List the ports without an arc
        set without {}
        dict for {port reason} [dict get $measures without] {
            dict lappend without $reason $port
        }
        dict for {reason ports} $without {
            puts "handoff: $name flat: no arc ($reason): $ports"
        }
    }

    check-model {
        # Read one model back in a top that instances it, or an early and a late model as the top reads them
        set side $::env(HANDOFF_SIDE)
        set flat [read_measures $::env(HANDOFF_FLAT)]
        set models [dict create [expr {$side eq "pair" ? "late" : $side}] $::env(HANDOFF_MODEL)]
        if {$side eq "pair"} {
            dict set models early $::env(HANDOFF_EARLY_MODEL)
        }
        set texts {}
        set libraries {}
        dict for {model_side lib} $models {
            set handle [open $lib]
            dict set texts $model_side [read $handle]
            close $handle
            regexp {library\s*\(\s*(\w+)\s*\)} [dict get $texts $model_side] -> library
            dict set libraries $model_side $library
        }
        set library [lindex [dict values $libraries] 0]
        set label [join [dict values $libraries] " with "]
        read_lef $tech_lef
        read_lef $handoff_dir/$design_top.lef

        # Take the late model for max and the early one for min, as the top does
        if {$side eq "pair"} {
            read_liberty -max [dict get $models late]
            read_liberty -min [dict get $models early]
        } else {
            read_liberty [dict get $models $side]
        }
        set check_dir [file dirname $::env(HANDOFF_FLAT)]
        write_harness $check_dir/harness_$library.v $library $design_top
        read_verilog $check_dir/harness_$library.v
        link_design model_harness

        # Count the views' pins
        set ports [final_port_count]
        foreach model_library [dict values $libraries] {
            require {[lib_pin_count $model_library] == $ports} "$model_library.lib has\
                [lib_pin_count $model_library] pins, the final database $ports ports"
        }

        # Time every arc and compare it with flat timing of the same side
        # A pair compares its late figures, which the top takes from the late
        # model, and its early figures, which it takes from the early model.
        set model [model_arcs $library $design_top]
        set figures [time_model_arcs [dict get $model arcs] [dict get $flat load] [dict get $flat clocks]]
        set failures {}
        set summaries {}
        dict for {model_side text} $texts {
            set side_figures [dict merge [dict get $figures $model_side] [model_clock_trees $text]]
            set result [compare_model [dict get $flat $model_side] [dict get $model arcs] $side_figures \
                $model_tolerance]
            foreach failure [dict get $result failures] {
                lappend failures [expr {$side eq "pair" ? "$model_side $failure" : $failure}]
            }
            dict set summaries $model_side [dict get $result summary]
        }
        foreach other [dict get $model others] {
            lappend failures "$other: an arc of a kind that is not compared"
        }
        dict for {port reason} [dict get $flat without] {
            if {$reason eq "untimed"} {
                lappend failures "$port: timed by no arc in flat timing"
            }
        }
        dict for {port ends} [dict get $flat through] {
            lappend failures "$port: a path to [dict keys $ends] without a register, not modelled"
        }

        # Time the mask bus as the top times it, against the forwarded clock at the block's pin
        # The model launches the bus on every core_clk edge; the bus changes on
        # one edge in four, three core cycles ahead of the mask_clk edge that
        # captures it, so setup moves back and hold forward by three cycles.
        # The pair's slack may fall below the flat one by the clock
        # reconvergence pessimism that flat timing removes, but it must not
        # exceed it by more than the tolerance.
        if {$side eq "pair" && [dict exists $flat mask_bus]} {
            set bus [get_ports {mask_data[*] mask_grp[*] mask_valid}]
            unset_output_delay -clock core_clk $bus
            create_generated_clock -name mask_clk -source [get_ports core_clk] -divide_by 4 [get_pins u_block/mask_clk]
            set_propagated_clock [get_clocks mask_clk]
            set_output_delay -clock mask_clk -max 1600 $bus
            set_output_delay -clock mask_clk -min -500 $bus
            set_multicycle_path -setup -start 3 -from [get_clocks core_clk] -to [get_clocks mask_clk]
            set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to [get_clocks mask_clk]
            set top [mask_bus_slacks $bus]
            foreach check {setup hold} {
                set top_slack [dict get $top $check]
                set flat_slack [dict get $flat mask_bus $check]
                if {$top_slack eq ""} {
                    lappend failures "mask bus: no $check path against mask_clk at the top"
                    continue
                }
                set difference [expr {$top_slack - $flat_slack}]
                puts [format "handoff: %s mask bus %s slack against mask_clk: %.2f ps through the models,\
                    %.2f ps flat, difference %+.2f ps" $label $check $top_slack $flat_slack $difference]
                if {$difference > $model_tolerance} {
                    lappend failures [format "mask bus: %s slack %.2f ps above flat timing" $check $difference]
                }
            }
        }

        # Report the counts and the worst difference of each kind
        dict for {model_side summary} $summaries {
            foreach kind {setup hold clock_to_output clock_tree_min clock_tree_max} {
                if {![dict exists $summary $kind]} {
                    continue
                }
                lassign [dict get $summary "$kind worst"] difference arc model_value flat_value
                puts [format "handoff: %s %-5s %-15s %4d arcs, %5d figures, worst difference %+.2f ps\
                    (%s: model %.2f, flat %.2f)" $label $model_side $kind [dict get $summary $kind] \
                    [dict get $summary "$kind figures"] $difference $arc $model_value $flat_value]
            }
        }
        set without {}
        dict for {port reason} [dict get $flat without] {
            dict lappend without $reason [regsub {\[\d+\]$} $port {[*]}]
        }
        dict for {reason ports} $without {
            set counted {}
            foreach port $ports {
                dict incr counted $port
            }
            puts "handoff: $label ports without an arc, $reason: $counted"
        }
        foreach failure $failures {
            puts "handoff: $label FAIL $failure"
        }
        require {[llength $failures] == 0} "$label: every arc within $model_tolerance ps of flat timing\
            ([llength $failures] failures)"
    }

    damage-model {
        # Copy a model with two arcs damaged
        # A late model gets 20 ps more setup on ms_tvalid and loses the arc to
        # mask_data[0]. An early model gets 20 ps less hold on ms_tvalid and
        # 20 ps more delay to mask_data[0], about the gap between its early and
        # late figures. The check must fail on the copy for both; flow/handoff.sh
        # runs it and looks for the two failures listed in the .expect file.
        set source $::env(HANDOFF_MODEL)
        set copy $::env(HANDOFF_DAMAGED)
        set side $::env(HANDOFF_SIDE)
        set handle [open $source]
        set text [read $handle]
        close $handle

        # Name the copy's library apart from the model's, so that its failures name the copy
        if {![regsub {^library \((\w+)\)} $text {library (\1_damaged)} text]} {
            error "handoff: no library line in $source"
        }

        # Change the rising setup or hold of ms_tvalid by 20 ps
        set check [expr {$side eq "early" ? "hold" : "setup"}]
        set change [expr {$side eq "early" ? -20.0 : 20.0}]
        set pin_start [string first {pin("ms_tvalid") } $text]
        set group [string first "timing_type : ${check}_rising;" $text $pin_start]
        regexp {related_pin : "(\w+)";} [string range $text $pin_start $group] -> input_clock
        set value_start [expr {[string first "values(\"" $text $group] + 8}]
        set value_end [expr {[string first "\"" $text $value_start] - 1}]
        set old [string range $text $value_start $value_end]
        set new [format %.5f [expr {$old + $change}]]
        set text [string replace $text $value_start $value_end $new]
        puts "handoff: damaged the $check of ms_tvalid to $input_clock from $old to $new ps"

        # Remove the clock-to-output arc of mask_data[0], or delay it by 20 ps
        set output_clock [lindex [lindex [pin_timing_groups $text {mask_data[0]}] 0] 0]
        if {$side eq "early"} {
            set pin_start [string first {pin("mask_data[0]") } $text]
            set pin_end [closing_brace $text [string first "\{" $text $pin_start]]
            foreach table {cell_rise cell_fall} {
                set value_start [expr {[string first "values(\"" $text [string first $table $text $pin_start]] + 8}]
                set value_end [expr {[string first "\"" $text $value_start] - 1}]
                if {$value_end > $pin_end} {
                    error "handoff: no $table table in the arc to mask_data\[0\]"
                }
                set values {}
                foreach value [split [string range $text $value_start $value_end] ,] {
                    lappend values [expr {$value + 20.0}]
                }
                set text [string replace $text $value_start $value_end [liberty_row $values]]
            }
            puts "handoff: delayed the arc from $output_clock to mask_data\[0\] by 20 ps"
        } else {
            set text [replace_timing_groups $text {mask_data[0]} $output_clock ""]
            puts "handoff: removed the arc from $output_clock to mask_data\[0\]"
        }
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        wrote $copy

        # List the failures that the check must report
        set handle [open $copy.expect w]
        puts $handle [list ms_tvalid $check $input_clock rise]
        puts $handle [list {mask_data[0]} clock_to_output $output_clock rise]
        close $handle
    }

    check-sdc {
        # Look for the helper in a hand-off SDC
        set sdc $::env(HANDOFF_SDC_FILE)
        set handle [open $sdc]
        set text [read $handle]
        close $handle
        require {![regexp -line {^\s*source\M} $text]} "$sdc sources no file"
        require {![regexp {clock_arrival|at_mean_arrival} $text]} "$sdc calls no helper"

        # Read it back on the final database
        define_corners SS
        load_corner SS
        read_db $build_dir/6_final.odb
        read_sdc $sdc
        set clocks {}
        foreach clock [all_clocks] {
            lappend clocks [get_property $clock full_name]
        }
        set clocks [lsort $clocks]
        set expected [lsort $::env(HANDOFF_CLOCKS)]
        require {$clocks eq $expected} "$sdc defines the clocks $clocks"
        puts "handoff: $sdc has [regexp -all -line {^set_input_delay} $text] input delays,\
            [regexp -all -line {^set_output_delay} $text] output delays"
    }

    check-lef {
        # Read the abstract back with the technology LEF
        set lef $::env(HANDOFF_LEF)
        set ports [final_port_count]
        read_lef $tech_lef
        read_lef $lef
        set master [[ord::get_db] findMaster $design_top]
        require {$master ne "NULL"} "$lef defines $design_top"

        # Count the pins and the shapes on each layer
        set layers {}
        set pins 0
        foreach mterm [$master getMTerms] {
            incr pins
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict incr layers "pin [[$box getTechLayer] getName]"
                }
            }
        }
        foreach box [$master getObstructions] {
            dict incr layers "obstruction [[$box getTechLayer] getName]"
        }
        puts "handoff: $design_top [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
            $pins pins, shapes by layer: $layers"
        require {$pins == $ports} "$pins pins in the abstract, $ports ports in the final database"

        # Require the wires and cuts to stay within M1 to M7
        # The abstract also obstructs the threshold implant layers over the
        # block; the top's router and placer don't read them.
        set allowed {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
        set tech [ord::get_db_tech]
        dict for {key count} $layers {
            lassign $key kind layer
            set type [[$tech findLayer $layer] getType]
            if {$type in {ROUTING CUT}} {
                require {$layer in $allowed} "$count $kind shapes on $layer, within M1 to M7"
            } else {
                puts "handoff: $count $kind shapes on $layer, a $type layer"
            }
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            require {[dict exists $layers "obstruction $layer"]} "$layer obstructed"
        }
    }

    check-netlist {
        # Count the cells that the final database has beside its fill, decap and tap cells
        set final_db [odb::dbDatabase_create]
        odb::read_db $final_db $build_dir/6_final.odb
        set final_block [[$final_db getChip] getBlock]
        set physical [physical_only_masters $final_block]
        set expected [expr {[llength [$final_block getInsts]] - [tcl::mathop::+ 0 {*}[dict values $physical]]}]

        # Read the netlist back on the kit's views
        set netlist $::env(HANDOFF_NETLIST)
        read_kit_lefs
        read_verilog $netlist
        link_design $design_top
        set block [ord::get_db_block]
        set instances [llength [$block getInsts]]
        set found [tcl::mathop::+ 0 {*}[dict values [physical_only_masters $block]]]
        require {$found == 0} "$found fill, decap or tap instances in $netlist"
        require {$instances == $expected} "$instances instances in $netlist, $expected logical ones in the database"
    }

    check-lib {
        # Read the three functional views back, a scene each, on the abstract
        # The shift views have other arcs, so check-model reads each of them alone.
        set ports [final_port_count]
        set corners {SS TT FF}
        read_lef $tech_lef
        read_lef $handoff_dir/$design_top.lef
        set scenes {}
        foreach corner $corners {
            lappend scenes [model_name func $corner]
        }
        define_corners {*}$scenes
        foreach scene $scenes {
            read_liberty -corner $scene $::env(HANDOFF_LIB_DIR)/$scene.lib
        }

        # Count each view's pins, a bus counting by its bits
        foreach scene $scenes {
            require {[lib_pin_count $scene] == $ports} "$scene.lib has [lib_pin_count $scene] pins,\
                the final database $ports ports"
        }

        # Instance the block between ports that time a few of its arcs
        global check_dir
        file mkdir $check_dir
        set handle [open $check_dir/handoff_check.v w]
        puts $handle "module handoff_check (core_clk, cfg_clk, rd_clk, ms_tvalid, mask_valid, cfg_rvalid, tag_valid);"
        puts $handle "  input core_clk, cfg_clk, rd_clk, ms_tvalid;"
        puts $handle "  output mask_valid, cfg_rvalid, tag_valid;"
        puts $handle "  $design_top u_block (.core_clk(core_clk), .cfg_clk(cfg_clk), .rd_clk(rd_clk), .ms_tvalid(ms_tvalid),"
        puts $handle "    .mask_valid(mask_valid), .cfg_rvalid(cfg_rvalid), .tag_valid(tag_valid));"
        puts $handle "endmodule"
        close $handle
        read_verilog $check_dir/handoff_check.v
        link_design handoff_check
        global core_period
        create_clock -name core_clk -period $core_period [get_ports core_clk]
        create_clock -name cfg_clk -period [expr {2 * $core_period}] [get_ports cfg_clk]
        create_clock -name rd_clk -period 2500 [get_ports rd_clk]

        # Propagate the clocks, so that the views' clock tree arcs count
        # With ideal clocks, OpenSTA takes the block's insertion delay off its
        # clock-to-output arcs.
        set_propagated_clock [all_clocks]
        set_input_delay 0 -clock core_clk [get_ports ms_tvalid]
        set_output_delay 0 -clock core_clk [get_ports mask_valid]
        set_output_delay 0 -clock cfg_clk [get_ports cfg_rvalid]
        set_output_delay 0 -clock rd_clk [get_ports tag_valid]

        # Read clock-to-output and setup at each corner, in ps
        # The views' arcs have one table each, so the early figure differs from
        # the late one only by the edge at the output.
        set figures {}
        foreach corner $corners {
            foreach {label endpoint side} {
                "core_clk to mask_valid, late" mask_valid max
                "core_clk to mask_valid, early" mask_valid min
                "cfg_clk to cfg_rvalid, late" cfg_rvalid max
                "rd_clk to tag_valid, late" tag_valid max
                "ms_tvalid setup to core_clk" u_block/ms_tvalid max
            } {
                set target [get_ports -quiet $endpoint]
                if {![llength $target]} {
                    set target [get_pins $endpoint]
                }
                set paths [find_timing_paths -scenes [model_name func $corner] -path_delay $side -to $target]
                require {[llength $paths] == 1} "$corner: a path for $label"
                set path [lindex $paths 0]
                if {[string match *setup* $label]} {
                    set value [expr {$core_period - [get_property $path slack]}]
                } else {
                    set value [get_property [lindex [get_property $path points] end] arrival]
                }
                dict set figures $label $corner $value
                puts [format "handoff: %-2s %-32s %8.1f ps" $corner $label $value]
            }
        }

        # Require the fast view to be faster than the typical one, and that than the slow one
        foreach label {"core_clk to mask_valid, late" "core_clk to mask_valid, early" "cfg_clk to cfg_rvalid, late"
                "rd_clk to tag_valid, late"} {
            set ss [dict get $figures $label SS]
            set tt [dict get $figures $label TT]
            set ff [dict get $figures $label FF]
            require {$ff < $tt && $tt < $ss} [format "%s: FF %.1f < TT %.1f < SS %.1f ps" $label $ff $tt $ss]
        }
    }

    default {
        error "handoff: unknown step $step"
    }
}
