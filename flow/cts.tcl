# Clock trees of cec
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/measures.tcl

load_stage $build_dir/4_1_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set report_dir $build_dir/reports
unset_case_analysis [get_ports {scan_en test_mode}]

# Find the cell that each clock's source drives
# Each functional clock enters its tree through a scan clock mux, and the
# divided clock leaves its register through the buffer that the SDC names.
proc source_load {clock} {
    global block
    set source [get_property [get_clocks $clock] sources]
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
        set net [[$block findBTerm [get_full_name $source]] getNet]
    } else {
        set net [[sta::sta_to_db_pin $source] getNet]
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        error "cts: the source of $clock drives [llength $loads] cells, expected its clock mux"
    }
    return [lindex $loads 0]
}
set tree_clocks {core_clk bond_clk cfg_clk rd_clk}
foreach clock $tree_clocks {
    dict set muxes $clock [source_load $clock]
    puts "cts: $clock enters its tree at [[dict get $muxes $clock] getName]"
}

# Find the divider register behind the bond clock's buffer
set divider [clock_divider bond_clk]
puts "cts: bond_clk is divided by [$divider getName]"

# Find the register behind the mask_clk port
set net [[$block findBTerm mask_clk] getNet]
set mask_clock_register ""
while {$mask_clock_register eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "cts: no register drives the mask_clk port"
    }
    if {[[$driver getMaster] isSequential]} {
        set mask_clock_register $driver
    } else {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}
puts "cts: mask_clk leaves [$mask_clock_register getName]"

# Keep the clock muxes beside their ports
# The tree builder would move each mux to the middle of its sinks and leave
# the port's driver a long wire.
dict for {clock mux} $muxes {
    $mux setPlacementStatus FIRM
}

# Put the clock path's own cells on SLVT
# The muxes and the divider with its output stage lie on every path of their
# trees; the faster flavour shortens the insertion delay at SS. The divider's
# stage ends at the buffer that the SDC names as bond_clk's source. The clock
# gates stay LVT: with SLVT gates the tree builder's balance between gated
# and free branches left 90 ps of skew.
proc use_slvt {inst} {
    global db
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL fast_name]} {
        return 0
    }
    $inst swapMaster [$db findMaster $fast_name]
    return 1
}
set clock_cells [concat [dict values $muxes] [list $divider]]
set stage [[[$divider findITerm QN] getNet] getITerms]
foreach iterm $stage {
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend clock_cells [$iterm getInst]
    }
}
lappend clock_cells [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks bond_clk] sources]]]
set swapped 0
foreach inst [lsort -unique $clock_cells] {
    incr swapped [use_slvt $inst]
}
puts "cts: $swapped clock path cells moved to SLVT"

# Find the SRAM clock gates
# Each macro's clock pin is driven by its own clock gate (cec_macro_icg), and
# the gate's output net drives that pin alone. A gate is an ICG instance
# whose GCLK net reaches a block instance's clock pin; the plan has 18 SRAMs,
# so any other count stops the stage.
set sram_count 18
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set macro_pins {}
    set other_loads 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm
        } else {
            incr other_loads
        }
    }
    if {![llength $macro_pins]} {
        continue
    }
    if {[llength $macro_pins] != 1 || $other_loads} {
        error "cts: clock gate [$inst getName] drives [llength $macro_pins] macro pins and $other_loads other loads,\
            expected one macro clock pin alone"
    }
    dict set sram_gates $inst [lindex $macro_pins 0]
}
set block_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr block_count
    }
}
if {[dict size $sram_gates] != $sram_count || $block_count != $sram_count} {
    error "cts: [dict size $sram_gates] SRAM clock gates and $block_count macros found, expected $sram_count of each"
}
puts "cts: [dict size $sram_gates] SRAM clock gates found"

# Take the SRAM gates' and the divider's clock pins off the tree
# Each SRAM gate is hung on the register tree earlier than its registers, and
# the divider near the root, once the tree is built.
set core_root_net [[[dict get $muxes core_clk] findITerm Y] getNet]
set detached {}
dict for {gate macro_pin} $sram_gates {
    set clock_input [$gate findITerm CLK]
    if {[$clock_input getNet] ne $core_root_net} {
        error "cts: SRAM clock gate [$gate getName] is clocked by [[$clock_input getNet] getName], not the core root"
    }
    lappend detached $clock_input
}
lappend detached [$divider findITerm CLK]
foreach iterm $detached {
    odb::dbITerm_disconnect $iterm
}
puts "cts: [llength $detached] clock pins taken off the core tree"

# Put each SRAM gate beside its macro's clock pin
# The gate's output is then one short wire to one 25 fF pin, and the wire
# from the tree's tap to the gate carries the distance instead. The gate
# takes the legal row site nearest the pin that no fixed cell covers, and is
# kept there (FIRM) while the tree stage and the later stages legalize the
# cells around it.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc fixed_boxes_near {x y reach} {
    global block
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach
                || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
            continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}
