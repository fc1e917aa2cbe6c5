# Spare cell check

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file [setting SPARES_ODB build/cec/6_final.odb]
set report_file [setting SPARES_REPORT build/reports/spare_report.rst]
set damage [setting SPARES_DAMAGE 0]
source flow/kit.tcl
source flow/spare_plan.tcl

# Name the metal-only patch (SPARES_PATCH); without one every spare is checked as unused, as in release 2.0
set patch_file ""
if {[info exists ::env(SPARES_PATCH)]} {
    set patch_file $::env(SPARES_PATCH)
}

# Largest distance in um of a spare or a tie from its group centre
# A group's 16 cells take about 2.2 um2, or 8 um of one row. Put at the free
# sites nearest the centre, ties first, they fill a diamond of about 1 um
# radius, somewhat more where taps or earlier cells push them aside. Groups
# stand more than 10 um apart, so a cell beyond 5 um has left its group, and a
# tie within it keeps each tie net a few um long.
set group_radius 5.0

# Types of the plan: short name, master and count per group
set planned {}
foreach {master count} $spare_group_cells {
    regsub {_ASAP7_75t_.*$} $master {} short
    dict set planned [string tolower $short] [list $master $count]
}
foreach {master count} $spare_group_ties {
    dict set planned tie [list $master $count]
}
set region_names [lmap {region group_count distance} $spare_regions {set region}]

# Record one checked item, print it and keep it for the report
# Six problems are named per item, all of them on a damaged copy, whose
# self-test looks for each damaged cell.
proc item {name problems detail} {
    global rows failures damage
    set result ok
    if {[llength $problems]} {
        set result FAIL
        if {[llength $problems] > 6 && !$damage} {
            set problems [concat [lrange $problems 0 5] [list "and [expr {[llength $problems] - 6}] more"]]
        }
        lappend failures "$name: [join $problems {, }]"
        set detail "[join $problems {, }]; $detail"
    }
    lappend rows [list $name $result $detail]
    puts [format "spare_check: %-30s %-4s %s" $name $result $detail]
}

# Read the patch: its signals, new nets, spare pin connections and moves
# A line that is not one of the four statements stops the check.
set patch_signals {}
set patch_nets {}
set patch_pins {}
set patch_moves {}
if {$patch_file ne ""} {
    if {![file exists $patch_file]} {
        puts "SPARES FAIL no patch $patch_file"
        exit 1
    }
    set handle [open $patch_file]
    set line_number 0
    foreach line [split [read $handle] \n] {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set statement [lindex $words 0]
        if {$statement eq "signal" && [llength $words] == 3 && [regexp {^(.+)/([^/]+)$} [lindex $words 2]]} {
            dict set patch_signals [lindex $words 1] [lindex $words 2]
        } elseif {$statement eq "net" && [llength $words] == 2} {
            dict set patch_nets [lindex $words 1] 1
        } elseif {$statement eq "connect" && [llength $words] == 3
                && [regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst_name pin_name]} {
            set name [lindex $words 2]
            if {![dict exists $patch_signals $name] && ![dict exists $patch_nets $name]} {
                puts "SPARES FAIL $patch_file line $line_number connects to $name, which no signal or net names"
                exit 1
            }
            dict set patch_pins $inst_name $pin_name $name
        } elseif {$statement eq "move" && [llength $words] == 4} {
            lappend patch_moves [lrange $words 1 3]
        } else {
            puts "SPARES FAIL $patch_file line $line_number unparsed: $line"
            exit 1
        }
    }
    close $handle
    puts "spare_check: patch $patch_file: [dict size $patch_signals] signals, [dict size $patch_nets] new nets,\
        [dict size $patch_pins] spares, [llength $patch_moves] moves"
} else {
    puts "spare_check: no patch; every spare is checked as unused"
}

