# Routed ECO of cec

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/measures.tcl
source $::env(FLOW_DIR)/route_retry.tcl

set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)
set eco_script [file normalize [info script]]
set_thread_count $threads
set eco_dir $build_dir/eco
file mkdir $eco_dir

# Hold margin of the repair passes in ps, so that TT passes between SS and FF
# and the new wires fit. The passes time the routed nets from their extracted
# wires and the nets that the stage changed from placement estimates. On run C
# of release 2.0 the last pass's timing (its database, eco/4_shift_FF.odb,
# timed as the passes time it) against sign-off's FF timing of the final
# database, endpoint by endpoint at FF: over the 14,317 functional endpoints
# within 40 ps whose path has no changed net, sign-off was at most 2.5 ps
# lower (99th percentile 0.13 ps; shift mode 0.34 ps), so a 5 ps margin keeps
# 2 ps on them. Over the 489 whose path has a changed net, sign-off was up to
# 13.9 ps lower (99th percentile 4.3 ps; shift mode 703, 13.9 and 1.9 ps): the
# scan hop into u_bond.bus_idle, whose hold buffer's net was estimated at
# 17.0 ps of wire and routed at 10.2 ps. No margin that keeps the hold buffers
# few covers that tail, so the stage times its routed result again and
# repeats the repair where hold is under the floor (below).
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

# Hold floor in ps of the routed result in every mode at SS and FF, and the
# rounds of repair, placement and routing that the stage may take to reach it
set hold_floor 2.0
set max_rounds 3
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]

# Slew margin in percent of the limit
set slew_margin 5

# Setup margin in ps under which a path's cells move to SLVT
set slvt_margin 15

# Repair passes: mode, corner, database read, database written
# The mask bus passes (flow/eco_bus.tcl) come first, so that hold is repaired
# on the bus as it will be routed.
set pass_list {
    {func  SS eco/0_slvt.odb     eco/1_func_SS.odb}
    {func  FF eco/1_func_SS.odb  eco/2_func_FF.odb}
    {shift SS eco/2_func_FF.odb  eco/3_shift_SS.odb}
    {shift FF eco/3_shift_SS.odb eco/4_shift_FF.odb}
}
set mode_sdc [dict create func $::env(FLOW_SDC) shift $::env(SHIFT_SDC)]

# Worst slack of the loaded corner, in ps
proc worst {side} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack]
    if {![llength $paths]} {
        return none
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Net name -> its pins, for the nets of the block
proc net_pins {block} {
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Split each net whose loads' slew comes within a margin of its limit
# The kit's cell inputs take at most 320 ps at every corner; the limit is
# tightened by the margin for the report only. The new buffer takes the far
# half of the loads and stands at their centre.
proc split_slow_nets {margin tag} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set_max_transition [expr {320.0 * (100 - $margin) / 100.0}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
            # The report writes a name as the netlist has it; the database may
            # keep its brackets escaped
            set inst "NULL"
            foreach candidate [list [string map {\\ {}} $inst_name] $inst_name \
                    [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]] {
                if {$inst eq "NULL"} {
                    set inst [$block findInst $candidate]
                }
            }
            if {$inst eq "NULL"} {
                error "$tag no instance $inst_name in the slew report"
            }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![$net isDoNotTouch]} {
                dict set nets [$net getName] $net
            }
        }
    }
    set_max_transition 320 [current_design]
    set split 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < 1} {
            puts "$tag $name left as it is: [llength $loads] loads"
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set ranked {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
        }
        set ranked [lsort -real -decreasing -index 0 $ranked]
        if {[llength $loads] >= 4} {
            set far [lmap entry [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] {lindex $entry 1}]
        } else {
            # A net of few loads is slow through its wire: the loads beyond half
            # the farthest one's distance go behind a buffer halfway to them (a
            # scan chain's hop between two lanes, 90 um, on a release run)
            set reach [lindex $ranked 0 0]
            set far {}
            foreach entry $ranked {
                if {[lindex $entry 0] >= $reach / 2.0} {
                    lappend far [lindex $entry 1]
                }
            }
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set far_x [expr {$sum_x / [llength $far]}]
        set far_y [expr {$sum_y / [llength $far]}]
        if {[llength $loads] < 4} {
            set far_x [expr {($far_x + $dx) / 2}]
            set far_y [expr {($far_y + $dy) / 2}]
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx10_ASAP7_75t_L] ${name}_split]
        $buffer setLocation $far_x $far_y
        $buffer setPlacementStatus PLACED
        set far_net [odb::dbNet_create $block ${name}_far]
        foreach iterm $far {
            odb::dbITerm_disconnect $iterm
            odb::dbITerm_connect $iterm $far_net
        }
        odb::dbITerm_connect [$buffer findITerm A] $net
        odb::dbITerm_connect [$buffer findITerm Y] $far_net
        puts "$tag $name split: [llength $far] of [llength $loads] loads behind [$buffer getName]"
        incr split
    }
    puts "$tag [dict size $nets] nets within $margin% of the slew limit, $split split"
}