proc nearest_free_site {inst x y} {
    global block dbu
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set reach [expr {round(20.0 * $dbu)}]
    set boxes [fixed_boxes_near $x $y $reach]
    set best ""
    set best_cost 1e18
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y + $height / 2 - $y) > $reach || [$row_box xMax] - [$row_box xMin] < $width} {
            continue
        }
        set pitch [$row getSpacing]
        set low [$row_box xMin]
        set high [expr {[$row_box xMax] - $width}]
        set start [expr {$low + round(double($x - $width / 2 - $low) / $pitch) * $pitch}]
        set start [expr {min(max($start, $low), $low + (($high - $low) / $pitch) * $pitch)}]
        # Step out from the nearest site on both sides until a free one is found
        for {set step 0} {$step < 400} {incr step} {
            set found 0
            set open 0
            foreach site_x [list [expr {$start - $step * $pitch}] [expr {$start + $step * $pitch}]] {
                if {$site_x < $low || $site_x > $high} {
                    continue
                }
                set cost [expr {abs($site_x + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
                if {$cost >= $best_cost} {
                    continue
                }
                set open 1
                set free 1
                foreach box $boxes {
                    lassign $box bx1 by1 bx2 by2
                    if {$site_x < $bx2 && $site_x + $width > $bx1 && $row_y < $by2 && $row_y + $height > $by1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $site_x $row_y [$row getOrient]]
                    set best_cost $cost
                    set found 1
                }
            }
            if {$found || !$open} {
                break
            }
        }
    }
    if {$best eq ""} {
        error "cts: no free row site within 20 um of [$inst getName]'s macro pin"
    }
    return [list {*}$best [expr {double($best_cost) / $dbu}]]
}
set farthest_gate 0.0
dict for {gate macro_pin} $sram_gates {
    lassign [pin_centre $macro_pin] pin_x pin_y
    lassign [nearest_free_site $gate $pin_x $pin_y] site_x site_y orient distance
    $gate setOrient $orient
    $gate setLocation $site_x $site_y
    $gate setPlacementStatus FIRM
    set farthest_gate [expr {max($farthest_gate, $distance)}]
}
puts [format "cts: %d SRAM gates placed at their macros' clock pins, farthest %.2f um from its pin" \
    [dict size $sram_gates] $farthest_gate]
detailed_placement

# Take the spare flip-flops off the core tree
# Their clock pins would add leaf clusters far from the logic and slow the
# register tree by some ps, which moves the hand-set steps below (release 1.1,
# runs/skew_cause.rst). Each is hung on a register leaf near the register
# mean once the tree is built.
set spare_clocks {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cts: spare flip-flop [$inst getName] has no clock net"
    }
    if {[$iterm getNet] ne $core_root_net} {
        error "cts: spare flip-flop [$inst getName] is clocked by [[$iterm getNet] getName], not the core root"
    }
    odb::dbITerm_disconnect $iterm
    lappend spare_clocks $iterm
}
if {![llength $spare_clocks]} {
    error "cts: no spare flip-flop found"
}
puts "cts: [llength $spare_clocks] spare flip-flops taken off the core tree"

# Build the trees
# Buffers may stand where the tree wants them, over macros too, and are
# legalized into the nearest rows; avoiding the lane band instead moved
# branch points to its south edge, 80 um from their sinks.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer BUFx16f_ASAP7_75t_SL
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -sink_clustering_enable \
    -apply_ndr none -repair_clock_nets -no_obstruction_aware

# Move far sinks to the nearest leaf of their tree
# The sink clustering can leave a register far from its leaf buffer (80 um
# for one bond register), whose clock pin then misses the 60 ps slew limit.
# Leaf nets are named after their tree, so a sink only moves within its tree.
set leaf_limit 30.0
set leaf_drivers {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaf_drivers $tree [list $net [$iterm getInst]]
            }
        }
    }
}
proc distance_um {inst_a inst_b} {
    global dbu
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double($dbu)}]
}

# List the leaves whose buffer lies within reach of an instance, nearest first
# Each leaf is {net driver}; each entry found is {net driver distance}, in um.
proc leaves_within {inst leaves reach} {
    set found {}
    foreach entry $leaves {
        lassign $entry net driver
        set distance [distance_um $driver $inst]
        if {$distance <= $reach} {
            lappend found [list $net $driver $distance]
        }
    }
    return [lsort -real -index 2 $found]
}

set moved_sinks 0
dict for {tree drivers} $leaf_drivers {
    foreach entry $drivers {
        lassign $entry net driver
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            set distance [distance_um $driver $sink]
            if {![$iterm isInputSignal] || $distance <= $leaf_limit} {
                continue
            }
            lassign [lindex [leaves_within $sink $drivers $distance] 0] best_net best_driver best_distance
            if {$best_distance < $distance} {
                puts [format "cts: %s moved from %s to %s, %.1f um from its new leaf" \
                    [$sink getName] [$net getName] [$best_net getName] $best_distance]
                odb::dbITerm_disconnect $iterm
                odb::dbITerm_connect $iterm $best_net
                incr moved_sinks
            }
        }
    }
}
puts "cts: $moved_sinks sinks moved to a nearer leaf"

# Hang the spare flip-flops on register leaves near the register mean
# Hung on their nearest register leaf, the spares were the core tree's latest
# sinks on release 2.0's run C (the farthest 58.7 um from its leaf buffer;
# core skew 64.2 ps at SS against 54.2 ps over the functional registers).
# Each spare now joins, among the register leaves whose buffer lies within
# the far-sink limit of it (30 um, which keeps its clock pin within the slew
# limit), the one whose registers' mean late arrival at SS lies nearest the
# functional registers' mean; a spare with no leaf within the limit (six in
# the north band and the lane band on this stage's runs, 36 to 54 um from
# their nearest leaf) joins the earliest leaf within 10 um of its nearest
# one, since its long wire adds to the leaf's latency. The tree is timed here
# on placement parasitics, before legalization, with the SRAM gates and the
# spares still off it.
set register_leaves {}
dict for {tree drivers} $leaf_drivers {
    if {[string match core_clock_regs* $tree]} {
        set register_leaves [concat $register_leaves $drivers]
    }
}
if {![llength $register_leaves]} {
    error "cts: no register leaf of the core tree found for the spare flip-flops"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
dict for {pin arrival} [clock_arrivals core_clk SS] {
    dict set register_arrivals [string map {\\ {}} $pin] $arrival
}
lassign [spread [dict get [sink_groups [clock_arrivals core_clk SS]] registers]] count low register_mean high
set leaf_latency {}
foreach entry $register_leaves {
    set net [lindex $entry 0]
    set total 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        set pin [$iterm getInst]
        set name [string map {\\ {}} [$pin getName]]/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [dict exists $register_arrivals $name]} {
            set total [expr {$total + [dict get $register_arrivals $name]}]
            incr sinks
        }
    }
    if {$sinks} {
        dict set leaf_latency $net [expr {$total / $sinks}]
    }
}
puts [format "cts: register mean %.1f ps at SS over %d registers (%.1f to %.1f ps), %d register leaves timed" \
    $register_mean $count $low $high [dict size $leaf_latency]]