# Read the database and the TT cell libraries
if {![file exists $odb_file]} {
    puts "SPARES FAIL no database $odb_file"
    exit 1
}
suppress_message STA 1212
define_corners TT
foreach lib [concat [kit_cell_libs TT $vt_flavours] $macro_libs] {
    read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
puts "spare_check: read $odb_file"

# Find a pin by INSTANCE/PIN, the instance as written or with its brackets escaped
proc find_pin {path} {
    global block
    if {![regexp {^(.+)/([^/]+)$} $path -> inst_name pin_name]} {
        return NULL
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm $pin_name]
}

# Damage a copy in memory: one spare moved and unfixed, one output connected,
# one input disconnected, one spare deleted, each in its own group; then a
# used spare's patched input moved to another net and an unused spare's input
# taken off its tie
# The database refuses to edit a dont_touch cell or net, so each damaged cell
# and tie net loses the mark for the edit and gets it back.
if {$damage} {
    set group_list [lsort [lmap region $region_names {format %s%s_00 $spare_prefix $region}]]
    lappend group_list [format %s%s_01 $spare_prefix [lindex $spare_regions 0]]
    lassign $group_list moved_group output_group input_group deleted_group
    set moved_name ${moved_group}_nand2x1_0
    set output_name ${output_group}_bufx4_0
    set input_name ${input_group}_nor2x1_0
    set deleted_name ${deleted_group}_xor2x1_0
    foreach name [list $moved_name $output_name $input_name $deleted_name] {
        if {[$block findInst $name] eq "NULL"} {
            puts "SPARES FAIL damage: no instance $name to damage"
            exit 1
        }
    }

    # Move by 30 um, towards the core's middle
    set inst [$block findInst $moved_name]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set shift [expr {(30 * $dbu / $site_width) * $site_width}]
    lassign [$inst getLocation] x y
    if {$x > ([$core xMin] + [$core xMax]) / 2} {
        set shift [expr {-$shift}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    puts "spare_check: damaged moved $moved_name by [expr {double($shift) / $dbu}] um and unfixed it"

    # Connect an output to a net of the design with loads
    set inst [$block findInst $output_name]
    set target ""
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [llength [$net getITerms]] >= 2
                && ![string match ${spare_prefix}* [$net getName]]} {
            set target $net
            break
        }
    }
    set output [$inst findITerm Y]
    $inst setDoNotTouch 0
    $output disconnect
    odb::dbITerm_connect $output $target
    $inst setDoNotTouch 1
    puts "spare_check: damaged output $output_name: Y on net [$target getName]"

    # Disconnect an input
    set inst [$block findInst $input_name]
    set net [[$inst findITerm A] getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    [$inst findITerm A] disconnect
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    puts "spare_check: damaged input $input_name: A disconnected"

    # Delete a spare
    set inst [$block findInst $deleted_name]
    set nets [lmap iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![[$iterm getNet] isDoNotTouch]} {
            continue
        }
        $iterm getNet
    }]
    $inst setDoNotTouch 0
    foreach net $nets {
        $net setDoNotTouch 0
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        $net setDoNotTouch 1
    }
    puts "spare_check: damaged deleted $deleted_name"

    # Move a used spare's first patched input to the design net above
    set patched_name ""
    dict for {inst_name pins} $patch_pins {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        dict for {pin_name name} $pins {
            set iterm [$inst findITerm $pin_name]
            if {$iterm ne "NULL" && [$iterm isInputSignal] && $patched_name eq ""} {
                set patched_name $inst_name
                set patched_pin $pin_name
            }
        }
    }
    if {$patched_name ne ""} {
        set inst [$block findInst $patched_name]
        set iterm [$inst findITerm $patched_pin]
        set dont_touch [$inst isDoNotTouch]
        set old_net [$iterm getNet]
        $inst setDoNotTouch 0
        if {$old_net ne "NULL"} {
            set net_dont_touch [$old_net isDoNotTouch]
            $old_net setDoNotTouch 0
        }
        $iterm disconnect
        odb::dbITerm_connect $iterm $target
        $inst setDoNotTouch $dont_touch
        if {$old_net ne "NULL"} {
            $old_net setDoNotTouch $net_dont_touch
        }
        puts "spare_check: damaged patched $patched_name $patched_pin: on net [$target getName]"
    } else {
        puts "spare_check: damaged patched: none, the patch uses no spare"
    }

    # Take an unused spare's input off its tie, onto a net of the design
    # The victim sits in the first used group, beside the patched cells, and
    # goes onto the first signal of the patch; without a patch it sits in the
    # third group of the first region.
    set tie_group [format %s%s_02 $spare_prefix [lindex $spare_regions 0]]
    set tie_target ""
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [llength [$net getITerms]] >= 2 && $net ne $target
                && ![string match ${spare_prefix}* [$net getName]]} {
            set tie_target $net
            break
        }
    }
    if {[dict size $patch_pins]} {
        regexp "^(${spare_prefix}\[a-z\]+_\[0-9\]+)_" [lindex [lsort [dict keys $patch_pins]] 0] -> tie_group
    }
    dict for {name path} $patch_signals {
        if {[find_pin $path] ne "NULL" && [[find_pin $path] getNet] ne "NULL"} {
            set tie_target [[find_pin $path] getNet]
            break
        }
    }
    set tie_name ""
    set candidates [lsort [lmap inst [$block getInsts] {
        if {![string match ${tie_group}_* [$inst getName]]} {
            continue
        }
        $inst getName
    }]]
    foreach name $candidates {
        set inst [$block findInst $name]
        if {![dict exists $patch_pins $name] && [$inst findITerm A] ne "NULL" && [$inst findITerm CLK] eq "NULL"} {
            set tie_name $name
            break
        }
    }
    if {$tie_name eq ""} {
        puts "SPARES FAIL damage: no unused spare with an input A in $tie_group"
        exit 1
    }
    set inst [$block findInst $tie_name]
    set iterm [$inst findITerm A]
    set dont_touch [$inst isDoNotTouch]
    set tie_net [$iterm getNet]
    set net_dont_touch [$tie_net isDoNotTouch]
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $iterm disconnect
    odb::dbITerm_connect $iterm $tie_target
    $inst setDoNotTouch $dont_touch
    $tie_net setDoNotTouch $net_dont_touch
    puts "spare_check: damaged tie $tie_name A: off [$tie_net getName], on net [$tie_target getName]"
}

