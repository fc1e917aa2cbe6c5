# Worst setup path of each path class, one corner a session
# Reads a stage's database with the flow's SDC, estimates wires from placement
# (or reads the stage's global-route parasitics) and reports, for each class of
# the data flow, the worst setup path: slack, start and end, and its data
# arrival split into cell delay and wire delay. Writes a reStructuredText table
# and the full path of each class. A class that finds no path fails the report.
#
# With REPORT_CHECK=hold the session reports hold of the gate enable class
# alone, in the mode that REPORT_MODE names (func or shift) and whose SDC
# FLOW_SDC gives; the flow runs it at the fast corner. In func mode a session
# that finds no hold path fails. In shift mode test_mode is 1 and every macro
# clock gate's enable is the constant 0 (rtl/cec_sram_256x64.sv), so the class
# has no timed hold path there: the report says so in its table and log, and
# fails when an enable without a hold path is not constant.
source $::env(FLOW_DIR)/setup.tcl

set stage $::env(REPORT_STAGE)
set check [expr {[info exists ::env(REPORT_CHECK)] ? $::env(REPORT_CHECK) : "setup"}]
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
if {$check ni {setup hold} || $mode ni {func shift}} {
    error "classes: unknown check $check or mode $mode"
}
if {$check eq "setup" && $mode ne "func"} {
    error "classes: the setup classes are reported in func mode only"
}
set corner [lindex $flow_corners 0]
if {[llength $flow_corners] != 1} {
    error "classes: load one corner, not $flow_corners"
}
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
load_stage $build_dir/$stage.odb
switch $::env(REPORT_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        read_spef $build_dir/${stage}_$corner.spef
    }
    extracted {
        # Parasitics extracted from the routed database, as the sign-off command writes them
        read_spef $::env(REPORT_SPEF_DIR)/$corner.spef
    }
    default {
        error "classes: unknown parasitics $::env(REPORT_PARASITICS)"
    }
}
set report_dir $build_dir/reports
set label $::env(REPORT_LABEL)

# Register and macro instances, by name
set registers {}
set macros {}
foreach cell [all_registers -cells] {
    if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend macros $cell
    } else {
        lappend registers $cell
    }
}
if {![llength $registers] || [llength $macros] != 18} {
    error "classes: [llength $registers] registers and [llength $macros] macros found, expected 18 macros"
}

proc cells_named {cells pattern} {
    set found {}
    foreach cell $cells {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "classes: no cell matches $pattern"
    }
    return $found
}

set lane_prefix {^lane\[[0-9]\]\.}
set loader [cells_named $registers {^u_loader\.}]
set recipe_macros [cells_named $macros {\.u_rcp[0-2]\.}]
set rotate_scramble [cells_named $registers "${lane_prefix}u_lane\\.(u_rotate\\.|rotated|scramble|u_lfsr\\.)"]
set transport [cells_named $registers "${lane_prefix}(fill_data|fill_word|fill_we|u_rowbuf\\.g_fill)"]
set shift_load [cells_named $registers "${lane_prefix}u_rowbuf\\.(shift_half|beat_word)"]
set row_gates [cells_named [get_cells *] "${lane_prefix}u_rowbuf\\..*icg"]

# The macro clock gates: kit clock gate cells (ICG*) whose gated clock reaches
# a macro's clock pin, directly or through clock buffers and inverters. Each of
# the 18 macros must have exactly one; the class ends at their enable pins.
proc gate_macro_clocks {gate} {
    set reached {}
    set pending [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        # A clock tree's dummy load (clkload*) is a buffer or inverter whose
        # output has no net
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        if {[get_full_name $net] in $seen} {
            continue
        }
        lappend seen [get_full_name $net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match fakeram* $master] && [get_property $pin is_clock]} {
                lappend reached [get_full_name $cell]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {[llength $next]} {
                        lappend pending $next
                    }
                }
            }
        }
    }
    return $reached
}

set macro_gates {}
set gated_macros {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set reached [gate_macro_clocks $gate]
    if {![llength $reached]} {
        continue
    }
    if {[llength $reached] != 1} {
        error "classes: clock gate [get_full_name $gate] reaches [llength $reached] macro clock pins: $reached"
    }
    lappend macro_gates $gate
    lappend gated_macros [lindex $reached 0]
}
if {[llength $macro_gates] != 18 || [llength [lsort -unique $gated_macros]] != 18} {
    error "classes: [llength $macro_gates] macro clock gates found for\
        [llength [lsort -unique $gated_macros]] macros, expected one for each of the 18"
}
set gate_enables [get_pins -of_objects $macro_gates -filter "lib_pin_name == ENA"]
if {[llength $gate_enables] != 18} {
    error "classes: [llength $gate_enables] enable pins on the 18 macro clock gates"
}
set bond [cells_named $registers {^(u_bond\.|mask_data|mask_grp|mask_valid)}]
set west_stream [get_ports {ms_tdata[*] ms_tvalid ms_tlast}]
set west_strobes [get_ports {tg_sof tg_grp}]
set cfg_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready
    cfg_araddr[*] cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*]
    cfg_rresp[*] cfg_rvalid cfg_irq}]
