# Spare cells of cec
# Sourced by the placement stage ahead of global placement, so that the placer
# and every later stage see the groups as fixed cells and nothing is displaced
# around them after legalization.
source $::env(FLOW_DIR)/spare_plan.tcl

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_db getDbuPerMicron]

# Find the regions from the lane macros
# The lane band spans the 256x64 macros; the south region lies below it and
# the north band above it.
set band_low ""
set band_high ""
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set box [$inst getBBox]
    if {$band_low eq "" || [$box yMin] < $band_low} {
        set band_low [$box yMin]
    }
    if {$band_high eq "" || [$box yMax] > $band_high} {
        set band_high [$box yMax]
    }
}
if {$band_low eq ""} {
    error "spares: no lane macros found"
}
proc spare_region {y} {
    global band_low band_high
    if {$y < $band_low} {
        return south
    }
    if {$y >= $band_high} {
        return north
    }
    return band
}

# Keep the groups out of the mask bus output rows and the channel mouths
# The placement stage pulls each bus bit's stage into the top four rows
# under its pin, and the soft blockages keep the lane channels' ends clear.
set core [$spare_block getCoreArea]
set row_height [expr {round(0.27 * $spare_dbu)}]
set bus_rows [expr {[$core yMax] - 6 * $row_height}]
set keep_out [list [list [$core xMin] $bus_rows [$core xMax] [$core yMax]]]
set blocked {}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$blockage isSoft]} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc kept_out {x1 y1 x2 y2 {boxes keep_out}} {
    upvar #0 $boxes keep_out
    foreach box $keep_out {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 1
        }
    }
    return 0
}

# List the free intervals of each row
# Before global placement the taps, and any cell already placed, occupy the
# rows; the macros' rows were cut around them.
set row_taps {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_taps [$box yMin] [list [$box xMin] [$box xMax]]
}
set free_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set taps {}
    if {[dict exists $row_taps $y]} {
        set taps [lsort -integer -index 0 [dict get $row_taps $y]]
    }
    set start [$box xMin]
    set intervals {}
    foreach tap $taps {
        lassign $tap tap_low tap_high
        if {$tap_high <= [$box xMin] || $tap_low >= [$box xMax]} {
            continue
        }
        if {$tap_low > $start} {
            lappend intervals [list $start $tap_low]
        }
        set start [expr {max($start, $tap_high)}]
    }
    if {$start < [$box xMax]} {
        lappend intervals [list $start [$box xMax]]
    }
    lappend free_rows [list $y [$box yMax] [$row getOrient] [$row getSite] $intervals]
}
puts "spares: [llength $free_rows] rows, lane band from [expr {double($band_low) / $spare_dbu}] to\
    [expr {double($band_high) / $spare_dbu}] um"

# Sample the free rows of each region
# Points at 2 um steps on every row stand for the sites that standard cells
# will take, outside the hard blockages; clock and repair buffers stand in
# the soft ones. Every fourth row below the mask bus rows serves to choose
# the group centres, and every row is measured against the placed groups.
set step [expr {2 * $spare_dbu}]
set samples [dict create south {} north {} band {}]
set measured [dict create south {} north {} band {}]
foreach row $free_rows {
    lassign $row y1 y2 orient site intervals
    set chosen [expr {(($y1 - [$core yMin]) / $row_height) % 4 == 0}]
    foreach interval $intervals {
        lassign $interval x1 x2
        for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
            set point [list $x [expr {($y1 + $y2) / 2}]]
            if {[kept_out $x $y1 [expr {$x + 1}] $y2 blocked]} {
                continue
            }
            dict lappend measured [spare_region $y1] $point
            if {$chosen && $y1 < $bus_rows} {
                dict lappend samples [spare_region $y1] $point
            }
        }
    }
}