# Collect the spares by group
# A name gives the region, group number, type and index of its cell.
set rows {}
set failures {}
set spares {}
set groups {}
set unparsed {}
set name_pattern "^${spare_prefix}([join $region_names |])_(\[0-9\]+)_(\[a-z0-9\]+)_(\[0-9\]+)\$"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} {
        continue
    }
    if {![regexp $name_pattern $name -> region number type index]} {
        lappend unparsed $name
        continue
    }
    set group $spare_prefix${region}_$number
    dict set spares $name [list $inst $group $region $type]
    dict lappend groups $group $name
}
if {![dict size $spares]} {
    puts "SPARES FAIL no spare cell (no instance named $spare_prefix<region>_<group>_<type>_<index>) in $odb_file"
    exit 1
}
puts "spare_check: [dict size $spares] spare cells in [dict size $groups] groups"

# Count the spares by type and region against the plan
set expected {}
foreach {region group_count distance} $spare_regions {
    for {set number 0} {$number < $group_count} {incr number} {
        set group [format %s%s_%02d $spare_prefix $region $number]
        dict for {type plan} $planned {
            for {set index 0} {$index < [lindex $plan 1]} {incr index} {
                dict set expected ${group}_${type}_$index $region
            }
        }
    }
}
set problems [lmap name $unparsed {string cat "$name has no spare name"}]
set counts {}
dict for {name spare} $spares {
    lassign $spare inst group region type
    dict incr counts "$region $type"
    if {![dict exists $planned $type]} {
        lappend problems "$name is of type $type, which the plan does not list"
    } elseif {![dict exists $expected $name]} {
        lappend problems "$name is not in the plan"
    }
}
dict for {name region} $expected {
    if {![dict exists $spares $name]} {
        lappend problems "$name missing"
    }
}
set count_rows {}
set region_totals {}
dict for {type plan} $planned {
    set row [list $type [lindex $plan 0] [lindex $plan 1]]
    foreach {region group_count distance} $spare_regions {
        set found 0
        if {[dict exists $counts "$region $type"]} {
            set found [dict get $counts "$region $type"]
        }
        lappend row "$found of [expr {$group_count * [lindex $plan 1]}]"
        dict incr region_totals $region $found
    }
    lappend count_rows $row
}
dict for {key found} $counts {
    lassign $key region type
    if {![dict exists $planned $type]} {
        lappend count_rows [concat [list $type - 0] [lmap {other group_count distance} $spare_regions \
            {expr {$other eq $region ? "$found of 0" : "-"}}]]
    }
}
set totals_text [join [lmap {region found} $region_totals {string cat "$region $found"}] {, }]
item "count by type and region" $problems "[dict size $spares] of [dict size $expected] planned: $totals_text"

# Count the used and unused spares by region
# A used spare has a pin in the patch; the ties are counted apart, since the
# unused cells of a used group keep them.
set used_groups {}
dict for {name pins} $patch_pins {
    if {[dict exists $spares $name]} {
        dict set used_groups [lindex [dict get $spares $name] 1] 1
    }
}
set usage_rows {}
foreach {region group_count distance} $spare_regions {
    set cells 0
    set used_cells 0
    set ties 0
    set region_groups {}
    dict for {name spare} $spares {
        lassign $spare inst group spare_region type
        if {$spare_region ne $region} {
            continue
        }
        dict set region_groups $group 1
        if {$type eq "tie"} {
            incr ties
        } elseif {[dict exists $patch_pins $name]} {
            incr used_cells
        } else {
            incr cells
        }
    }
    set used_text [join [lsort [lmap group [dict keys $region_groups] {
        if {![dict exists $used_groups $group]} {
            continue
        }
        set group
    }]] {, }]
    lappend usage_rows [list $region [dict size $region_groups] [expr {$cells + $used_cells}] $used_cells $cells \
        $ties [expr {$used_text eq "" ? "-" : $used_text}]]
    puts [format "spare_check: usage %-5s %d spare cells, %d used, %d unused, %d ties" $region \
        [expr {$cells + $used_cells}] $used_cells $cells $ties]
}

# Find each group's centre
# The median of its cells' centres, so that one cell out of place does not move it.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
set centres {}
dict for {group names} $groups {
    set points [lmap name $names {centre_of [lindex [dict get $spares $name] 0]}]
    dict set centres $group [list [median [lmap point $points {lindex $point 0}]] \
        [median [lmap point $points {lindex $point 1}]]]
}
proc distance_um {a b} {
    global dbu
    return [expr {double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $dbu}]
}