set farthest_spare 0.0
set worst_lag 0.0
set nearest_only 0
foreach iterm $spare_clocks {
    set inst [$iterm getInst]
    set best ""
    foreach candidate [leaves_within $inst $register_leaves $leaf_limit] {
        lassign $candidate net driver distance
        if {![dict exists $leaf_latency $net]} {
            continue
        }
        set lag [expr {abs([dict get $leaf_latency $net] - $register_mean)}]
        if {$best eq "" || $lag < [lindex $best 1]} {
            set best [list $net $lag $distance]
        }
    }
    if {$best eq ""} {
        # No leaf within the limit: its long wire makes the spare late, so it
        # joins the earliest timed leaf within 10 um of the nearest one
        set nearest [lindex [lindex [leaves_within $inst $register_leaves 1e9] 0] 2]
        foreach candidate [leaves_within $inst $register_leaves [expr {$nearest + 10.0}]] {
            lassign $candidate net driver distance
            if {![dict exists $leaf_latency $net]} {
                continue
            }
            set latency [dict get $leaf_latency $net]
            if {$best eq "" || $latency < [lindex $best 3]} {
                set best [list $net [expr {abs($latency - $register_mean)}] $distance $latency]
            }
        }
        if {$best eq ""} {
            error "cts: no timed register leaf within [expr {$nearest + 10.0}] um of spare [$inst getName]"
        }
        puts [format "cts: spare %s has no timed register leaf within %.0f um, hung on the earliest one within\
            %.1f um, %.1f um away, leaf mean %.1f ps" [$inst getName] $leaf_limit [expr {$nearest + 10.0}] \
            [lindex $best 2] [lindex $best 3]]
        incr nearest_only
    }
    lassign $best net lag distance
    odb::dbITerm_connect $iterm $net
    set farthest_spare [expr {max($farthest_spare, $distance)}]
    set worst_lag [expr {max($worst_lag, $lag)}]
}
puts [format "cts: %d spare flip-flops hung on register leaves (%d beyond the limit), farthest %.1f um from\
    its leaf buffer, leaf mean at most %.1f ps from the register mean" \
    [llength $spare_clocks] $nearest_only $farthest_spare $worst_lag]
# Estimate again with the spares hung, so that the resizer's later edits
# start from parasitics of the netlist as it stands
estimate_parasitics -placement

