# Placed floorplan check
source $::env(FLOW_DIR)/setup.tcl

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/4_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set failures 0

# Report one check
proc verdict {ok text} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts "check: [expr {$ok ? "pass" : "FAIL"}] $text"
}

# Check legality and that every instance is placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
verdict [expr {$unplaced == 0}] "$unplaced unplaced instances"
verdict [expr {![catch {check_placement} message]}] "detailed placement is legal"

# Check the macros: fixed, and each pin edge toward its lane channel
# The pins lie on the master's west edge: an MY macro faces east, an R0 macro west.
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr macros
    set name [string map {\\ {}} [$inst getName]]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    if {[regexp {u_(rcp0|rcp1)\.u_macro$} $name]} {
        set wanted MY
    } elseif {[regexp {u_(rcp2|dict)\.u_macro$} $name]} {
        set wanted R0
    } else {
        set wanted MY
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict [expr {$orient eq $wanted && $status in {FIRM LOCKED COVER} && $inside}] \
        "$name $orient $status (wanted $wanted, fixed, inside the core)"
}
verdict [expr {$macros == 18}] "$macros macros"

# Check each port's edge
set die [$block getDieArea]
set sides {ms_* west tg_* west cfg_* south core_clk south cfg_clk south scan_* south test_mode south
    rst_core_n south rst_cfg_n south mask_* north tag_* east rd_clk east rst_rd_n east}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {$wanted eq "" || $nearest ne $wanted} {
        lappend misplaced "$name ($nearest)"
    }
}
verdict [expr {[llength $misplaced] == 0}] "ports on their edges; misplaced: [lrange $misplaced 0 9]"

# Check the utilization of the placed core
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
verdict [expr {$utilization >= 55.0 && $utilization <= 60.0}] \
    [format "utilization %.2f%% (floorplan 56%%, at most 60%% after repair)" $utilization]

# Check that supply pins stop at M7
set top_supply ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend top_supply [[$box getTechLayer] getName]
            }
        }
    }
}
set top_supply [lsort -unique $top_supply]
verdict [expr {$top_supply eq "M7"}] "supply pins on $top_supply"

puts "check: $failures failed"
if {$failures} {
    exit 1
}