# Find the lane band from the lane macros
set band_low ""
set band_high ""
foreach inst [$block getInsts] {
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
    puts "SPARES FAIL no lane macro (fakeram_256x64) in $odb_file"
    exit 1
}
proc region_of {y} {
    global band_low band_high
    if {$y < $band_low} {
        return south
    }
    if {$y >= $band_high} {
        return north
    }
    return band
}

# Check the placement: master, status, core, row and group
set core [$block getCoreArea]
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set problems {}
set status_problems {}
set group_problems {}
set farthest 0.0
set farthest_name ""
dict for {name spare} $spares {
    lassign $spare inst group region type
    set master [[$inst getMaster] getName]
    if {[dict exists $planned $type] && $master ne [lindex [dict get $planned $type] 0]} {
        lappend problems "$name is $master"
    }
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
        lappend status_problems "$name not fixed ($status)"
    }
    if {$status in {NONE UNPLACED}} {
        lappend problems "$name unplaced"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]
            || [$box yMax] > [$core yMax]} {
        lappend problems "$name outside the core"
    }
    set on_row 0
    if {[dict exists $rows_at [$box yMin]]} {
        foreach row [dict get $rows_at [$box yMin]] {
            lassign $row x1 x2 orient site_width
            if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && ([$box xMin] - $x1) % $site_width == 0
                    && [$inst getOrient] eq $orient} {
                set on_row 1
            }
        }
    }
    if {!$on_row} {
        lappend problems "$name off the rows"
    }
    set distance [distance_um [centre_of $inst] [dict get $centres $group]]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_name $name
    }
    if {$distance > $group_radius} {
        lappend group_problems [format "%s out of its group (%.1f um from the centre)" $name $distance]
    }
}
foreach {group centre} $centres {
    set region [lindex [dict get $spares [lindex [dict get $groups $group] 0]] 2]
    if {[region_of [lindex $centre 1]] ne $region} {
        lappend group_problems "$group centre in the [region_of [lindex $centre 1]] region"
    }
}
item "placement: master, core, row" $problems "[dict size $spares] spares checked"
item "placement: fixed" $status_problems "status FIRM or LOCKED"
item "placement: in its group" $group_problems \
    [format "largest %.2f um from its group centre (%s), limit %.1f um" $farthest $farthest_name $group_radius]

# Check the supply pins
# global_connect skips a dont_touch cell, so a spare's supply pins are
# connected only if the placement stage did it before marking the cells.
set problems {}
set supply_pins 0
dict for {name spare} $spares {
    lassign $spare inst group region type
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend problems "$name [[$iterm getMTerm] getName] open"
            continue
        }
        incr supply_pins
    }
}
item "supply pins" $problems "$supply_pins VDD and VSS pins on the supply nets"

# Check the used spares against the patch
# Each patched pin must be on the net that the patch names: a new net by its
# name, a signal on the net of the pin that names it. Their master, place and
# unpatched inputs are judged with every other spare.
set problems {}
set used_rows {}
set patched_count 0
set signal_nets {}
dict for {name path} $patch_signals {
    set iterm [find_pin $path]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend problems "signal $name: $path is on no net"
        continue
    }
    dict set signal_nets $name [$iterm getNet]
}
dict for {inst_name pins} $patch_pins {
    if {![dict exists $spares $inst_name]} {
        lappend problems "$inst_name, which the patch connects, is no spare cell"
        continue
    }
    lassign [dict get $spares $inst_name] inst group region type
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend problems "$inst_name not FIRM ([$inst getPlacementStatus])"
    }
    dict for {pin_name name} $pins {
        if {[$inst findITerm $pin_name] eq "NULL"} {
            lappend problems "$inst_name has no pin $pin_name"
        }
    }
    set pin_texts {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_name [$mterm getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
        if {![dict exists $pins $pin_name]} {
            lappend pin_texts "$pin_name $net_name"
            continue
        }
        set name [dict get $pins $pin_name]
        incr patched_count
        if {[dict exists $patch_nets $name]} {
            set expected [$block findNet $name]
        } elseif {[dict exists $signal_nets $name]} {
            set expected [dict get $signal_nets $name]
        } else {
            lappend pin_texts "$pin_name $net_name (patch: $name)"
            continue
        }
        if {$expected eq "NULL" || $net ne $expected} {
            lappend problems "$inst_name $pin_name on $net_name, the patch puts it on $name"
        }
        lappend pin_texts [expr {$net_name eq $name ? "$pin_name $name" : "$pin_name $name ($net_name)"}]
    }
    lappend used_rows [list $inst_name $group [[$inst getMaster] getName] [join $pin_texts ", "]]
}