set mask_outputs [get_ports {mask_data[*] mask_grp[*] mask_valid}]
set register_clocks [get_pins -of_objects [concat $registers $macros] -filter "direction == input && is_clock"]

# The classes: name, description, find_timing_paths arguments
set classes [list \
    [list west_stream "west stream inputs into their first register" [list -from $west_stream]] \
    [list west_strobes "strobe inputs tg_sof, tg_grp" [list -from $west_strobes]] \
    [list stream_ready "ms_tready output" [list -to [get_ports ms_tready]]] \
    [list loader "registers into the loader" [list -from $register_clocks -to $loader]] \
    [list into_macros "registers into the macros' inputs" [list -from $registers -to $macros]] \
    [list out_of_macros "macro outputs into registers" [list -from $macros -to $registers]] \
    [list pointer_loop "recipe macro output to recipe macro address" [list -from $recipe_macros -to $recipe_macros]] \
    [list rotate_scramble "into rotate and scramble registers" [list -to $rotate_scramble]] \
    [list transport_north "transport registers and fill buffers" [list -to $transport]] \
    [list swap_shift_load "swap into shift buffers and row clock gates" [list -to [concat $shift_load $row_gates]]] \
    [list axi_inputs "AXI inputs at cfg_clk" [list -from $cfg_inputs]] \
    [list axi_outputs "AXI outputs at cfg_clk" [list -to $cfg_outputs]] \
    [list core_to_cfg "core_clk registers into cfg_clk registers" [list -from [get_clocks core_clk] -to [get_clocks cfg_clk]]] \
    [list cfg_to_core "cfg_clk registers into core_clk registers" [list -from [get_clocks cfg_clk] -to [get_clocks core_clk]]] \
    [list bond_mask "into bond registers and the mask bus" [list -to [concat $bond $mask_outputs]]] \
    [list gate_enables "enables of the 18 macro clock gates" [list -to $gate_enables]] \
    [list all "every path" {}] \
]

# Split a path's data arrival into cell and wire delay: a step that ends on an
# instance's output pin is cell delay, one that ends on an input pin or an
# output port is wire delay, and the first step (clock to launch or input
# delay) is counted apart as the launch.
proc pin_is_output {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/([^/]+)$} $name -> inst_name term_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $term_name]
            if {$iterm ne "NULL"} {
                return [$iterm isOutputSignal]
            }
        }
    }
    # An output port ends the path on a wire
    if {[$block findBTerm $name] ne "NULL"} {
        return 0
    }
    error "classes: cannot read $name in the path report"
}