# Reorder each scan chain leaf by leaf
# The chains were cut by place before the tree existed, so neighbours in a
# chain often hang on different leaf nets and each step between leaves is a
# shift path that needs hold repair. Each chain keeps its flops, now visited
# one leaf net at a time in the order the chain first reached them.
proc chain_next {net depth} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst {}]
        }
        if {[string match scan_out_tap_* [$inst getName]]} {
            return [list tap $inst {}]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set found [chain_next [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
            if {[llength $found]} {
                lassign $found kind next repeaters
                return [list $kind $next [linsert $repeaters 0 $inst]]
            }
        }
    }
    return {}
}
proc first_stage {inst} {
    return [expr {[odb::dbBoolProperty_find $inst synchronizer_first_stage] ne "NULL"}]
}
set chain_list [open $build_dir/scan_chains.txt w]
proc walk_chain {index} {
    global block
    set net [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
    set flops {}
    set repeaters {}
    while {1} {
        set found [chain_next $net 3]
        if {![llength $found]} {
            error "cts: scan chain $index breaks after [llength $flops] flops"
        }
        lassign $found kind inst between
        lappend repeaters {*}$between
        if {$kind eq "tap"} {
            return [list $flops $repeaters $inst]
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
}

# Remove the repeaters that repair put between old neighbours
set chain_count [llength [get_ports {scan_in[*]}]]
set repeater_names {}
for {set index 0} {$index < $chain_count} {incr index} {
    foreach inst [lindex [walk_chain $index] 1] {
        lappend repeater_names [$inst getName]
    }
}
if {[llength $repeater_names]} {
    remove_buffers {*}$repeater_names
}
puts "cts: [llength $repeater_names] scan repeaters removed"

set step_count 0
for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    lassign [walk_chain $chain_index] flops repeaters tap
    set head_net [[[$block findInst scan_in_buffer_$chain_index] findITerm Y] getNet]

    # Group the flops by leaf net, in the order the chain first reached them
    set leaves {}
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        dict lappend leaves [expr {$leaf eq "NULL" ? "detached" : [$leaf getName]}] $inst
    }
    set ordered [concat {*}[dict values $leaves]]

    # Put the divider and the mask_clk register inside the chain
    # Each goes just ahead of its nearest neighbour, never at either end: the
    # divider's output is the bond clock, which must not carry a wire to a far
    # flop, and both get scheduled clock offsets of 100 ps or more, so at a
    # chain's end either would sit on a scan port path that far from the core
    # mean (sign-off's port skew limit is 50 ps). The shift paths from their
    # offset clocks are hold repairs of their own.
    foreach offset_register [list $divider $mask_clock_register] {
        set position [lsearch -exact $ordered $offset_register]
        if {$position < 0} {
            continue
        }
        set ordered [lreplace $ordered $position $position]
        lassign [$offset_register getLocation] register_x register_y
        set nearest 1
        set nearest_distance 1e12
        for {set index 1} {$index < [llength $ordered] - 1} {incr index} {
            lassign [[lindex $ordered $index] getLocation] x y
            set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        set ordered [linsert $ordered $nearest $offset_register]
    }

    # Keep synchronizer first stages off the chain's end
    while {[first_stage [lindex $ordered end]]} {
        set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }
    if {[lindex $ordered end] in [list $divider $mask_clock_register]} {
        error "cts: chain $chain_index ends on [[lindex $ordered end] getName]"
    }

    # Rewire the scan inputs and the tap
    set previous $head_net
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        odb::dbITerm_disconnect $scan_input
        odb::dbITerm_connect $scan_input $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set tap_input [$tap findITerm A]
    odb::dbITerm_disconnect $tap_input
    odb::dbITerm_connect $tap_input $previous
    incr step_count [expr {[dict size $leaves] - 1}]
    puts $chain_list "chain $chain_index scan_in\[$chain_index\] scan_out\[$chain_index\] [llength $ordered]"
    foreach inst $ordered {
        puts $chain_list "  [$inst getName]"
    }
    puts "cts: chain $chain_index reordered over [dict size $leaves] leaf nets"
}
close $chain_list
puts "cts: $step_count chain steps between leaf nets"

# Drive each trunk from a buffer beside its mux
# A mux drives its trunk slowly over 70 um; the buffer halves the root delay.
dict for {clock mux} $muxes {
    set trunk [[$mux findITerm Y] getNet]
    lassign [$mux getLocation] x y
    insert_buffer -buffer_cell $root_buffer -net [get_nets [$trunk getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
        -buffer_name ${clock}_root -net_name ${clock}_trunk
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# List the ungated nets of the core tree
# The search runs from the root through buffers only, so no tap lies behind a
# clock gate. Each tap keeps its driver's late arrival, its parent net and
# the places of its pins.
proc core_tree_taps {} {
    global muxes
    set taps {}
    set pending [list [list [[dict get $muxes core_clk] findITerm Y] ""]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] driver parent
        set pending [lrange $pending 1 end]
        set net [$driver getNet]
        if {$net eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set arrival [pin_arrival [$inst getName]/[[$driver getMTerm] getName] core_clk SS]
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [[$iterm getInst] getLocation]
        }
        dict set taps $net [dict create arrival $arrival parent $parent points $points]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]
                    && [$load getName] ne "divider_clock_feed"} {
                lappend pending [list [$load findITerm Y] $net]
            }
        }
    }
    return $taps
}

# Give the distance from a point to the nearest pin of a tap, in um
proc tap_distance {tap x y} {
    global dbu
    set nearest 1e9
    foreach point [dict get $tap points] {
        lassign $point px py
        set nearest [expr {min($nearest, (abs($x - $px) + abs($y - $py)) / double($dbu))}]
    }
    return $nearest
}

# Hang an SRAM gate's clock input on a tap of the core tree
# The gate is the macro's hang point: it stands at the macro's clock pin and
# drives that pin alone, so the tap's wire runs to the gate. The tap is the
# one within 40 um whose late arrival, plus the gate and 0.3 ps/um of wire,
# is nearest to the target. The RTL's gate (ICGx8DC LVT) took 39.4 to 39.5 ps
# at SS from its clock input to the macro pin on this stage's run of the
# gated design (4 threads; midpoints on the scaled clock wires of the SRAM
# schedule below), where release 2.0's BUFx4 hang buffer took about 60 ps.
set gate_delay 40.0
proc hang_gate {gate target taps} {
    global gate_delay
    set clock_input [$gate findITerm CLK]
    lassign [pin_centre $clock_input] x y
    set best ""
    set best_error 1e9
    dict for {tap_net tap} $taps {
        set distance [tap_distance $tap $x $y]
        if {$distance > 40.0} {
            continue
        }
        set error [expr {abs([dict get $tap arrival] + $gate_delay + 0.3 * $distance - $target)}]
        if {$error < $best_error} {
            set best $tap_net
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "cts: no tap of the core tree within 40 um of [$gate getName]"
    }
    if {[$clock_input getNet] ne "NULL"} {
        odb::dbITerm_disconnect $clock_input
    }
    odb::dbITerm_connect $clock_input $best
}

# Move a clock input to its tap's parent net, within reach (um)
# With climb set, the move passes over parents out of reach to the nearest
# ancestor within it: the trunk's upper nets have their pins at the core's
# centre, 100 um and more from the macros at the edges.
proc move_up {input taps {reach 40.0} {climb 0}} {
    if {![dict exists $taps [$input getNet]]} {
        return 0
    }
    set parent [dict get $taps [$input getNet] parent]
    lassign [[$input getInst] getLocation] x y
    while {$climb && $parent ne "" && [tap_distance [dict get $taps $parent] $x $y] > $reach} {
        set parent [dict get $taps $parent parent]
    }
    if {$parent eq "" || [tap_distance [dict get $taps $parent] $x $y] > $reach} {
        return 0
    }
    odb::dbITerm_disconnect $input
    odb::dbITerm_connect $input $parent
    return 1
}

# Measure the register mean of the core tree
proc core_mean {} {
    lassign [spread [dict get [sink_groups [clock_arrivals core_clk SS]] registers]] count low mean high
    return $mean
}

# Feed the divider straight from the core mux
# The bond registers lie a divider, its buffer, the bond mux and a tree
# beyond the divider's clock pin, so the divider takes the earliest edge: a
# buffer beside the mux drives the 130 um wire to the north band alone, and
# a second one halfway keeps the edge at the divider sharp.
set core_mux [dict get $muxes core_clk]
set feed [odb::dbInst_create $block [$db findMaster $root_buffer] divider_clock_feed]
lassign [$core_mux getLocation] x y
$feed setLocation $x [expr {$y + round(0.54 * $dbu)}]
$feed setPlacementStatus PLACED
odb::dbITerm_connect [$feed findITerm A] [[$core_mux findITerm Y] getNet]
set feed_net [odb::dbNet_create $block divider_clock_trunk]
$feed_net setSigType CLOCK
odb::dbITerm_connect [$feed findITerm Y] $feed_net
set repeater [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] divider_clock_repeater]
lassign [$divider getLocation] divider_x divider_y
$repeater setLocation [expr {($x + $divider_x) / 2}] [expr {($y + $divider_y) / 2}]
$repeater setPlacementStatus PLACED
odb::dbITerm_connect [$repeater findITerm A] $feed_net
set divider_net [odb::dbNet_create $block divider_clock]
$divider_net setSigType CLOCK
odb::dbITerm_connect [$repeater findITerm Y] $divider_net
odb::dbITerm_connect [$divider findITerm CLK] $divider_net
detailed_placement
estimate_parasitics -placement

# Hang the SRAM gates ahead of the register mean
# At the 1,200 MHz grade the offset is set by setup: with ideal clocks the
# paths into the macros keep +181.6 ps and those out of them +153.7 ps at
# 832 ps (runs/grade_1200_trial.rst), and a macro clock that leads the
# register mean by t takes t from the first and gives it to the second. The
# window at sign-off is 15 to 45 ps early at SS, measured at the macro pins
# (the gate's delay inside it) by the clock report: the midpoint of the early
# and late arrivals, with extracted wires, against the register mean of the
# same. A tap step is 25 to 35 ps, too coarse for the window, so each pin is
# first made early, its gate's clock input moving up the tree while it is
# late, and then delayed by small buffers ahead of the gate, 18 to 25 ps each
# here, and last sized to the aim (below).
# The register mean is measured again each round, since the hung gates load
# the tree. The tree's nets span 60 to 80 um over the lanes, so a gate's clock
# input may move up to a tap 90 um away.
#
# Prediction of the sign-off offset. Release 2.0's pins lost 3.0 to 17.3 ps
# of their offset between this stage, which measured the late edge on the
# flow's placement parasitics, and sign-off. Timed pin by pin on run C's
# databases (one corner, SS, the func SDC at 832 ps), the loss has two parts:
# - the measure: the late edge leads the midpoint by 5.2 to 6.2 ps more, on
#   every pin, at this stage's own database;
# - the clock wires' parasitics: the flow estimates clock wires with M5's
#   resistance and capacitance, while the extracted clock wires (M5 to M7,
#   double spacing) are faster: the mean register path's wire delay fell from
#   54.2 ps (placement estimate at this stage) and 57.2 ps (global route)
#   to 40.0 ps (sign-off's extraction), and the register mean from 302.4 to
#   273.5 ps. A pin hung high on the tree skips much of the register paths'
#   wire and loses that part of the fall: lane 2's rcp0 and rcp2, hung on
#   the second level of the register tree, lost 10.3 and 10.7 ps (midpoint to
#   midpoint), pins hung on leaf-level nets -2.7 to +2.2 ps.
# The tap-to-buffer wires lost delay too (27.4 to 17.8 ps for lane 0's rcp0),
# a gain for their pins; the routed clock wires took no detour that slowed a
# pin; the register mean moved with the tree (placement estimate on the final
# database: every pin within 1.3 ps of this stage's figure), so the change lies
# in the parasitics. With run C's final database timed on placement
# parasitics whose clock wires take 0.7 of M5's resistance and capacitance,
# the 18 offsets came within -4.0 to +5.8 ps of the extracted ones (rms
# 2.8 ps); with M5's own figures within -2.2 to +11.6 ps (rms 5.6 ps), and
# with 0.6 of the capacitance alone within -4.5 to +4.6 ps (rms 3.2 ps). So
# this schedule times the clock wires with 0.7 of M5's figures, measures the
# midpoint of the early and late edges at SS, and aims at the window's
# centre; it reports each pin's predicted loss, the offset on the flow's
# parasitics less the offset on these.
set sram_aim 30.0

# Give the midpoint of a pin's early and late arrivals at SS, in ps
proc pin_midpoint {pin} {
    return [expr {([pin_arrival $pin core_clk SS max] + [pin_arrival $pin core_clk SS min]) / 2}]
}

# Give the register mean of the core tree, midpoints at SS
proc core_mean_midpoint {} {
    set late [dict get [sink_groups [clock_arrivals core_clk SS max]] registers]
    set early [dict get [sink_groups [clock_arrivals core_clk SS min]] registers]
    return [expr {([lindex [spread $late] 2] + [lindex [spread $early] 2]) / 2}]
}

# Time the clock wires for the SRAM schedule: scale of M5's figures
set clock_rc_scale 0.7
proc use_clock_rc {scale} {
    global platform_dir
    set handle [open $platform_dir/setRC.tcl]
    set text [read $handle]
    close $handle
    if {![regexp {set_layer_rc -layer M5 -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
        error "cts: no M5 resistance and capacitance in $platform_dir/setRC.tcl"
    }
    set_wire_rc -clock -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    estimate_parasitics -placement
}

# Give each pin's predicted loss: its offset on the flow's parasitics less
# its offset on the scaled clock wires, in ps
proc predicted_losses {pins} {
    global clock_rc_scale
    set_wire_estimates
    estimate_parasitics -placement
    set mean [core_mean_midpoint]
    set flow_offsets {}
    dict for {gate pin} $pins {
        dict set flow_offsets $pin [expr {$mean - [pin_midpoint $pin]}]
    }
    use_clock_rc $clock_rc_scale
    set mean [core_mean_midpoint]
    set losses {}
    dict for {gate pin} $pins {
        dict set losses $pin [expr {[dict get $flow_offsets $pin] - ($mean - [pin_midpoint $pin])}]
    }
    return $losses
}

use_clock_rc $clock_rc_scale

set target_mean [core_mean]
set sram_mean [core_mean_midpoint]
set taps [core_tree_taps]
set sram_pins {}
dict for {gate macro_pin} $sram_gates {
    dict set sram_pins $gate [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]
}
dict for {gate pin} $sram_pins {
    hang_gate $gate [expr {$target_mean - $sram_aim - 20.0}] $taps
}
detailed_placement
estimate_parasitics -placement

# Give how late a pin is against its aim, in ps (negative: early)
proc sram_error {pin} {
    global sram_mean sram_aim
    return [expr {[pin_midpoint $pin] - ($sram_mean - $sram_aim)}]
}
foreach round {1 2 3 4} {
    set sram_mean [core_mean_midpoint]
    set moved 0
    dict for {gate pin} $sram_pins {
        if {[sram_error $pin] > 5.0} {
            incr moved [move_up [$gate findITerm CLK] $taps 90.0 1]
        }
    }
    if {!$moved} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# Speed up the gates of pins still late
# Where no earlier tap lies within reach, the gate takes the next faster step
# of its ladder, one step a round. The kit's ICG masters at SS from a 30 ps
# edge into the macro's 25 fF pin (Liberty tables, rising output; slew at SS
# and TT): ICGx4DC LVT 49.0 ps (76.1 and 49.3 ps slew), ICGx5p33DC LVT 41.3
# (58.1, 37.8), ICGx6p67DC LVT 37.3 (47.6, 31.1), ICGx8DC LVT 34.7 (40.6, 26.6),
# ICGx8DC SLVT 28.2 (35.4, 24.0). Each keeps the pin's slew far inside the
# macro's characterized 227 ps at SS and inside the 60 ps that sign-off
# allows a clock pin at TT; the slower ones with more of their own drive
# (ICGx4, ICGx3, ICGx2) would not keep it at TT. Every gate starts as the
# RTL's ICGx8DC LVT, the ladder's fourth step; the steps below it serve to
# bring a pin to its aim after the trims (below). The gates' enables keep
# more than 100 ps of setup at SS on this stage's runs, so a slower gate,
# which moves the enable's timing point earlier, costs nothing that is short.
# This runs again after the trims.
set gate_ladder {ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
    ICGx8DC_ASAP7_75t_SL}
proc speed_up_late {} {
    global db sram_pins sram_mean gate_ladder
    foreach round {1 2 3} {
        set swapped 0
        dict for {gate pin} $sram_pins {
            set error [sram_error $pin]
            set step [lsearch -exact $gate_ladder [[$gate getMaster] getName]]
            if {$error <= 5.0 || $step < 0 || $step + 1 >= [llength $gate_ladder]} {
                continue
            }
            set master_name [lindex $gate_ladder [expr {$step + 1}]]
            puts [format "cts: %s %.1f ps late, its gate to %s" $pin $error $master_name]
            $gate swapMaster [$db findMaster $master_name]
            incr swapped
        }
        if {!$swapped} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
        set sram_mean [core_mean_midpoint]
    }
}
speed_up_late

# Delay the early SRAMs by small buffers
# A trim drives the gate's clock input, not the macro's 25 fF clock pin,
# where one BUFx2 took about 84 ps on the third pass. An SLVT BUFx2 there
# moved the pin by about 15 ps at SS ahead of release 2.0's hang buffer and
# moves it by 18 to 25 ps ahead of the gate (midpoints on the scaled clock
# wires), so the gate's sizing below finishes the schedule. The pins drift as
# trims, placement and the register mean move, though: in the CTS stage of
# the clean run of d139360 (8 threads) lane 1's rcp0 and rcp2 and u_sch1
# took a second trim and ended 10.8, 10.7 and -0.3 ps ahead of the register
# mean against the aim of 38; on the same input with each trim timed after
# placement, the second trim measured 27.2 ps late on lane 1 (19.5 ps early
# before it) and 11.8 ps late once taken out again. So a trim that leaves its
# pin further from the aim than before is taken out and ends that pin's
# trimming, and at the end the last trim of a pin still more than 8 ps late
# is taken out, again while any is.
proc remove_delay_buffer {buffer} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        odb::dbITerm_disconnect $iterm
        odb::dbITerm_connect $iterm $input_net
    }
    odb::dbNet_destroy $output_net
}
set sram_trim_master [$db findMaster BUFx2_ASAP7_75t_SL]
set trim_master [$db findMaster BUFx2_ASAP7_75t_L]

# Time a round of SRAM steps after placement and take back each step that
# leaves its pin further from the aim than before
# Each step is gate -> {before undo what}: the pin's error before the step, a
# command that takes the step back, and the words that name it in the log.
# Gives the gates whose step was taken back. The trims and the gates' sizing
# (below) use it.
proc take_back_worse {steps} {
    global sram_pins sram_mean
    detailed_placement
    estimate_parasitics -placement
    set sram_mean [core_mean_midpoint]
    set undone {}
    dict for {gate entry} $steps {
        lassign $entry before undo what
        set pin [dict get $sram_pins $gate]
        set after [sram_error $pin]
        if {abs($after) > abs($before)} {
            puts [format "cts: %s of %s taken back: %.1f ps from the aim with it, %.1f without" \
                $what $pin $after $before]
            {*}$undo
            lappend undone $gate
        }
    }
    if {[llength $undone]} {
        detailed_placement
        estimate_parasitics -placement
    }
    return $undone
}

# Take out the last trim ahead of a gate
proc untrim {gate} {
    global trim_lists
    set trim_list [dict get $trim_lists $gate]
    remove_delay_buffer [lindex $trim_list end]
    dict set trim_lists $gate [lrange $trim_list 0 end-1]
}

set trim_settled {}
set trim_lists {}
foreach stage {1 2 3 4 5 6} {
    set sram_mean [core_mean_midpoint]
    set trims {}
    dict for {gate pin} $sram_pins {
        if {[dict exists $trim_settled $gate]} {
            continue
        }
        set before [sram_error $pin]
        if {$before >= -8.0} {
            continue
        }
        set name [string map {. _ \\ {} [ {} ] {}} [string range [$gate getName] 0 end-[string length .u_cell]]]
        set trim [insert_delay_buffer [$gate findITerm CLK] $sram_trim_master ${name}_clock_trim_$stage \
            [$gate getLocation]]
        dict set trims $gate [list $before [list untrim $gate] "trim $stage"]
        dict lappend trim_lists $gate $trim
    }
    if {![dict size $trims]} {
        break
    }
    foreach gate [take_back_worse $trims] {
        dict set trim_settled $gate 1
    }
}
foreach round {1 2 3} {
    set sram_mean [core_mean_midpoint]
    set removed 0
    dict for {gate trim_list} $trim_lists {
        set pin [dict get $sram_pins $gate]
        set error [sram_error $pin]
        if {$error <= 8.0 || ![llength $trim_list]} {
            continue
        }
        puts [format "cts: last trim of %s taken out, %.1f ps late with it" $pin $error]
        remove_delay_buffer [lindex $trim_list end]
        dict set trim_lists $gate [lrange $trim_list 0 end-1]
        incr removed
    }
    if {!$removed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
speed_up_late

# Bring each pin to its aim with the gate's size
# A trim moves its pin by 18 to 25 ps here (BUFx2 SLVT into the gate's clock
# input), so after the trims a pin may lie 15 ps from its aim, where the
# window at sign-off leaves 15 ps either way. The ladder's steps are 2.6 to
# 7.7 ps. Each round moves the gate of every pin more than 3 ps from its aim
# one step towards it, times the steps after placement, and takes back a step
# that leaves its pin further from the aim, which ends that pin's steps.
proc size_gates_to_aim {} {
    global db sram_pins sram_mean gate_ladder
    set size_settled {}
    foreach round {1 2 3 4 5} {
        set sram_mean [core_mean_midpoint]
        set steps {}
        dict for {gate pin} $sram_pins {
            if {[dict exists $size_settled $gate]} {
                continue
            }
            set before [sram_error $pin]
            set step [lsearch -exact $gate_ladder [[$gate getMaster] getName]]
            set next [expr {$before > 0 ? $step + 1 : $step - 1}]
            if {abs($before) <= 3.0 || $step < 0 || $next < 0 || $next >= [llength $gate_ladder]} {
                continue
            }
            set undo [list $gate swapMaster [$db findMaster [[$gate getMaster] getName]]]
            dict set steps $gate [list $before $undo "size step $round"]
            $gate swapMaster [$db findMaster [lindex $gate_ladder $next]]
        }
        if {![dict size $steps]} {
            break
        }
        foreach gate [take_back_worse $steps] {
            dict set size_settled $gate 1
        }
    }
}
size_gates_to_aim

# Report each SRAM pin: predicted offset against the aim, the offset on the
# flow's parasitics, gate master and delay, pin slew at SS, trims
proc report_srams {when} {
    global sram_pins sram_mean sram_aim trim_lists
    set losses [predicted_losses $sram_pins]
    set sram_mean [core_mean_midpoint]
    dict for {gate pin} $sram_pins {
        set measured [pin_midpoint $pin]
        set offset [expr {$sram_mean - $measured}]
        set gate_pin [$gate getName]/CLK
        set delay [expr {[pin_midpoint $pin] - [pin_midpoint $gate_pin]}]
        set slew [expr {[get_property [get_pins $pin] slew_max] * 1.0}]
        set trims [expr {[dict exists $trim_lists $gate] ? [llength [dict get $trim_lists $gate]] : 0}]
        puts [format "cts: %s %s at %.1f ps, %.1f ahead of the register mean (aim %.1f; %.1f on the flow's\
            parasitics, predicted loss %.1f), gate %s %.1f ps, slew %.1f ps, %d trims" $when $pin $measured \
            $offset $sram_aim [expr {$offset + [dict get $losses $pin]}] [dict get $losses $pin] \
            [[$gate getMaster] getName] $delay $slew $trims]
    }
}
report_srams SRAM

# Give the worst slack into each SRAM gate's enable at one corner, in ps
# The gate's enable (ce && !test_mode) is timed at the gate's clock input,
# which leads the macro pin by the gate's delay.
proc gate_enable_slacks {corner} {
    global sram_pins
    set slacks {}
    dict for {gate pin} $sram_pins {
        set enable [get_pins [$gate getName]/ENA]
        set figures {}
        foreach side {max min} {
            set paths [find_timing_paths -to $enable -path_delay $side -scenes $corner]
            lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
        }
        dict set slacks $pin $figures
    }
    return $slacks
}

# Go back to the flow's parasitics and report the gates' enables at SS
proc report_gate_enables {when} {
    set_wire_estimates
    estimate_parasitics -placement
    dict for {pin figures} [gate_enable_slacks SS] {
        lassign $figures setup hold
        puts [format "cts: %s %s gate enable at SS: setup %s ps, hold %s ps" $when $pin \
            [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
    }
}
report_gate_enables SRAM

# Balance the clock gates' branches
# The tree builder balances gated branches against each other coarsely: the
# means of the 45 gated groups spread over 85 ps at SS after it. A gate whose
# registers lie more than 15 ps after the register mean is moved up to its
# tap's parent net, and one that lies more than 15 ps before it gets a small
# buffer ahead of its clock pin, for up to four rounds.
proc gate_sinks {gate} {
    set sinks {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [string map {\\ {}} [$inst getName]]/CLK
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $sinks
}
proc plain_arrivals {clock} {
    set plain {}
    dict for {pin arrival} [clock_arrivals $clock SS] {
        dict set plain [string map {\\ {}} $pin] $arrival
    }
    return $plain
}
set taps [core_tree_taps]
set gates {}
foreach inst [$block getInsts] {
    if {[dict exists $sram_gates $inst]} {
        continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]
            && [dict exists $taps [[$inst findITerm CLK] getNet]]} {
        set sinks [gate_sinks $inst]
        if {[llength $sinks]} {
            dict set gates $inst $sinks
        }
    }
}
foreach round {1 2 3 4} {
    set arrivals [plain_arrivals core_clk]
    set target_mean [core_mean]
    set moved 0
    set delayed 0
    set worst 0.0
    dict for {gate sinks} $gates {
        set total 0.0
        set count 0
        foreach pin $sinks {
            if {[dict exists $arrivals $pin]} {
                set total [expr {$total + [dict get $arrivals $pin]}]
                incr count
            }
        }
        if {$count == 0} {
            error "cts: no arrival at the registers behind [$gate getName]"
        }
        set error [expr {$total / $count - $target_mean}]
        set worst [expr {max($worst, abs($error))}]
        set clock_input [$gate findITerm CLK]
        if {$error > 15.0} {
            incr moved [move_up $clock_input $taps]
        } elseif {$error < -15.0} {
            set name [string map {. _ \\ {} [ {} ] {}} [$gate getName]]
            insert_delay_buffer $clock_input $trim_master ${name}_clock_delay_$round [$gate getLocation]
            incr delayed
        }
    }
    puts [format "cts: gate round %d, worst group %.1f ps from the mean %.1f ps, %d moved up, %d delayed" \
        $round $worst $target_mean $moved $delayed]
    if {!$moved && !$delayed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    set taps [core_tree_taps]
}

# Hold the divider within its scheduled offset
# The divider takes an early edge so that the bond registers land near the
# core mean, but a core register may lead its tree's mean by 150 ps at most.
# Small buffers go ahead of its clock pin until its late arrival leads by
# 150 ps or less; the offset as the clock report measures it, from the mean
# of the early and late arrivals, comes out about 8% smaller.
set divider_pin [$divider getName]/CLK
set divider_delays 0
while {1} {
    set target_mean [core_mean]
    set lead [expr {$target_mean - [pin_arrival $divider_pin core_clk SS]}]
    puts [format "cts: divider leads the core mean by %.1f ps, %d delay buffers" $lead $divider_delays]
    if {$lead <= 150.0 || $divider_delays >= 12} {
        break
    }
    insert_delay_buffer [$divider findITerm CLK] $trim_master divider_clock_delay_$divider_delays \
        [$divider getLocation]
    incr divider_delays
    detailed_placement
    estimate_parasitics -placement
}

# Launch mask_clk with the bond registers
# The forwarded clock leaves a core register, while the bus that it travels
# with leaves the bond registers, which lag the core mean by the divider
# path. Small buffers ahead of its clock pin bring it to the bond registers'
# mean, so that the launch skew across the bus, forwarded clock included,
# stays within 60 ps.
set mask_clock_pin [$mask_clock_register getName]/CLK
set mask_clock_delays 0
while {1} {
    lassign [spread [dict get [sink_groups [clock_arrivals bond_clk SS]] registers]] count low bond_mean high
    set lag [expr {$bond_mean - [pin_arrival $mask_clock_pin core_clk SS]}]
    puts [format "cts: mask_clk register %.1f ps ahead of the bond mean, %d delay buffers" $lag $mask_clock_delays]
    if {$lag < 12.0 || $mask_clock_delays >= 8} {
        break
    }
    insert_delay_buffer [$mask_clock_register findITerm CLK] $trim_master \
        mask_clock_delay_$mask_clock_delays [$mask_clock_register getLocation]
    incr mask_clock_delays
    detailed_placement
    estimate_parasitics -placement
}

# Delay the cfg tree to the core mean
# A chain of buffers goes between the cfg mux's root buffer and its tree,
# one at a time until the lag is within half a buffer (about 12 ps) of the
# aim. The aim leaves the cfg mean 25 ps ahead of the core mean here: from
# this stage to the sign-off measure the core tree's mean fell 50 to 54 ps on
# the third pass and on the clean run of commit b017f18, and the cfg tree's,
# a chain of short wires, 25 to 26 ps.
foreach iterm [[[[dict get $muxes cfg_clk] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set cfg_root [$iterm getInst]
    }
}
set chain_master [$db findMaster BUFx4_ASAP7_75t_L]
set cfg_lead 25.0
set added 0
while {1} {
    lassign [spread [dict get [sink_groups [clock_arrivals cfg_clk SS]] registers]] count low cfg_mean high
    set target_mean [core_mean]
    set lag [expr {$target_mean - $cfg_mean}]
    puts [format "cts: cfg mean %.1f ps, core mean %.1f ps, %d delay buffers" $cfg_mean $target_mean $added]
    if {$lag - $cfg_lead < 12.0 || $added >= 24} {
        break
    }
    set output [$cfg_root findITerm Y]
    set tree_net [$output getNet]
    set delay [odb::dbInst_create $block $chain_master cfg_clk_delay_$added]
    lassign [$cfg_root getLocation] x y
    $delay setLocation $x [expr {$y + round(0.27 * $dbu)}]
    $delay setPlacementStatus PLACED
    # Name the net apart from the cell: a netlist reader rejects a cell and a wire of one name
    set link [odb::dbNet_create $block cfg_clk_delay_net_$added]
    $link setSigType CLOCK
    odb::dbITerm_disconnect $output
    odb::dbITerm_connect $output $link
    odb::dbITerm_connect [$delay findITerm A] $link
    odb::dbITerm_connect [$delay findITerm Y] $tree_net
    set cfg_root $delay
    incr added
    detailed_placement
    estimate_parasitics -placement
}

# Size the SRAM gates to the aim once more
# The gate balancing, the divider and the mask_clk and cfg steps above load
# the taps and move the register mean: on this stage's run before this pass,
# lane 2's rcp1, hung on a leaf-level net of the gated part of the tree, went
# from 26.4 to 22.2 ps ahead of the mean between the SRAM schedule and the end
# of the stage. The sizing pass runs again on the scaled clock wires.
use_clock_rc $clock_rc_scale
size_gates_to_aim
report_srams "final, SRAM"
set_wire_estimates
estimate_parasitics -placement

# Report the trees before repair
set handle [open $report_dir/4_2_cts_clocks.rpt w]
puts $handle "Clock arrivals after the tree, before repair (ps, placement parasitics)"
report_clock_arrivals $tree_clocks $handle
close $handle
report_clock_arrivals $tree_clocks stdout

# Time with the built tree
# The SDC is read again so that the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
foreach corner $flow_corners {
    puts "cts: before repair, $corner setup WNS [corner_slack $corner max] ps, hold WNS [corner_slack $corner min] ps"
}

# Repair setup
# Hold is repaired in the next stages, one corner loaded at a time.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Put the trunks on a double-spacing rule
# The kit's width table allows 1x or 5x widths only, so the trunks keep
# minimum width and take double spacing on M5 to M7.
set spacings {}
foreach name {M5 M6 M7} {
    set layer [[$db getTech] findLayer $name]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -spacing $spacings
set trunk_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set feeds_buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set feeds_buffers 1
        }
    }
    if {$feeds_buffers} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_count
    }
}
puts "cts: $trunk_count trunk nets on the double-spacing rule"

# Report timing, trees, hold buffers and threshold flavours
set handle [open $report_dir/4_2_cts_clocks.rpt a]
puts $handle "\nClock arrivals after repair (ps, placement parasitics)"
report_clock_arrivals $tree_clocks $handle
close $handle
report_clock_arrivals $tree_clocks stdout
foreach corner $flow_corners {
    puts "cts: after repair, $corner setup WNS [corner_slack $corner max] ps, hold WNS [corner_slack $corner min] ps"
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set slvt_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt_count
    }
}
puts [format "cts: hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
puts [format "cts: SLVT cells %d of %d, %.2f%%" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]

# Report the SRAM pins and the spare flip-flops once more, after repair
report_srams "after repair, SRAM"
report_gate_enables "after repair, SRAM"
set functional {}
set spares {}
set spare_slew 0.0
set scheduled [list [string map {\\ {}} [$divider getName]/CLK] [string map {\\ {}} [$mask_clock_register getName]/CLK]]
dict for {pin arrival} [clock_arrivals core_clk SS] {
    set plain [string map {\\ {}} $pin]
    if {$plain in $scheduled} {
        continue
    }
    if {[string match spare_* $plain]} {
        lappend spares $arrival
        set spare_slew [expr {max($spare_slew, [get_property [get_pins $pin] slew_max])}]
    } elseif {![[[ord::get_db] findMaster [get_property [get_cells -of_objects [get_pins $pin]] ref_name]] isBlock]} {
        lappend functional $arrival
    }
}
lassign [spread $functional] count low mean high
lassign [spread $spares] spare_count spare_low spare_mean spare_high
puts [format "cts: core registers at SS (late, placement parasitics), scheduled ones aside: %d others %.1f to %.1f ps (mean %.1f),\
    %d spares %.1f to %.1f ps (mean %.1f), worst spare clock slew %.1f ps" $count $low $high $mean \
    $spare_count $spare_low $spare_high $spare_mean $spare_slew]

save_stage $build_dir/4_2_cts.odb