# Check that each new net has one driver and a load, and no port
dict for {name -} $patch_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend problems "new net $name missing"
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$drivers != 1 || !$loads || [llength [$net getBTerms]]} {
        lappend problems "new net $name with $drivers drivers, $loads loads and [llength [$net getBTerms]] ports"
    }
}

# Check that each move left loads outside the spares on its target
set moved_loads {}
foreach move $patch_moves {
    lassign $move from to pattern
    set net NULL
    if {[dict exists $patch_nets $to]} {
        set net [$block findNet $to]
    } elseif {[dict exists $signal_nets $to]} {
        set net [dict get $signal_nets $to]
    }
    if {$net eq "NULL"} {
        lappend problems "move $from to $to: no net $to"
        continue
    }
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match ${spare_prefix}* [[$iterm getInst] getName]]} {
            continue
        }
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    if {![llength $loads]} {
        lappend problems "move $from to $to: no load of $to outside the spares"
    }
    dict set moved_loads $to $loads
}
set moved_text [join [lmap {to loads} $moved_loads {string cat "$to: [join $loads {, }]"}] "; "]
if {$patch_file eq ""} {
    item "used spares" $problems "no patch; every spare is checked as unused"
} else {
    item "used spares" $problems "[llength $used_rows] spares of $patch_file, $patched_count patched pins on their\
        nets, [dict size $patch_nets] new nets with one driver and a load; moved loads [expr {$moved_text eq "" ?
        "none" : $moved_text}]"
}

# Check the dont_touch marks
# The flip-flops carry none after placement, since a dont_touch flip-flop on a
# clock net stops the tree builder; they are only counted. The metal-only ECO
# clears the mark on the tie nets that it takes pins from and does not set it
# again, so the tie nets of a used group are only listed.
set problems {}
set marked_flops 0
set cleared_tie_nets {}
dict for {name spare} $spares {
    lassign $spare inst group region type
    if {[$inst findITerm CLK] ne "NULL"} {
        incr marked_flops [$inst isDoNotTouch]
        continue
    }
    if {![$inst isDoNotTouch]} {
        lappend problems "$name has no dont_touch"
    }
    if {$type eq "tie"} {
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        if {[dict exists $used_groups $group]} {
            lappend cleared_tie_nets [$net getName]
            continue
        }
        lappend problems "net [$net getName] has no dont_touch"
    }
}
set cleared_text ""
if {[llength $cleared_tie_nets]} {
    set cleared_text "; none on [join [lsort $cleared_tie_nets] {, }], tie nets of used groups, which is allowed"
}
item "dont_touch" $problems "on combinational spares, ties and tie nets; $marked_flops flip-flops carry\
    it$cleared_text"

# Check the tied inputs
# Every input of a combinational spare, and D, SE and SI of a flip-flop, is
# driven by a tie of its own group, near the group, and a tie net drives no
# pin outside its group. A used spare's patched inputs are judged above.
set problems {}
set tied_inputs 0
set flop_tied_inputs 0
set farthest_tie 0.0
set farthest_tie_name ""
dict for {name spare} $spares {
    lassign $spare inst group region type
    if {$type eq "tie"} {
        set net [[$inst findITerm L] getNet]
        set distance [distance_um [centre_of $inst] [dict get $centres $group]]
        if {$distance > $farthest_tie} {
            set farthest_tie $distance
            set farthest_tie_name $name
        }
        if {$distance > $group_radius} {
            lappend problems [format "%s %.1f um from its group centre" $name $distance]
        }
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![string match ${group}_* [[$iterm getInst] getName]]} {
                lappend problems "[$net getName] drives [[$iterm getInst] getName]"
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend problems "[$net getName] reaches a port"
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"
                || [dict exists $patch_pins $name [$mterm getName]]} {
            continue
        }
        set pin "$name input [$mterm getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "$pin not connected"
            continue
        }
        set drivers [lmap driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            $driver getInst
        }]
        if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
            lappend problems "$pin on [$net getName] with [llength $drivers] drivers"
            continue
        }
        set driver [lindex $drivers 0]
        set driver_name [$driver getName]
        if {![string match ${group}_tie_* $driver_name]
                || [[$driver getMaster] getName] ne [lindex [dict get $planned tie] 0]} {
            lappend problems "$pin driven by $driver_name"
            continue
        }
        if {[$mterm getName] in {SE SI}} {
            incr flop_tied_inputs
        }
        incr tied_inputs
    }
}
item "inputs tied" $problems [format "%d inputs on their group's ties; ties at most %.2f um from the group\
    centre (%s), limit %.1f um" $tied_inputs $farthest_tie $farthest_tie_name $group_radius]

# Find the core clock multiplexer
# It is the cell behind the core_clk port; the tree builder puts the
# buffers of the core tree on its output.
set clock_port [$block findBTerm core_clk]
set clock_muxes {}
if {$clock_port ne "NULL" && [$clock_port getNet] ne "NULL"} {
    foreach iterm [[$clock_port getNet] getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            dict set clock_muxes [[$iterm getInst] getName] 1
        }
    }
}