# Move the cells of the paths that end within a margin of setup to SLVT
# Placement, the hold buffers and the routed wires can take a few ps more than
# the stages before routing estimated from a path that had some; on the 1,200
# MHz grade the west stream's inputs into the loader's header flag end there
# (doc/plan.rst, The 1,200 MHz grade). Each data cell of such a path whose
# flavour is LVT or RVT takes its SLVT twin, which has the same footprint, so
# no wire changes; hold buffers and the clock network are left alone, and the
# hold passes that follow repair what the faster cells take from hold.
proc swap_to_slvt {margin tag} {
    set db [ord::get_db]
    set swapped 0
    foreach round {1 2 3} {
        set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
        set round_swaps 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                set name [[$inst getMaster] getName]
                if {[string match hold* [$inst getName]] || [$inst isFixed] || [$inst isDoNotTouch]} {
                    continue
                }
                if {![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL fast_name]} {
                    continue
                }
                set fast [$db findMaster $fast_name]
                if {$fast eq "NULL" || [$fast getWidth] != [[$inst getMaster] getWidth]} {
                    continue
                }
                $inst swapMaster $fast
                incr round_swaps
            }
        }
        if {!$round_swaps} {
            break
        }
        incr swapped $round_swaps
        puts "$tag round $round: $round_swaps cells on [llength $paths] paths within $margin ps moved to SLVT,\
            setup WNS [worst max] ps"
    }
    puts "$tag $swapped cells moved to SLVT"
}

# Append lines to a list file of the ECO
proc append_list {file_name lines} {
    set handle [open $file_name a]
    foreach line $lines {
        puts $handle $line
    }
    close $handle
}

proc read_list {file_name} {
    if {![file exists $file_name]} {
        return {}
    }
    set handle [open $file_name]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return [lsort -unique [lsearch -all -inline -not -exact $lines ""]]
}

# ---------------------------------------------------------------------------
# A timing session: one mode, one corner
# ---------------------------------------------------------------------------
# Each pass runs in a session of its own with one mode and one corner loaded,
# as sign-off times them: with both corners loaded, bond_clk takes the slow
# corner's latency up to its divider at the fast corner too (a false -44.6 ps
# into the divider's mask_valid register), and the port budgets would count
# from a mean over both corners. Setup is kept only at the loaded corner; the
# fast-corner buffers go on paths with hundreds of ps of setup to spare, and
# the reports after routing time every mode and corner again.
# ECO_PASS = extract, bus, align, trim, slew, slvt, repair or report; ECO_MODE, ECO_CORNER, ECO_IN, ECO_OUT, ECO_SPEF;
# ECO_PASS = route and place (placement and routing of a round's changes) are sessions without timing
# Route in a session of its own, from the placed database
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) eq "route"} {
    read_db $eco_dir/5_placed.odb
    set_routing_layers -signal M2-M7 -clock M5-M7
    detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1 -droute_end_iter 12
    check_placement -verbose
    write_db $build_dir/5_3_eco.odb
    exit
}

