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

# Take the SRAM and divider clock pins off the tree
# The SRAMs are hung on the register tree earlier than its registers, and the
# divider near the root, once the tree is built.
set core_root_net [[[dict get $muxes core_clk] findITerm Y] getNet]
set detached {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $core_root_net} {
                lappend detached $iterm
            }
        }
    }
}
lappend detached [$divider findITerm CLK]
foreach iterm $detached {
    odb::dbITerm_disconnect $iterm
}
puts "cts: [llength $detached] clock pins taken off the core tree"

# Take the spare flip-flops off the core tree
# Their clock pins would add leaf clusters far from the logic and slow the
# register tree by some ps, which moves the hand-set steps below (release 1.1,
# runs/skew_cause.rst). Each is hung on its nearest register leaf once the
# tree is built.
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
set moved_sinks 0
dict for {tree drivers} $leaf_drivers {
    foreach entry $drivers {
        lassign $entry net driver
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal] || [distance_um $driver $sink] <= $leaf_limit} {
                continue
            }
            set best_net ""
            set best_distance [distance_um $driver $sink]
            foreach other $drivers {
                lassign $other other_net other_driver
                set distance [distance_um $other_driver $sink]
                if {$distance < $best_distance} {
                    set best_net $other_net
                    set best_distance $distance
                }
            }
            if {$best_net ne ""} {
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

# Hang the spare flip-flops on their nearest register leaf
# The tree builder clustered the registers without them; each spare clock
# pin joins the leaf buffer nearest to it, ahead of the hand-set steps.
set register_leaves {}
dict for {tree drivers} $leaf_drivers {
    if {[string match core_clock_regs* $tree]} {
        set register_leaves [concat $register_leaves $drivers]
    }
}
if {![llength $register_leaves]} {
    error "cts: no register leaf of the core tree found for the spare flip-flops"
}
set farthest_spare 0.0
foreach iterm $spare_clocks {
    set inst [$iterm getInst]
    set best_net ""
    set best_distance 1e9
    foreach entry $register_leaves {
        lassign $entry net driver
        set distance [distance_um $driver $inst]
        if {$distance < $best_distance} {
            set best_net $net
            set best_distance $distance
        }
    }
    odb::dbITerm_connect $iterm $best_net
    set farthest_spare [expr {max($farthest_spare, $best_distance)}]
}
puts [format "cts: %d spare flip-flops hung on register leaves, farthest %.1f um from its leaf buffer" \
    [llength $spare_clocks] $farthest_spare]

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

# Drive a clock pin from its own buffer, hung on a tap of the core tree
# The buffer keeps the pin's load and wire off the tap. The tap is the one
# whose arrival, plus the buffer and 0.3 ps/um of wire, is nearest to the
# target. The buffer takes about 60 ps at SS into a macro's clock pin (58 to
# 65 ps on the third pass's routed database).
set hang_buffer BUFx4_ASAP7_75t_L
set hang_delay 60.0
proc hang {iterm name target taps} {
    global block db hang_buffer hang_delay
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block [$db findMaster $hang_buffer] ${name}_clock_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    odb::dbITerm_connect [$buffer findITerm Y] $net
    if {[$iterm getNet] ne "NULL"} {
        odb::dbITerm_disconnect $iterm
    }
    odb::dbITerm_connect $iterm $net
    set best ""
    set best_error 1e9
    dict for {tap_net tap} $taps {
        set distance [tap_distance $tap $x $y]
        if {$distance > 40.0} {
            continue
        }
        set error [expr {abs([dict get $tap arrival] + $hang_delay + 0.3 * $distance - $target)}]
        if {$error < $best_error} {
            set best $tap_net
            set best_error $error
        }
    }
    odb::dbITerm_connect [$buffer findITerm A] $best
    return $buffer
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

# Hang the SRAMs about 30 ps ahead of the register mean
# At the 1,200 MHz grade the offset is set by setup: with ideal clocks the
# paths into the macros keep +181.6 ps and those out of them +153.7 ps at
# 832 ps (runs/grade_1200_trial.rst), and a macro clock that leads the
# register mean by t takes t from the first and gives it to the second. The
# window at sign-off is 15 to 45 ps early (aim 30); hold into the macros is
# paid by hold buffers on their inputs (doc/plan.rst, The 1,200 MHz grade).
# A tap step is 25 to 35 ps, too coarse for the window, so each pin is first
# made early, its buffer moving up the tree while it is late, and then
# delayed by small buffers ahead of its hang buffer, about 15 ps each. The
# register mean is measured again each round, since the hung buffers load the
# tree. The aim is 40 ps here (late edge, placement parasitics): in the clean
# run of d139360 the pins lost 3.7 to 16.7 ps (mean 8.3) of their offset
# between this stage and the sign-off measure at SS, the midpoint of the early
# and late edges with extracted wires, so 32 to 48 ps here (the aim and the
# trims' 8 ps either way) lands within the window. The tree's nets span 60 to 80 um over the lanes, so a hang buffer may
# move up to a tap 90 um away.
set sram_offset 40.0
set target_mean [core_mean]
set taps [core_tree_taps]
set sram_buffers {}
foreach iterm [lrange $detached 0 end-1] {
    set name [string map {. _ \\ {} [ {} ] {}} [[$iterm getInst] getName]]
    dict set sram_buffers [hang $iterm $name [expr {$target_mean - $sram_offset - 20.0}] $taps] \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc sram_error {pin} {
    global target_mean sram_offset
    return [expr {[pin_arrival $pin core_clk SS] - ($target_mean - $sram_offset)}]
}
foreach round {1 2 3 4} {
    detailed_placement
    estimate_parasitics -placement
    set target_mean [core_mean]
    set moved 0
    dict for {buffer pin} $sram_buffers {
        if {[sram_error $pin] > 5.0} {
            incr moved [move_up [$buffer findITerm A] $taps 90.0 1]
        }
    }
    if {!$moved} {
        break
    }
}

# Speed up the hang buffers of pins still late
# Where no earlier tap lies within reach (the lower macros of the outer lanes
# hang on a net whose pins lie 40 um and more away), the buffer goes to SLVT
# and then to larger sizes, one step a round. This runs again after the trims.
proc speed_up_late {} {
    global db sram_buffers target_mean
    set ladder {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    foreach round {1 2 3} {
        set swapped 0
        dict for {buffer pin} $sram_buffers {
            set error [sram_error $pin]
            set step [lsearch -exact $ladder [[$buffer getMaster] getName]]
            if {$error <= 5.0 || $step + 1 >= [llength $ladder]} {
                continue
            }
            set master_name [lindex $ladder [expr {$step + 1}]]
            puts [format "cts: %s %.1f ps late, its hang buffer to %s" $pin $error $master_name]
            $buffer swapMaster [$db findMaster $master_name]
            incr swapped
        }
        if {!$swapped} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
        set target_mean [core_mean]
    }
}
speed_up_late

# Delay the early SRAMs by small buffers
# A trim drives the hang buffer's input, not the macro's 25 fF clock pin,
# where one BUFx2 took about 84 ps on the third pass. An SLVT BUFx2 there
# moves the pin by about 15 ps at SS, half the window. The pins drift as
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
set trim_settled {}
set trim_lists {}
foreach stage {1 2 3 4 5 6} {
    set target_mean [core_mean]
    set trims {}
    dict for {buffer pin} $sram_buffers {
        if {[dict exists $trim_settled $buffer]} {
            continue
        }
        set before [sram_error $pin]
        if {$before >= -8.0} {
            continue
        }
        set trim [insert_delay_buffer [$buffer findITerm A] $sram_trim_master [$buffer getName]_trim_$stage \
            [$buffer getLocation]]
        dict set trims $buffer [list $trim $before]
        dict lappend trim_lists $buffer $trim
    }
    if {![dict size $trims]} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    set target_mean [core_mean]
    set removed 0
    dict for {buffer entry} $trims {
        lassign $entry trim before
        set pin [dict get $sram_buffers $buffer]
        set after [sram_error $pin]
        if {abs($after) > abs($before)} {
            puts [format "cts: trim %d of %s taken out: %.1f ps from the aim with it, %.1f without" \
                $stage $pin $after $before]
            remove_delay_buffer $trim
            dict set trim_lists $buffer [lrange [dict get $trim_lists $buffer] 0 end-1]
            dict set trim_settled $buffer 1
            incr removed
        }
    }
    if {$removed} {
        detailed_placement
        estimate_parasitics -placement
    }
}
foreach round {1 2 3} {
    set target_mean [core_mean]
    set removed 0
    dict for {buffer trim_list} $trim_lists {
        set pin [dict get $sram_buffers $buffer]
        set error [sram_error $pin]
        if {$error <= 8.0 || ![llength $trim_list]} {
            continue
        }
        puts [format "cts: last trim of %s taken out, %.1f ps late with it" $pin $error]
        remove_delay_buffer [lindex $trim_list end]
        dict set trim_lists $buffer [lrange $trim_list 0 end-1]
        incr removed
    }
    if {!$removed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
speed_up_late
set target_mean [core_mean]
dict for {buffer pin} $sram_buffers {
    set measured [pin_arrival $pin core_clk SS]
    puts [format "cts: %s at %.1f ps, %.1f ahead of the register mean" $pin $measured [expr {$target_mean - $measured}]]
}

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

save_stage $build_dir/4_2_cts.odb