# Check the flip-flops' clock pins
# Walk from each clock pin back through buffers and inverters, each with one
# input and one output, which is all that the tree builder inserts, to the
# core clock multiplexer.
set problems {}
set flop_count 0
set depths {}
set leaf_types {}
dict for {name spare} $spares {
    lassign $spare inst group region type
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    incr flop_count
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        lappend problems "$name CLK not connected"
        continue
    }
    dict incr leaf_types [$net getSigType]
    set depth 0
    set found ""
    while {$found eq ""} {
        set drivers [lmap driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            $driver getInst
        }]
        if {[llength $drivers] != 1} {
            set found "net [$net getName] with [llength $drivers] drivers"
            break
        }
        set driver [lindex $drivers 0]
        if {[dict exists $clock_muxes [$driver getName]]} {
            set found mux
            break
        }
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set iterm
        }]
        set outputs [lmap iterm [$driver getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set iterm
        }]
        if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[$driver getMaster] isSequential]
                || [[lindex $inputs 0] getNet] eq "NULL" || $depth >= 64} {
            set found "[$driver getName] ([[$driver getMaster] getName])"
            break
        }
        set net [[lindex $inputs 0] getNet]
        incr depth
    }
    if {$found ne "mux"} {
        lappend problems "$name CLK reaches $found, not the core clock multiplexer"
        continue
    }
    lappend depths $depth
}
if {![dict size $clock_muxes]} {
    set problems [list "no cell behind the core_clk port"]
}
set depth_text "none reached"
if {[llength $depths]} {
    set depth_text [tcl::mathfunc::min {*}$depths]
    if {[tcl::mathfunc::max {*}$depths] > $depth_text} {
        set depth_text "$depth_text to [tcl::mathfunc::max {*}$depths]"
    }
}
set leaf_text [join [lmap {kind count} $leaf_types {string cat "$count $kind"}] {, }]
item "flip-flop clocks" $problems "$flop_count CLK pins behind [join [dict keys $clock_muxes] {, }] through\
    $depth_text buffers or inverters; leaf nets $leaf_text"

# Check the open outputs
# An output has no net, or a net with no other pin. A used spare's patched
# outputs are judged above.
set problems {}
set open_outputs 0
set flop_outputs_open 1
set used_flops 0
dict for {name spare} $spares {
    lassign $spare inst group region type
    if {$type eq "tie"} {
        continue
    }
    if {[dict exists $patch_pins $name] && [$inst findITerm CLK] ne "NULL"} {
        incr used_flops
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [dict exists $patch_pins $name [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            incr open_outputs
            continue
        }
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$others} {
            lappend problems "$name output [[$iterm getMTerm] getName] on [$net getName] with $others other pins"
            if {[$inst findITerm CLK] ne "NULL"} {
                set flop_outputs_open 0
            }
        } else {
            incr open_outputs
        }
    }
}
item "outputs open" $problems "$open_outputs outputs without a load"

# Judge the scan chains
# A flip-flop whose SI and SE are tied cannot shift, and an unused one's QN
# is open, so the items above decide this one. A used flip-flop's QN is on
# its patch net and drives functional logic, not a scan input.
set problems {}
if {$flop_tied_inputs != 2 * $flop_count || !$flop_outputs_open} {
    lappend problems "a spare flip-flop has SI or SE untied or QN connected"
}
item "off the scan chains" $problems "$flop_count flip-flops with SI and SE tied; QN open on\
    [expr {$flop_count - $used_flops}] unused ones, on its patch net on $used_flops used ones"

# Measure the distance from each cell to the nearest group of its region
# Standard cells only: no spare, tap, fill, decap or macro. A cell's region
# is that of its row.
set region_centres {}
foreach {group centre} $centres {
    dict lappend region_centres [lindex [dict get $spares [lindex [dict get $groups $group] 0]] 2] \
        [list $group $centre]
}

# Find the groups that still hold an unused cell of each type
# Types held by the same groups share one figure; the ties are left out.
set holding {}
dict for {name spare} $spares {
    lassign $spare inst group region type
    if {$type ne "tie" && ![dict exists $patch_pins $name]} {
        dict set holding $region $type $group 1
    }
}
set unused_sets {}
foreach {region group_count planned_distance} $spare_regions {
    dict for {type plan} $planned {
        if {$type eq "tie"} {
            continue
        }
        set holders {}
        if {[dict exists $holding $region $type]} {
            set holders [lsort [dict keys [dict get $holding $region $type]]]
        }
        set types {}
        if {[dict exists $unused_sets $region $holders]} {
            set types [dict get $unused_sets $region $holders]
        }
        dict set unused_sets $region $holders [lappend types $type]
    }
}
set unused_reach {}