proc path_split {path_end} {
    global report_dir
    set scratch $report_dir/path_classes.tmp
    sta::set_report_path_format full
    sta::set_report_path_fields 1 0 0 0 0 0 0 0
    sta::set_report_path_digits 2
    sta::redirect_file_begin $scratch
    sta::report_path_end $path_end
    sta::redirect_file_end
    set handle [open $scratch]
    set report [read $handle]
    close $handle
    file delete $scratch
    set cell 0.0
    set wire 0.0
    set launch ""
    set cells 0
    set in_data 0
    foreach line [split $report "\n"] {
        if {[regexp {data arrival time} $line]} {
            break
        }
        if {![regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]} {
            continue
        }
        # The clock network ends at the launch pin; data steps follow it
        if {!$in_data} {
            if {[regexp {/(CLK|CLKA|clk)$} $pin] || [llength [get_ports -quiet $pin]]} {
                set in_data 1
                set launch [expr {$time}]
            }
            continue
        }
        if {[pin_is_output $pin]} {
            set cell [expr {$cell + $delay}]
            incr cells
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    if {$launch eq ""} {
        error "classes: no launch point in the path report:\n$report"
    }
    return [list $launch $cell $wire $cells $report]
}

# Hold of the gate enable class, at the loaded corner in the named mode
if {$check eq "hold"} {
    # The mode's SDC must hold test_mode at the mode's value
    set test_value [expr {$mode eq "shift" ? 1 : 0}]
    set test_net [[[ord::get_db_block] findBTerm test_mode] getNet]
    set test_loads [get_pins -quiet -of_objects [get_nets [$test_net getName]] -filter "direction == input"]
    if {![llength $test_loads]} {
        error "classes: no load on test_mode"
    }
    foreach pin $test_loads {
        if {[sta::pin_sim_logic_value $pin] ne $test_value} {
            error "classes: $mode mode, but test_mode reads [sta::pin_sim_logic_value $pin] at [get_full_name $pin]"
        }
    }
    set found [find_timing_paths -path_delay min -group_path_count 1 -to $gate_enables]
    set handle [open $report_dir/${label}_classes_hold_${mode}_$corner.rst w]
    puts $handle ".. Written by flow/path_classes.tcl: $stage, $mode mode, corner $corner,\
        $::env(REPORT_PARASITICS) parasitics,\n   constraints $::env(FLOW_SDC)\n"
    if {![llength $found]} {
        if {$mode eq "func"} {
            close $handle
            error "classes: no hold path in class gate_enables in func mode"
        }
        # No path in shift: each enable must be a constant
        set values {}
        foreach pin $gate_enables {
            set value [sta::pin_sim_logic_value $pin]
            if {$value ni {0 1}} {
                close $handle
                error "classes: shift mode, no hold path to [get_full_name $pin], which is not constant ($value)"
            }
            dict incr values $value
        }
        set text "no timed hold path in shift mode: test_mode is 1 and the enables of all 18 macro clock gates\
            are constant ([join [lmap {value count} $values {format "%d at %s" $count $value}] {, }])"
        puts "classes: gate_enables hold $mode $corner: $text"
        puts $handle "Gate enables (enables of the 18 macro clock gates), hold: $text."
        close $handle
        puts "classes: wrote $report_dir/${label}_classes_hold_${mode}_$corner.rst"
        exit
    }
    set path_end [lindex $found 0]
    foreach candidate $found {
        if {[get_property $candidate slack] < [get_property $path_end slack]} {
            set path_end $candidate
        }
    }
    if {[catch {path_split $path_end} split]} {
        close $handle
        error "classes: class gate_enables hold: $split"
    }
    lassign $split launch cell wire cells report
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    # Hold slack of each enable, to show the spread over the 18 gates
    set slacks {}
    foreach pin $gate_enables {
        set pin_paths [find_timing_paths -path_delay min -to $pin]
        if {![llength $pin_paths]} {
            close $handle
            error "classes: $mode mode, no hold path to [get_full_name $pin]"
        }
        lappend slacks [get_property [lindex $pin_paths 0] slack]
    }
    set count [llength $slacks]
    set low [tcl::mathfunc::min {*}$slacks]
    set high [tcl::mathfunc::max {*}$slacks]
    set mean [expr {[tcl::mathop::+ {*}$slacks] / $count}]
    puts [format "classes: %-16s hold %6s %s slack %8.1f ps  cells %6.1f ps  wires %6.1f ps  depth %2d  %s -> %s" \
        gate_enables $mode $corner $slack $cell $wire $cells $start $end]
    puts [format "classes: gate_enables hold %s %s: %d enables, slack %.1f to %.1f ps, mean %.1f ps" \
        $mode $corner $count $low $high $mean]
    puts $handle ".. list-table::\n   :header-rows: 1\n"
    puts $handle "   * - class\n     - hold slack (ps)\n     - cell delay (ps)\n     - wire delay (ps)\n     - cells\n     - start\n     - end"
    puts $handle [format "   * - %s\n     - %.1f\n     - %.1f\n     - %.1f\n     - %d\n     - ``%s``\n     - ``%s``" \
        "gate_enables (enables of the 18 macro clock gates)" $slack $cell $wire $cells $start $end]
    puts $handle [format "\nHold slack over the %d enables: %.1f to %.1f ps, mean %.1f ps." $count $low $high $mean]
    close $handle
    set paths_file [open $report_dir/${label}_classes_hold_${mode}_$corner.rpt w]
    puts $paths_file "=== gate_enables: enables of the 18 macro clock gates, hold, $mode mode"
    puts $paths_file $report
    close $paths_file
    puts "classes: wrote $report_dir/${label}_classes_hold_${mode}_$corner.rst"
    exit
}

set rows {}
set paths_file [open $report_dir/${label}_classes_$corner.rpt w]
foreach class $classes {
    lassign $class name description arguments
    set found [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
    if {![llength $found]} {
        error "classes: no path in class $name"
    }
    # Without -from or -to the search gives one path for each group: take the worst
    set path_end [lindex $found 0]
    foreach candidate $found {
        if {[get_property $candidate slack] < [get_property $path_end slack]} {
            set path_end $candidate
        }
    }
    if {[catch {path_split $path_end} split]} {
        error "classes: class $name: $split"
    }
    lassign $split launch cell wire cells report
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    lappend rows [list $name $description $slack $cell $wire $cells $start $end]
    puts [format "classes: %-16s slack %8.1f ps  cells %6.1f ps  wires %6.1f ps  depth %2d  %s -> %s" \
        $name $slack $cell $wire $cells $start $end]
    puts $paths_file "=== $name: $description"
    puts $paths_file $report
}
close $paths_file

# Table of the classes
set handle [open $report_dir/${label}_classes_$corner.rst w]
puts $handle ".. Written by flow/path_classes.tcl: $stage, func mode, corner $corner, $::env(REPORT_PARASITICS) parasitics,\n   constraints $::env(FLOW_SDC)\n"
puts $handle ".. list-table::\n   :header-rows: 1\n"
puts $handle "   * - class\n     - slack (ps)\n     - cell delay (ps)\n     - wire delay (ps)\n     - cells\n     - start\n     - end"
foreach row $rows {
    lassign $row name description slack cell wire cells start end
    puts $handle [format "   * - %s\n     - %.1f\n     - %.1f\n     - %.1f\n     - %d\n     - ``%s``\n     - ``%s``" \
        "$name ($description)" $slack $cell $wire $cells $start $end]
}
close $handle
puts "classes: wrote $report_dir/${label}_classes_$corner.rst"
