# Cell shares and utilization

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file [setting CELLS_ODB build/cec/6_final.odb]
set floorplan_file [setting CELLS_FLOORPLAN_ODB build/cec/2_floorplan.odb]
set hold_pattern [setting CELLS_HOLD_PATTERN {hold[0-9]*}]
set report_file [setting CELLS_REPORT build/reports/cell_shares.rst]
set damage [setting CELLS_DAMAGE 0]

# Limits in percent
set hold_limit 10.0
set slvt_limit 25.0
# Starting utilization: 56% at the RTL freeze, which fixed the core outline
# (194.994 x 162.540 um). Since then the outline is judged; each release's
# netlist gives its own starting utilization on it, reported against 56%.
set start_target 56.0
set frozen_core {194.994 162.540}

# Sum the areas of one block by kind, in um2
proc block_areas {block} {
    set dbu [[$block getDb] getDbuPerMicron]
    set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
            set kind fill
        } else {
            set kind cells
        }
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    set core [$block getCoreArea]
    dict set areas core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    dict set areas utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] \
        + [dict get $areas macros]) / [dict get $areas core]}]
    return $areas
}

# Add unconnected buffers named as hold repair names them, over a tenth of the cell area
proc damage_block {block} {
    set master [[$block getDb] findMaster BUFx2_ASAP7_75t_L]
    for {set index 0} {$index < 10000} {incr index} {
        odb::dbInst_create $block $master hold${index}_damage
    }
}

# Shrink a block's core outline by a tenth in width
proc damage_outline {block} {
    set core [$block getCoreArea]
    set rect [odb::Rect]
    $rect init [$core xMin] [$core yMin] [expr {[$core xMax] - [$core dx] / 10}] [$core yMax]
    $block setCoreArea $rect
}

# Read the database
foreach file [list $odb_file $floorplan_file] {
    if {![file exists $file]} {
        puts "CELLS FAIL no database $file"
        exit 1
    }
}
read_db $odb_file
set block [ord::get_db_block]
puts "cell_shares: read $odb_file"

# Damage a copy in memory: hold-named buffers and SLVT swaps
if {$damage} {
    damage_block $block
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$swapped < 12000 && [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
            set master [[ord::get_db] findMaster $twin]
            if {$master ne "NULL" && [$inst swapMaster $master]} {
                incr swapped
            }
        }
    }
    puts "cell_shares: damaged the copy in memory: 10000 buffers added, $swapped cells made SLVT"
}