set reach {}
set reach_counts {}
set unplaced 0
set cell_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $spares [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        continue
    }
    set point [centre_of $inst]
    set region [region_of [[$inst getBBox] yMin]]
    if {![dict exists $region_centres $region]} {
        continue
    }
    set best ""
    set to_group {}
    foreach entry [dict get $region_centres $region] {
        lassign $entry group centre
        set distance [distance_um $point $centre]
        dict set to_group $group $distance
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $group]
        }
    }

    # Measure against the groups that hold an unused cell of each type
    foreach holders [dict keys [dict get $unused_sets $region]] {
        set nearest ""
        foreach group $holders {
            if {[dict exists $to_group $group]
                    && ($nearest eq "" || [dict get $to_group $group] < [lindex $nearest 0])} {
                set nearest [list [dict get $to_group $group] $group]
            }
        }
        if {$nearest eq ""} {
            continue
        }
        set key [list $region $holders]
        if {![dict exists $unused_reach $key] || [lindex $nearest 0] > [lindex [dict get $unused_reach $key] 0]} {
            dict set unused_reach $key [list {*}$nearest [$inst getName] [expr {double([lindex $point 0]) / $dbu}] \
                [expr {double([lindex $point 1]) / $dbu}]]
        }
    }
    if {![dict exists $reach $region] || [lindex $best 0] > [lindex [dict get $reach $region] 0]} {
        dict set reach $region [list {*}$best [$inst getName] [expr {double([lindex $point 0]) / $dbu}] \
            [expr {double([lindex $point 1]) / $dbu}]]
    }
    dict incr reach_counts $region
}
set problems {}
set distance_rows {}
if {$unplaced} {
    lappend problems "$unplaced standard cells unplaced"
}
foreach {region group_count planned_distance} $spare_regions {
    if {![dict exists $reach $region]} {
        lappend problems "no group or no cell in the $region region"
        lappend distance_rows [list $region $group_count 0 - $planned_distance FAIL - -]
        continue
    }
    lassign [dict get $reach $region] distance group cell x y
    set result ok
    if {$distance > $planned_distance} {
        lappend problems [format "%s %.2f um > %.1f um at %s" $region $distance $planned_distance $cell]
        set result FAIL
    }
    set found_groups [llength [dict get $region_centres $region]]
    lappend distance_rows [list $region $found_groups [dict get $reach_counts $region] [format %.2f $distance] \
        [format %.1f $planned_distance] $result [format "%s at (%.2f, %.2f) um" $cell $x $y] $group]
    puts [format "spare_check: distance %-5s %6.2f um, plan %.1f um, %d groups, %d cells, at %s (%.2f, %.2f)\
        um, nearest %s" $region $distance $planned_distance $found_groups [dict get $reach_counts $region] $cell \
        $x $y $group]
}
item "distance to the nearest group" $problems [join [lmap row $distance_rows {format "%s %s um (plan %s)" \
    [lindex $row 0] [lindex $row 3] [lindex $row 4]}] {, }]

# List the distance to the nearest unused cell of each type
# Information only: the plan's figure is for every group, used or not.
set unused_rows {}
foreach {region group_count planned_distance} $spare_regions {
    dict for {holders types} [dict get $unused_sets $region] {
        set key [list $region $holders]
        if {![llength $holders]} {
            lappend unused_rows [list $region [join $types {, }] 0 "none left" - -]
        } elseif {![dict exists $unused_reach $key]} {
            lappend unused_rows [list $region [join $types {, }] [llength $holders] "no cell measured" - -]
        } else {
            lassign [dict get $unused_reach $key] distance group cell x y
            lappend unused_rows [list $region [join $types {, }] [llength $holders] [format %.2f $distance] \
                [format "%s at (%.2f, %.2f) um" $cell $x $y] $group]
        }
        puts [format "spare_check: unused distance %-5s %s: %s um over %d groups" $region [join $types {, }] \
            [lindex $unused_rows end 3] [llength $holders]]
    }
}

# Measure the leakage at TT
# OpenSTA's instance power of every spare, against the whole design's.
set scene [sta::cmd_scene]
set spare_leakage 0.0
set problems {}
dict for {name spare} $spares {
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [$cell liberty_cell] eq "NULL"} {
        lappend problems "$name has no Liberty cell"
        continue
    }
    set spare_leakage [expr {$spare_leakage + [lindex [sta::instance_power $cell $scene] 2]}]
}

# The design's power comes in groups of four (internal, switching, leakage,
# total): the whole design, then sequential, combinational, clock, macro and pad.
set design_power [sta::design_power $scene]
set total_leakage [lindex $design_power 2]
set macro_leakage [expr {[lindex $design_power 18] + [lindex $design_power 22]}]
set cell_leakage [expr {$total_leakage - $macro_leakage}]
if {!($spare_leakage > 0.0) || !($cell_leakage > 0.0)} {
    lappend problems "no leakage figure"
}