# Extract in a session that writes no database
# A database written after extraction gave the detailed router some 400,000
# violations among the old wires.
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) eq "extract"} {
    read_db $build_dir/$::env(ECO_IN)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    exit
}
# ---------------------------------------------------------------------------
# Place the new cells and route the changed nets, in a session of their own
# ---------------------------------------------------------------------------
# ECO_IN is the last repair pass's database; the lists in the ECO folder name
# the cells and nets that the passes of this round changed. ECO_ROUND numbers
# the round (flow/eco.tcl's driver, below), so that the fill of a later round
# has names of its own.
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) eq "place"} {
    set route_start [clock seconds]
    read_db $build_dir/$::env(ECO_IN)
    set block [ord::get_db_block]
    set new_cells {}
    foreach name [read_list $eco_dir/new_cells.txt] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend new_cells $inst
        }
    }
    set changed_nets {}
    foreach name [read_list $eco_dir/changed_nets.txt] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend changed_nets $net
        }
    }
    puts "eco: [llength $new_cells] new cells, [llength $changed_nets] changed nets"

    set_routing_layers -signal M2-M7 -clock M5-M7
    set_global_routing_layer_adjustment M2-M7 0.25

    # Make room for the new cells: take out the fill near each, in its row and
    # the rows next to it, widening the window until at least three times the
    # cell's width is free; the rest of the fill stays as routed
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set fill [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict lappend fill [expr {[$box yMin] / $row_height}] \
                [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set taken [dict create]
    foreach inst $new_cells {
        set box [$inst getBBox]
        set need [expr {3 * ([$box xMax] - [$box xMin])}]
        set reach 3000
        set rows 1
        while 1 {
            set x0 [expr {[$box xMin] - $reach}]
            set x1 [expr {[$box xMax] + $reach}]
            set y0 [expr {[$box yMin] - $rows * $row_height}]
            set y1 [expr {[$box yMax] + $rows * $row_height}]
            set found {}
            set width 0
            for {set row [expr {$y0 / $row_height - 1}]} {$row * $row_height < $y1} {incr row} {
                if {![dict exists $fill $row]} {
                    continue
                }
                foreach entry [dict get $fill $row] {
                    lassign $entry cell fx0 fy0 fx1 fy1
                    if {$fx1 > $x0 && $fx0 < $x1 && $fy1 > $y0 && $fy0 < $y1} {
                        lappend found $cell
                        incr width [expr {$fx1 - $fx0}]
                    }
                }
            }
            if {$width >= $need || $reach > 100000} {
                break
            }
            set reach [expr {2 * $reach}]
            set rows [expr {2 * $rows}]
        }
        foreach cell $found {
            dict set taken $cell 1
        }
    }
    foreach cell [dict keys $taken] {
        odb::dbInst_destroy $cell
    }
    puts "eco: removed [dict size $taken] fill cells around the new cells"

    # Global routing follows every change from here on
    global_route -start_incremental

    # Legalize only the new cells: the others are locked for the placer
    set new_names [dict create]
    foreach inst $new_cells {
        dict set new_names [$inst getName] 1
    }
    set unlocked {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    detailed_placement
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }

    # The changed nets lose their old wires, and the global router sees each
    # pin of a new cell connected again, so that it routes those nets anew
    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt

    # The incremental global route leaves a net without guides when all its pins
    # lie in one cell of its grid (97 hold buffers beside their loads), and the
    # detailed router then leaves such a net open. Give each of them the guides
    # that a full global route gives a local net: its pins' cells on M1 to M3.
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set eco_nets [dict create]
    foreach net $changed_nets {
        dict set eco_nets [$net getName] $net
    }
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set eco_nets [$net getName] $net
            }
        }
    }
    set guided 0
    dict for {name net} $eco_nets {
        if {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [[$iterm getInst] getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        set rect [odb::Rect]
        $rect init [expr {$x0 / $step * $step}] [expr {$y0 / $step * $step}] \
            [expr {($x1 + $step - 1) / $step * $step}] [expr {($y1 + $step - 1) / $step * $step}]
        foreach {layer via_layer} {M1 M2 M2 M3 M3 M3} {
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0]
            if {$layer eq "M1"} {
                $guide setIsConnectedToTerm 1
            }
        }
        incr guided
    }
    puts "eco: guides made for $guided local nets"

    # Fill the gaps again, with route.tcl's cells, ahead of the router
    set fill_cells {}
    foreach flavour $vt_flavours {
        foreach width {10 6 4 2 1} {
            lappend fill_cells DECAPx${width}_ASAP7_75t_$flavour
        }
        lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    set fill_prefix [expr {$::env(ECO_ROUND) == 1 ? "ECOFILL_" : "ECOFILL_$::env(ECO_ROUND)_"}]
    filler_placement -prefix $fill_prefix $fill_cells
    global_connect
    check_placement -verbose

    # Route the changed nets in a session of their own, again after DRT-1231
    # (flow/route_retry.tcl)
    set drc_report $build_dir/reports/5_3_eco_drc.rpt
    file delete -force $build_dir/5_3_eco.odb
    write_db $eco_dir/5_placed.odb
    route_with_retry eco: $eco_script $threads ECO_PASS $eco_dir/route_$::env(ECO_ROUND)_%d.log \
        $build_dir/5_3_eco.odb $eco_dir/5_placed.odb
    set markers 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        set markers [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
    puts "eco: wrote $build_dir/5_3_eco.odb"
    puts "eco: placement and routing took [expr {[clock seconds] - $route_start}] s"
    puts "eco: round $::env(ECO_ROUND): [llength $new_cells] cells placed, [llength $changed_nets] nets changed,\
        $markers router markers"
    exit
}

if {[info exists ::env(ECO_PASS)]} {
    set pass $::env(ECO_PASS)
    set mode $::env(ECO_MODE)
    set corner $::env(ECO_CORNER)
    set tag "eco $pass $mode $corner:"
    suppress_message STA 1212

    define_corners $corner
    foreach lib [kit_timing_libs $corner $build_dir/liberty] {
        read_liberty -corner $corner $lib
    }
    read_db $build_dir/$::env(ECO_IN)
    set block [ord::get_db_block]

    # Extracted wires, and placement estimates for the nets an earlier pass
    # changed (their wires are destroyed; the SPEF overrides every other net)
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set placed_spef $eco_dir/${pass}_${mode}_$corner.placed.spef
    estimate_parasitics -placement -spef_file $placed_spef
    read_spef $placed_spef
    file delete $placed_spef
    read_spef $::env(ECO_SPEF)

    # The mode's SDC with the tree built, after the wires, since its port
    # budgets count from the registers' mean clock arrival
    set ::clock_tree_built 1
    puts "$tag reading [dict get $mode_sdc $mode]"
    read_sdc [dict get $mode_sdc $mode]
    foreach pattern $dont_use_cells {
        set_dont_use [get_lib_cells $pattern]
    }
    puts "$tag before, setup WNS [worst max] ps, hold WNS [worst min] ps"
    if {$pass eq "report"} {
        report_checks -path_delay min -digits 1 -fields {cap slew}
        report_checks -path_delay max -digits 1
        puts "ECO_RESULT $mode $corner setup [worst max] hold [worst min]"
        exit
    }

    # Repair slew or hold, keeping the setup margin
    # Global-route estimates can fall well short of the extracted wires on a
    # long net: on a trial run a 122-pin rotate select net read 252 ps at
    # global route and 322 ps at FF after extraction (limit 320 ps), past the
    # global route stage's 10% margin. repair_design found that net here but
    # changed nothing, so in the slew passes each net within the margin of its
    # limit gets a buffer for the half of its loads farthest from the driver.
    set before [net_pins $block]
    set old_insts {}
    foreach inst [$block getInsts] {
        dict set old_insts [$inst getName] [$inst getMaster]
    }
    if {$pass in {bus align trim}} {
        source $::env(FLOW_DIR)/eco_bus.tcl
    } elseif {$pass eq "slew"} {
        split_slow_nets $slew_margin $tag
    } elseif {$pass eq "slvt"} {
        swap_to_slvt $slvt_margin $tag
    } else {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    }
    puts "$tag after, setup WNS [worst max] ps, hold WNS [worst min] ps"
    report_checks -path_delay min -group_path_count 3 -digits 1 -format end

    # Record new cells and changed nets; drop the stale wires of changed nets
    # A cell resized to another width is placed and routed again like a new
    # one; a change of threshold flavour keeps the footprint and the wires.
    set new_cells {}
    set resized_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_insts $name]} {
            lappend new_cells $name
        } elseif {[[dict get $old_insts $name] getWidth] != [[$inst getMaster] getWidth]} {
            lappend new_cells $name
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend resized_nets [[$iterm getNet] getName]
                }
            }
        }
    }
    set changed [lsort -unique $resized_nets]
    dict for {name pins} [net_pins $block] {
        if {(![dict exists $before $name] || [dict get $before $name] ne $pins) && $name ni $changed} {
            lappend changed $name
        }
    }
    dict for {name pins} $before {
        if {[$block findNet $name] eq "NULL"} {
            lappend changed $name
        }
    }
    set destroyed 0
    foreach name $changed {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    append_list $eco_dir/new_cells.txt $new_cells
    append_list $eco_dir/changed_nets.txt $changed
    puts "$tag [llength $new_cells] cells added, [llength $changed] nets changed, $destroyed wires destroyed"
    write_db $build_dir/$::env(ECO_OUT)
    exit
}