# Count standard cells by threshold flavour and find the hold buffers
set flavours [dict create L 0 R 0 SL 0 other 0]
set hold_count 0
set hold_area 0.0
set hold_masters {}
set gate_counts [dict create macro 0 register 0]
set gate_areas [dict create macro 0.0 register 0.0]
set gate_masters {}
set dbu [[ord::get_db] getDbuPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        set flavour other
    }
    dict incr flavours $flavour
    # Clock gates: a macro gate drives an SRAM's clock pin, every other gate drives registers
    if {[string match ICG* $name]} {
        set kind register
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
            foreach iterm [$output getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set kind macro
                }
            }
        }
        dict incr gate_counts $kind
        dict incr gate_masters "$kind $name"
        dict set gate_areas $kind [expr {[dict get $gate_areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if {[string match $hold_pattern [$inst getName]]} {
        incr hold_count
        dict incr hold_masters $name
        set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set cell_count [tcl::mathop::+ {*}[dict values $flavours]]
set areas [block_areas $block]

# Measure the starting utilization on the floorplan
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_file
set start_block [[$start_db getChip] getBlock]
if {$damage} {
    damage_block $start_block
    damage_outline $start_block
}
set start_areas [block_areas $start_block]
set start_core [$start_block getCoreArea]
set start_core_um [list [expr {[$start_core dx] / double($dbu)}] [expr {[$start_core dy] / double($dbu)}]]
puts "cell_shares: read $floorplan_file"

# Judge the limits
set failures {}
set rows {}
if {$cell_count == 0} {
    puts "CELLS FAIL no standard cell in $odb_file"
    exit 1
}
set hold_share [expr {100.0 * $hold_area / [dict get $areas cells]}]
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cell_count}]
set start [dict get $start_areas utilization]

# Hold repair names its buffers; none found means the names changed or repair never ran
if {$hold_count == 0} {
    lappend failures "no instance named $hold_pattern, so hold repair is not found"
    set hold_result FAIL
} elseif {$hold_share > $hold_limit} {
    lappend failures [format "hold buffers %.2f%% of cell area > %.0f%%" $hold_share $hold_limit]
    set hold_result FAIL
} else {
    set hold_result ok
}
set slvt_result ok
if {$slvt_share > $slvt_limit} {
    lappend failures [format "SLVT %.2f%% of instances > %.0f%%" $slvt_share $slvt_limit]
    set slvt_result FAIL
}
set start_result ok
foreach measured $start_core_um frozen $frozen_core {
    if {abs($measured - $frozen) > 0.001} {
        set start_result FAIL
    }
}
if {$start_result eq "FAIL"} {
    lappend failures [format "starting utilization measured on a %.3f x %.3f um core, not the frozen %.3f x %.3f um" \
        {*}$start_core_um {*}$frozen_core]
}
if {[dict get $flavours other]} {
    lappend failures "[dict get $flavours other] cells of no known threshold flavour"
}

set hold_text [join [lmap {master count} $hold_masters {string cat "$count $master"}] ", "]
lappend rows [list "Hold buffers, share of cell area" [format %.2f%% $hold_share] \
    [format "<= %.0f%%" $hold_limit] $hold_result \
    [format "%d instances, %.1f of %.1f um2%s" $hold_count $hold_area [dict get $areas cells] \
        [expr {$hold_text eq "" ? "" : ": $hold_text"}]]]
lappend rows [list "SLVT, share of cell instances" [format %.2f%% $slvt_share] \
    [format "<= %.0f%%" $slvt_limit] $slvt_result \
    [format "%d of %d (LVT %d, RVT %d)" [dict get $flavours SL] $cell_count [dict get $flavours L] \
        [dict get $flavours R]]]
lappend rows [list "Starting utilization" [format %.2f%% $start] \
    [format "%.0f%% at freeze, outline %.3f x %.3f um" $start_target {*}$frozen_core] $start_result \
    [format "%s: (%.1f cells + %.1f taps + %.1f macros) / %.1f um2" [file tail $floorplan_file] \
        [dict get $start_areas cells] [dict get $start_areas taps] [dict get $start_areas macros] \
        [dict get $start_areas core]]]
lappend rows [list "Utilization" [format %.2f%% [dict get $areas utilization]] "-" "-" \
    [format "%s: (%.1f cells + %.1f taps + %.1f macros) / %.1f um2" [file tail $odb_file] \
        [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [dict get $areas core]]]
set gate_text [join [lmap {key count} $gate_masters {string cat "$count $key"}] ", "]
lappend rows [list "Clock gates (macro, register)" \
    [format "%d, %d" [dict get $gate_counts macro] [dict get $gate_counts register]] "-" "-" \
    [format "%.1f and %.1f um2 (%.2f%% of cell area): %s" [dict get $gate_areas macro] \
        [dict get $gate_areas register] \
        [expr {100.0 * ([dict get $gate_areas macro] + [dict get $gate_areas register]) / [dict get $areas cells]}] \
        $gate_text]]
if {[dict get $gate_counts macro] != 18} {
    lappend failures "[dict get $gate_counts macro] macro clock gates found, 18 expected (one per SRAM)"
}
foreach row $rows {
    puts [format "cell_shares: %-34s %8s  %-10s %-4s %s" {*}$row]
}

# Write the table
set widths {0 0 0 0 0}
foreach row [concat [list {Figure Measured Limit Result Detail}] $rows] {
    set index 0
    foreach cell $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
    }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle "Cell shares and utilization\n===========================\n"
puts $handle "Database $odb_file; starting utilization from $floorplan_file. Hold buffers are the\
    instances named $hold_pattern. Cells exclude taps, fill, decaps and macros.\n"
puts $handle $rule
foreach row [concat [list {Figure Measured Limit Result Detail}] {RULE} $rows] {
    if {$row eq "RULE"} {
        puts $handle $rule
        continue
    }
    puts $handle [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
}
puts $handle "$rule\n"
close $handle
puts "cell_shares: wrote $report_file"

if {[llength $failures]} {
    puts "CELLS FAIL [join $failures {; }]"
    exit 1
}
puts "CELLS PASS"
exit 0