# Work out the cost
set spare_count [dict size $spares]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set with_spares [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set without_spares [expr {100.0 * ($cell_area - $spare_area + $tap_area + $macro_area) / $core_area}]
set cost_rows [list \
    [list "Spare instances" $spare_count [format "%.2f%% of %d placed standard cells" \
        [expr {100.0 * $spare_count / $cell_count}] $cell_count]] \
    [list "Spare cell area" [format "%.2f um2" $spare_area] [format "%.2f%% of %.1f um2 of standard cells" \
        [expr {100.0 * $spare_area / $cell_area}] $cell_area]] \
    [list "Core utilization with spares" [format %.2f%% $with_spares] [format "(%.1f cells + %.1f taps +\
        %.1f macros) / %.1f um2" $cell_area $tap_area $macro_area $core_area]] \
    [list "Core utilization without spares" [format %.2f%% $without_spares] \
        [format "%.2f points for the spares" [expr {$with_spares - $without_spares}]]] \
    [list "Spare leakage at TT" [format "%.4f uW" [expr {$spare_leakage * 1e6}]] \
        [format "%.2f%% of the standard cells' %.3f uW, %.3f%% of the design's %.1f uW with the macros" \
        [expr {100.0 * $spare_leakage / $cell_leakage}] [expr {$cell_leakage * 1e6}] \
        [expr {100.0 * $spare_leakage / $total_leakage}] [expr {$total_leakage * 1e6}]]]]
foreach row $cost_rows {
    puts [format "spare_check: cost %-32s %12s  %s" {*}$row]
}
item "cost" $problems [format "%d spares, %.2f um2, utilization %.2f%% with, %.2f%% without, leakage %.4f uW"\
    $spare_count $spare_area $with_spares $without_spares [expr {$spare_leakage * 1e6}]]

# Write one table
proc write_table {handle header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $handle $rule
    foreach row [concat [list $header] {RULE} $rows] {
        if {$row eq "RULE"} {
            puts $handle $rule
            continue
        }
        puts $handle [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
    }
    puts $handle "$rule\n"
}

# Write the report
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle "Spare cells\n===========\n"
set patch_text "with no metal-only patch, so every spare is checked as unused"
if {$patch_file ne ""} {
    set patch_text "and against the metal-only patch $patch_file"
}
puts $handle "Database $odb_file, checked against flow/spare_plan.tcl $patch_text. Leakage is OpenSTA's at TT\
    from the kit's TT Liberty files.[expr {$damage ? " The database was damaged in memory before the check." : ""}]\n"
puts $handle "Checks\n------\n"
write_table $handle {Item Result Detail} $rows
puts $handle "The spare flip-flops are off the scan chains because SI and SE are tied, which the item on\
    inputs shows. An unused one's QN is open; a used one's QN drives the functional net that the patch names.\n"
puts $handle "Used spares\n-----------\n"
if {[llength $used_rows]} {
    puts $handle "The spares that the patch connects, with every signal pin and its net. A patched pin shows the\
        patch's name of its net, and the database's name in parentheses where they differ; the other inputs stay\
        on their group's tie nets.\n"
    write_table $handle {Spare Group Master "Pins and nets"} $used_rows
    if {[dict size $moved_loads]} {
        puts $handle "Loads moved by the patch, outside the spares: $moved_text.\n"
    }
} else {
    puts $handle "None: [expr {$patch_file eq "" ? "no patch was given" : "the patch connects no spare"}].\n"
}
puts $handle "Spares by type and region\n-------------------------\n"
write_table $handle [concat {Type Master "Per group"} $region_names] $count_rows
puts $handle "Used and unused spares by region. Spare cells are counted without the ties, which stay in every\
    group.\n"
write_table $handle {Region Groups "Spare cells" Used Unused Ties "Used groups"} $usage_rows
puts $handle "Distance to the nearest group\n-----------------------------\n"
puts $handle "The largest Manhattan distance from the centre of a standard cell of the region (no spare, tap,\
    fill, decap or macro) to the centre of the nearest group of that region. A group's centre is the median\
    of its cells' centres.\n"
write_table $handle {Region Groups Cells "Distance um" "Plan um" Result "Reached at" "Nearest group"} $distance_rows
puts $handle "Distance to the nearest unused spare\n------------------------------------\n"
puts $handle "The same distance, measured only to the groups that still hold an unused cell of the type, for\
    the next change. Types held by the same groups share a row; the ties are left out. These figures are not\
    judged: the plan's figure is for every group.\n"
write_table $handle {Region Types Groups "Distance um" "Reached at" "Nearest group"} $unused_rows
puts $handle "Cost\n----\n"
write_table $handle {Figure Value Detail} $cost_rows
close $handle
puts "spare_check: wrote $report_file"

if {[llength $failures]} {
    puts "SPARES FAIL [join $failures {; }]"
    exit 1
}
puts "SPARES PASS $spare_count spares in [dict size $groups] groups as planned, [llength $used_rows] used as\
    the patch names"
exit 0