# ---------------------------------------------------------------------------
# The driver: repair passes, then placement and routing of the changes, in
# rounds until hold meets the floor
# ---------------------------------------------------------------------------
set start [clock seconds]
file delete -force {*}[glob -nocomplain $eco_dir/*]

# Run one timing session, print its summary lines and return its result
proc run_pass {pass mode corner in {out ""}} {
    global threads eco_dir eco_script
    set ::env(ECO_PASS) $pass
    set ::env(ECO_MODE) $mode
    set ::env(ECO_CORNER) $corner
    set ::env(ECO_IN) $in
    set ::env(ECO_OUT) $out
    # The extracted wires of the database read, once for each database
    set ::env(ECO_SPEF) $eco_dir/[file rootname [file tail $in]].spef
    if {![file exists $::env(ECO_SPEF)]} {
        set ::env(ECO_PASS) extract
        set log $eco_dir/extract_[file rootname [file tail $in]].log
        if {[catch {exec openroad -no_init -no_splash -exit -threads $threads $eco_script >& $log} message]
                || ![file exists $::env(ECO_SPEF)]} {
            error "eco: extraction of $in failed, see $log: $message"
        }
        set ::env(ECO_PASS) $pass
    }
    set log $eco_dir/${pass}_${mode}_${corner}_[file rootname [file tail $in]].log
    set failed [catch {exec openroad -no_init -no_splash -exit -threads $threads $eco_script >& $log} message]
    unset ::env(ECO_PASS)
    set handle [open $log]
    set text [read $handle]
    close $handle
    set result ""
    foreach line [split $text \n] {
        if {[regexp {^(eco |\[ERROR|\[INFO RSZ|Error)} $line] || [regexp {^(Iteration|\s*final \|)} $line]} {
            puts $line
        }
        regexp {^ECO_RESULT (.*)$} $line -> result
    }
    if {$failed || ($out ne "" && ![file exists $::build_dir/$out])} {
        error "eco: $pass session $mode $corner failed, see $log: $message"
    }
    return $result
}

# Slack of every mode and corner
proc report_all {odb_file} {
    set rows {}
    foreach mode {func shift} {
        foreach corner {SS FF} {
            lappend rows [run_pass report $mode $corner $odb_file]
        }
    }
    return $rows
}

set before [report_all 5_2_route.odb]
run_pass bus func SS 5_2_route.odb eco/0_bus.odb

# Align the forwarded clock in a session of its own, which times the
# isolated bus stages afresh
set align_start [clock seconds]
run_pass align func SS eco/0_bus.odb eco/0_align.odb
puts "eco: forwarded clock alignment took [expr {[clock seconds] - $align_start}] s"

# Split the nets near their slew limit at each corner
run_pass slew func SS eco/0_align.odb eco/0_slew_SS.odb
run_pass slew func FF eco/0_slew_SS.odb eco/0_slew_FF.odb

# Move the cells of the paths that end within the margin of setup to SLVT,
# ahead of the hold passes
run_pass slvt func SS eco/0_slew_FF.odb eco/0_slvt.odb
foreach entry $pass_list {
    lassign $entry mode corner in out
    run_pass repair $mode $corner $in $out
}
puts "eco: repair passes took [expr {[clock seconds] - $start}] s"

# Place the new cells and route the changed nets in a session of their own
proc place_and_route {in round} {
    global threads eco_dir eco_script build_dir
    set ::env(ECO_PASS) place
    set ::env(ECO_IN) $in
    set ::env(ECO_ROUND) $round
    set log $eco_dir/place_route_$round.log
    set failed [catch {exec openroad -no_init -no_splash -exit -threads $threads $eco_script >& $log} message]
    unset ::env(ECO_PASS)
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(eco:|\[ERROR|Error)} $line]} {
            puts $line
        }
    }
    close $handle
    if {$failed || ![file exists $build_dir/5_3_eco.odb]} {
        error "eco: placement and routing of round $round failed, see $log: $message"
    }
}

# The modes and corners of a report whose hold is under the floor
proc hold_under {rows floor} {
    set under {}
    foreach row $rows {
        lassign $row mode corner - setup - hold
        if {![string is double -strict $hold]} {
            error "eco: no hold figure for $mode $corner in the report: $row"
        }
        if {$hold < $floor} {
            lappend under [list $mode $corner $hold]
        }
    }
    return $under
}

# Time the routed result and repeat the hold passes where it is under the floor
# The routed database is extracted and timed again in every mode and corner.
# On run C of release 2.0 that timing of 5_3_eco.odb gave, in both modes at
# FF, the hold slack of sign-off's parasitics on the final database at every
# endpoint, equal to the 0.001 ps printed, so the floor is judged on it as it
# stands. Where hold is under the floor, the repair pass of
# that mode and corner runs again on the routed and extracted database, with
# the same margin, and its changes are placed and routed; after the last round
# a hold under the floor stops the stage.
set round 1
set route_start [clock seconds]
place_and_route [lindex $pass_list end 3] $round
puts "eco: round $round placement and routing took [expr {[clock seconds] - $route_start}] s"
set after [report_all 5_3_eco.odb]
set new_count [llength [read_list $eco_dir/new_cells.txt]]
while {[llength [set under [hold_under $after $hold_floor]]]} {
    if {$round >= $max_rounds} {
        error "eco: hold under $hold_floor ps after $round rounds: [join $under {, }]"
    }
    # Keep this round's result and lists; the next round's lists start empty
    file rename -force $build_dir/5_3_eco.odb $eco_dir/5_3_eco_round_$round.odb
    foreach list_name {new_cells changed_nets} {
        file rename -force $eco_dir/$list_name.txt $eco_dir/${list_name}_round_$round.txt
    }
    file delete -force $eco_dir/5_3_eco.spef
    incr round
    puts "eco: round $round: hold under $hold_floor ps at [join $under {, }] (mode, corner, ps); repair passes again there"
    set in eco/5_3_eco_round_[expr {$round - 1}].odb
    foreach entry $pass_list {
        lassign $entry mode corner
        if {[lsearch -exact [lmap entry $under {lrange $entry 0 1}] [list $mode $corner]] < 0} {
            continue
        }
        set out eco/r${round}_${mode}_$corner.odb
        run_pass repair $mode $corner $in $out
        set in $out
    }
    set route_start [clock seconds]
    place_and_route $in $round
    puts "eco: round $round placement and routing took [expr {[clock seconds] - $route_start}] s"
    incr new_count [llength [read_list $eco_dir/new_cells.txt]]
    set after [report_all 5_3_eco.odb]
}

# Trim the mask bus side delays on the routed wires and time the result again
# The trim changes threshold flavours only, on paths that end at mask_valid,
# so hold is judged again on the same floor but not repaired.
run_pass trim func SS 5_3_eco.odb eco/5_3_trim.odb
file rename -force $eco_dir/5_3_trim.odb $build_dir/5_3_eco.odb
file delete -force $eco_dir/5_3_eco.spef
set after [report_all 5_3_eco.odb]
if {[llength [set under [hold_under $after $hold_floor]]]} {
    error "eco: hold under $hold_floor ps after the side delay trim: [join $under {, }]"
}
puts "eco: wrote $build_dir/5_3_eco.odb after $round rounds, hold $hold_floor ps or more in every mode and corner"
set markers 0
if {[file exists $build_dir/reports/5_3_eco_drc.rpt]} {
    set handle [open $build_dir/reports/5_3_eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}

# Slack of every mode and corner before the stage and after its last round
puts [format "%-6s %-6s %10s %10s %10s %10s" mode corner "setup bef" "setup aft" "hold bef" "hold aft"]
foreach row_before $before row_after $after {
    lassign $row_before mode corner - setup_before - hold_before
    lassign $row_after - - - setup_after - hold_after
    puts [format "%-6s %-6s %10s %10s %10s %10s" $mode $corner $setup_before $setup_after $hold_before $hold_after]
}
puts "eco: $new_count cells added, $markers router markers, [expr {[clock seconds] - $start}] s in all"
file delete {*}[glob -nocomplain $eco_dir/*.spef]