# Give the index of the nearest centre to a point, and its Manhattan distance
proc nearest_centre {point centres} {
    lassign $point x y
    set best -1
    set best_distance 0
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

# Choose the group centres of a region
# Farthest-point seeding spreads the centres over the region; rounds of
# moving each centre to the middle of the points it serves, measured along
# the diagonals (where the Manhattan distance is the larger of two
# differences), then shorten the largest distance. Each centre is kept on a
# sampled free site, so that its group does not land beside a macro.
proc choose_centres {points count} {
    set centres [list [lindex $points [expr {[llength $points] / 2}]]]
    while {[llength $centres] < $count} {
        set far ""
        set far_distance -1
        foreach point $points {
            set distance [lindex [nearest_centre $point $centres] 1]
            if {$distance > $far_distance} {
                set far $point
                set far_distance $distance
            }
        }
        lappend centres $far
    }
    for {set round 0} {$round < 30} {incr round} {
        set members {}
        foreach point $points {
            dict lappend members [lindex [nearest_centre $point $centres] 0] $point
        }
        set moved {}
        set index 0
        foreach centre $centres {
            if {[dict exists $members $index]} {
                set sums [lmap point [dict get $members $index] {expr {[lindex $point 0] + [lindex $point 1]}}]
                set differences [lmap point [dict get $members $index] {expr {[lindex $point 0] - [lindex $point 1]}}]
                set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
                set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
                set middle [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
                set centre [lindex [dict get $members $index] [lindex [nearest_centre $middle [dict get $members $index]] 0]]
            }
            lappend moved $centre
            incr index
        }
        set centres $moved
    }
    return $centres
}

# Place one cell at the free site of its region nearest to a point, and take the site
proc place_near {inst cx cy region} {
    global free_rows spare_block
    set width [[$inst getMaster] getWidth]
    set best ""
    set row_index 0
    foreach row $free_rows {
        lassign $row y1 y2 orient site intervals
        set row_distance [expr {abs(($y1 + $y2) / 2 - $cy)}]
        if {($best ne "" && $row_distance >= [lindex $best 0]) || [spare_region $y1] ne $region} {
            incr row_index
            continue
        }
        set site_width [$site getWidth]
        set interval_index 0
        foreach interval $intervals {
            lassign $interval x1 x2
            if {$x2 - $x1 >= $width} {
                set x [expr {$cx - $width / 2}]
                set x [expr {max($x1, min($x2 - $width, $x))}]
                set x [expr {$x1 + (($x - $x1) / $site_width) * $site_width}]
                if {![kept_out $x $y1 [expr {$x + $width}] $y2]} {
                    set distance [expr {$row_distance + abs($x + $width / 2 - $cx)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $row_index $interval_index $x]
                    }
                }
            }
            incr interval_index
        }
        incr row_index
    }
    if {$best eq ""} {
        error "spares: no free site for [$inst getName]"
    }
    lassign $best distance row_index interval_index x
    set row [lindex $free_rows $row_index]
    lassign $row y1 y2 orient site intervals
    lassign [lindex $intervals $interval_index] x1 x2
    set pieces {}
    if {$x > $x1} {
        lappend pieces [list $x1 $x]
    }
    if {$x2 > $x + $width} {
        lappend pieces [list [expr {$x + $width}] $x2]
    }
    set intervals [lreplace $intervals $interval_index $interval_index {*}$pieces]
    lset free_rows $row_index [list $y1 $y2 $orient $site $intervals]
    $inst setOrient $orient
    $inst setLocation $x $y1
    $inst setPlacementStatus FIRM
}

# Find the core clock's root net
# The core_clk port drives its scan clock mux; the spare flip-flops hang on
# the mux's output with the core registers, so the tree builder balances them.
set clock_port_net [[$spare_block findBTerm core_clk] getNet]
set core_root ""
foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set core_root [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$core_root eq "" || $core_root eq "NULL"} {
    error "spares: no clock mux behind core_clk"
}

# Build the groups of each region
set spare_count 0
set tie_count 0
set held {}
foreach {region groups planned_distance} $spare_regions {
    set centres [choose_centres [dict get $samples $region] $groups]
    set placed_centres {}
    set group_index 0
    foreach centre $centres {
        lassign $centre cx cy
        set group [format "%s%s_%02d" $spare_prefix $region $group_index]

        # Place the ties at the centre, the cells around them
        set ties {}
        set tie_insts {}
        foreach {master_name count} $spare_group_ties {
            for {set index 0} {$index < $count} {incr index} {
                set tie [odb::dbInst_create $spare_block [$spare_db findMaster $master_name] ${group}_tie_$index]
                place_near $tie $cx $cy $region
                set net [odb::dbNet_create $spare_block ${group}_low_$index]
                odb::dbITerm_connect [$tie findITerm L] $net
                lappend ties $net
                lappend tie_insts $tie
                incr tie_count
            }
        }
        set inputs {}
        set kept {}
        foreach {master_name count} $spare_group_cells {
            set master [$spare_db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            regsub {_ASAP7_75t_.*$} $master_name {} short
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $spare_block $master ${group}_[string tolower $short]_$index]
                place_near $inst $cx $cy $region
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    if {[$mterm getName] eq "CLK"} {
                        odb::dbITerm_connect $iterm $core_root
                    } else {
                        lappend inputs $iterm
                    }
                }
                if {![$master isSequential]} {
                    lappend kept $inst
                }
                incr spare_count
            }
        }

        # Share the inputs out between the ties
        set index 0
        foreach iterm $inputs {
            odb::dbITerm_connect $iterm [lindex $ties [expr {$index * [llength $ties] / [llength $inputs]}]]
            incr index
        }
        foreach net $ties {
            $net setDoNotTouch 1
        }
        lappend held {*}$tie_insts {*}$kept
        # Take the centre of the placed group, which must lie in its region
        set xs {}
        set ys {}
        foreach inst [concat $tie_insts $kept] {
            set box [$inst getBBox]
            if {[spare_region [$box yMin]] ne $region} {
                error "spares: [$inst getName] lies outside the $region region"
            }
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        lappend placed_centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
        incr group_index
    }

    # Measure every row of the region against the placed groups
    set largest 0
    set points [dict get $measured $region]
    foreach point $points {
        set largest [expr {max($largest, [lindex [nearest_centre $point $placed_centres] 1])}]
    }
    set largest [expr {double($largest) / $spare_dbu}]
    puts [format "spares: %s, %d groups, largest distance %.1f um over %d points (plan %.1f um)" \
        $region $groups $largest [llength $points] $planned_distance]
    if {$largest > $planned_distance} {
        error "spares: $region reaches $largest um from its nearest group, over the plan's $planned_distance um"
    }
}

# Connect the supply pins, then keep the cells from repair
# global_connect skips a cell that is already dont_touch.
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
puts "spares: $spare_count spare cells and $tie_count ties placed and fixed"
