# Metal-only ECO on the spare cells

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/route_retry.tcl

set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)
set start_odb $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set eco_script [file normalize [info script]]
set_thread_count $threads
set work_dir $build_dir/work
file mkdir $work_dir $build_dir/reports $build_dir/logs

# Nets that the patch does not name keep the wires of the start database
# The detailed router writes back some nets that it was not asked to change:
# run on the start database alone, with no change and no violation, it
# rewrites the bond_clk leaf nets clknet_leaf_8 and clknet_leaf_14 with the
# same shapes, and their pin segments on M1 and M2 lose the TAPER (default
# width) mark of their clock_trunk rule (runs/eco_nets.rst). The procedures
# below compare each net's wire, word for word, with that of the start
# database; the route session puts back the start wire of a net whose shapes
# did not change and stops on any other, and a session of its own checks the
# routed database before it becomes the stage's result.

# Read the names of the nets that the patch changes
proc read_changed {file} {
    set changed [dict create]
    set handle [open $file]
    foreach name [split [string trim [read $handle]] \n] {
        if {$name ne ""} {
            dict set changed $name 1
        }
    }
    close $handle
    return $changed
}

# Read the start database beside the one in the session, and check that the
# two share their layers and vias in the same order, so that the words of a
# wire mean the same in both
proc read_start {start_odb} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $start_odb
    set start_block [[$db getChip] getBlock]
    set tech [ord::get_db_tech]
    set start_tech [$db getTech]
    foreach kind {getLayers getVias} {
        set now [lmap object [$tech $kind] {$object getName}]
        set then [lmap object [$start_tech $kind] {$object getName}]
        if {$now ne $then} {
            error "spare_eco: the technology's [string range $kind 3 end] differ from the start database's"
        }
    }
    set then [lmap via [$start_block getVias] {$via getName}]
    set now [lmap via [lrange [[ord::get_db_block] getVias] 0 [expr {[llength $then] - 1}]] {$via getName}]
    if {$now ne $then} {
        error "spare_eco: the block's vias differ from the start database's"
    }
    return $start_block
}

# The words of a net's wire: opcode and datum of each
proc wire_words {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set words {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        lappend words [$wire getOpcode $i] [$wire getData $i]
    }
    return $words
}

# The words without the marks of width: the rule words are left out, the
# default-width bit of the point words is cleared, and junction references
# follow the words that are left
proc wire_shape_words {words} {
    set kept {}
    set index {}
    set i 0
    set j 0
    foreach {op datum} $words {
        lappend index $j
        if {($op & 0x1f) != 3} {
            incr j
        }
        incr i
    }
    foreach {op datum} $words {
        set code [expr {$op & 0x1f}]
        if {$code == 3} {
            continue
        }
        if {$code in {4 5 6}} {
            set op [expr {$op & ~0x40}]
        }
        if {$code in {1 2 13}} {
            set datum [lindex $index $datum]
        }
        lappend kept $op $datum
    }
    return $kept
}

# The shapes of a wire: segments and vias, by layer or via name and box
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set name [$via getName]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

# Whether a net's rule gives every layer the default width, so that a
# segment's width mark does not change its shape
proc rule_widths_default {net} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 1
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
            return 0
        }
    }
    return 1
}

# Clock nets first, then the others, each by name
proc clocks_first {block names} {
    set clocks {}
    set others {}
    foreach name [lsort $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clocks $name
        } else {
            lappend others $name
        }
    }
    return [concat $clocks $others]
}

# Compare every net that the patch does not name with the start database
# Returns a dict: differ (names whose wire differs), restorable (those of them
# whose shapes are the start's, with the width marks alone changed), missing
# and added (names on one side only).
proc compare_unnamed {block start_block changed} {
    set result [dict create differ {} restorable {} missing {} added {} count 0]
    set names [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        dict set names $name 1
        if {[dict exists $changed $name]} {
            continue
        }
        dict incr result count
        set start_net [$start_block findNet $name]
        if {$start_net eq "NULL"} {
            dict lappend result added $name
            continue
        }
        set words [wire_words $net]
        set start_words [wire_words $start_net]
        if {$words eq $start_words} {
            continue
        }
        dict lappend result differ $name
        if {[wire_shape_words $words] eq [wire_shape_words $start_words]
                && [rule_widths_default $net]
                && [wire_shapes $net] eq [wire_shapes $start_net]} {
            dict lappend result restorable $name
        }
    }
    foreach start_net [$start_block getNets] {
        if {![dict exists $names [$start_net getName]]} {
            dict lappend result missing [$start_net getName]
        }
    }
    return $result
}

# Route the changed nets in a session of their own, on M2 and above
# The cells' pins are on M1 and are reached by V1 vias from M2, so M1 and
# everything under it keep their shapes. A net that the patch does not name
# and that the router rewrote with its shapes unchanged gets the start
# database's wire back; one whose shapes changed stops the stage.
if {[info exists ::env(SPARE_ECO_PASS)] && $::env(SPARE_ECO_PASS) eq "route"} {
    read_db $work_dir/1_patched.odb
    set_routing_layers -signal M2-M7 -clock M5-M7
    detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt -verbose 1 -droute_end_iter 12
    check_placement -verbose
    set block [ord::get_db_block]
    set changed [read_changed $build_dir/changed_nets.txt]
    set start_block [read_start $start_odb]
    set result [compare_unnamed $block $start_block $changed]
    set differ [clocks_first $block [dict get $result differ]]
    puts "spare_eco: the router rewrote [llength $differ] nets that the patch does not name: $differ"
    set moved [clocks_first $block [lmap name $differ {
        if {$name in [dict get $result restorable]} continue
        set name
    }]]
    if {[llength $moved]} {
        error "spare_eco: the router changed the shapes of [llength $moved] nets that the patch does not name: $moved"
    }
    foreach name $differ {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        [odb::dbWire_create $net] append [[$start_block findNet $name] getWire]
        if {[wire_words $net] ne [wire_words [$start_block findNet $name]]} {
            error "spare_eco: the start wire of $name could not be put back"
        }
        puts "spare_eco: $name has the start database's wire again (same shapes, width marks of the start)"
    }
    write_db $work_dir/2_routed.odb
    write_def $work_dir/2_routed.def
    exit
}

# Check a routed database: every net that the patch does not name has the
# start database's wire, word for word, and no net was added or lost
# Ends with one PASS or FAIL line; the failure lists the nets, clocks first.
if {[info exists ::env(SPARE_ECO_PASS)] && $::env(SPARE_ECO_PASS) eq "check"} {
    read_db $::env(SPARE_ECO_CHECK_ODB)
    set block [ord::get_db_block]
    set changed [read_changed $build_dir/changed_nets.txt]
    set start_block [read_start $start_odb]
    set result [compare_unnamed $block $start_block $changed]
    set differ [clocks_first $block [dict get $result differ]]
    set handle [open $build_dir/reports/6_eco_unnamed_nets.txt w]
    foreach kind {differ added missing} {
        foreach name [clocks_first $block [dict get $result $kind]] {
            puts $handle "$kind $name"
        }
    }
    close $handle
    set failures {}
    if {[llength $differ]} {
        lappend failures "[llength $differ] nets that the patch does not name differ from the start database: $differ"
    }
    if {[llength [dict get $result added]]} {
        lappend failures "nets added that the patch does not name: [dict get $result added]"
    }
    if {[llength [dict get $result missing]]} {
        lappend failures "nets of the start database missing: [dict get $result missing]"
    }
    if {[llength $failures]} {
        puts "spare_eco: UNNAMED NETS FAIL [join $failures {; }]"
        exit 1
    }
    puts "spare_eco: UNNAMED NETS PASS [dict get $result count] nets that the patch does not name have the start database's wires, word for word"
    exit
}

set start [clock seconds]
read_db $start_odb
set block [ord::get_db_block]
puts "spare_eco: start database $start_odb, [llength [$block getInsts]] instances"

# Find an instance by its name as written, or with its brackets escaped
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "spare_eco: no instance $name"
    }
    return $inst
}

proc find_pin {path} {
    if {![regexp {^(.+)/([^/]+)$} $path -> inst_name pin_name]} {
        error "spare_eco: $path is not INSTANCE/PIN"
    }
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "spare_eco: no pin $pin_name on $inst_name"
    }
    return $iterm
}

# Registers in the fan-out of a pin, through combinational cells
proc fanout_registers {iterm} {
    set seen [dict create]
    set registers [dict create]
    set todo [list $iterm]
    while {[llength $todo]} {
        set todo [lassign $todo pin]
        set inst [$pin getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
            dict set registers [$inst getName] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend todo $load
                }
            }
        }
    }
    return [dict keys $registers]
}

# Record every instance before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set loaded_before [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            dict set loaded_before [$inst getName]/[[$iterm getMTerm] getName] 1
        }
    }
}

# Follow every change with the incremental global route
# Each changed net loses its wires; the global route then gives it guides on
# M2 to M7, the clocks on M5 to M7.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Read and apply the patch
set nets [dict create]
set changed [dict create]
set used [dict create]
set connections 0
set moved 0
set handle [open $patch_file]
set lines [split [read $handle] \n]
close $handle
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        signal {
            lassign $words - name path
            set net [[find_pin $path] getNet]
            if {$net eq "NULL"} {
                error "spare_eco: $path is on no net"
            }
            dict set nets $name $net
            puts "spare_eco: signal $name is net [$net getName]"
        }
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                error "spare_eco: net $name exists already"
            }
            dict set nets $name [odb::dbNet_create $block $name]
            dict set changed $name 1
        }
        connect {
            lassign $words - path name
            if {![dict exists $nets $name]} {
                error "spare_eco: $line names an unknown net"
            }
            set iterm [find_pin $path]
            set inst [$iterm getInst]
            if {![string match spare_* [$inst getName]]} {
                error "spare_eco: $path is not on a spare cell"
            }
            dict set used [$inst getName] 1
            $inst setDoNotTouch 0
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $old setDoNotTouch 0
                dict set changed [$old getName] 1
                $iterm disconnect
            }
            $iterm connect [dict get $nets $name]
            dict set changed [[dict get $nets $name] getName] 1
            incr connections
        }
        move {
            lassign $words - from to pattern
            set source [dict get $nets $from]
            set target [dict get $nets $to]
            foreach iterm [$source getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set registers [fanout_registers $iterm]
                set glob [string map {[ \\[ ] \\]} $pattern]
                set inside [lsearch -all -inline [lmap name $registers {string map {\\ {}} $name}] $glob]
                if {![llength $registers] || [llength $inside] != [llength $registers]} {
                    continue
                }
                set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                $iterm disconnect
                $iterm connect $target
                puts "spare_eco: moved $pin from $from to $to, fan-out [llength $registers] registers"
                incr moved
            }
            if {!$moved} {
                error "spare_eco: no load of $from reaches only $pattern"
            }
            dict set changed [$source getName] 1
            dict set changed [$target getName] 1
        }
        default {
            error "spare_eco: cannot read '$line'"
        }
    }
}
puts "spare_eco: [dict size $used] spares used, $connections spare pins and $moved loads connected"

# Report each used spare's distance to the pins it joins, in um
# The distance runs between cell centres, as the spare plan measures it, to
# the net's pins on cells other than spares.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set patch_nets [dict create]
dict for {name net} $nets {
    dict set patch_nets [$net getName] $name
}
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $patch_nets [$net getName]]} {
            continue
        }
        set distances {}
        foreach other [$net getITerms] {
            if {![string match spare_* [[$other getInst] getName]]} {
                lassign [centre [$other getInst]] other_x other_y
                lappend distances [expr {abs($other_x - $x) + abs($other_y - $y)}]
            }
        }
        set pin $name/[[$iterm getMTerm] getName]
        set signal [dict get $patch_nets [$net getName]]
        if {[llength $distances]} {
            puts [format "spare_eco: %s joins %s: %d pins outside the spares, nearest %.1f um, farthest %.1f um" \
                $pin $signal [llength $distances] [tcl::mathfunc::min {*}$distances] \
                [tcl::mathfunc::max {*}$distances]]
        } else {
            puts "spare_eco: $pin joins $signal, within the spares"
        }
    }
}

# Keep every spare, used or not, and the tie nets out of later repair
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[[$inst getMaster] getName] eq [lindex $tie_low_cell 0]} {
            [[$inst findITerm [lindex $tie_low_cell 1]] getNet] setDoNotTouch 1
        }
    }
}

# Check that no cell was added, removed, moved, resized or left without a load
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells_before $name]} {
        error "spare_eco: $name was added"
    }
    if {[dict get $cells_before $name] ne $now} {
        error "spare_eco: $name changed from [dict get $cells_before $name] to $now"
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    error "spare_eco: [expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells were removed"
}
set unloaded {}
dict for {pin -} $loaded_before {
    set iterm [find_pin $pin]
    if {[$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2} {
        lappend unloaded $pin
    }
}
if {[llength $unloaded]} {
    error "spare_eco: outputs left without a load: $unloaded"
}
puts "spare_eco: no cell added, removed, moved or resized; no output left without a load"

# Write the list of used spares and changed nets
set handle [open $build_dir/used_spares.txt w]
puts $handle [join [lsort [dict keys $used]] \n]
close $handle
set handle [open $build_dir/changed_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle

# Route the changed nets again, from their pins
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/6_eco_congestion.rpt

# Give a net that lies within one grid cell the guides of a local net
# The incremental route leaves such a net without guides, and the detailed
# router would leave it open. The guides start on M2, as every other net's.
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set guided 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] || [llength [$net getITerms]] < 2} {
        continue
    }
    set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set rect [odb::Rect]
    $rect init [expr {$x0 / $step * $step}] [expr {$y0 / $step * $step}] \
        [expr {($x1 + $step - 1) / $step * $step}] [expr {($y1 + $step - 1) / $step * $step}]
    foreach {layer via_layer} {M2 M2 M3 M3} {
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0]
        if {$layer eq "M2"} {
            $guide setIsConnectedToTerm 1
        }
    }
    incr guided
}
puts "spare_eco: guides made for $guided local nets"
write_db $work_dir/1_patched.odb

# Route in a session of its own (flow/route_retry.tcl)
# The router can stop with DRT-1231 on a pin beside a changed net. A pin of a
# changed net is routed again, at most four times; a pin of a net that the
# patch does not name stops the stage, since that net keeps its wire.
proc named_nets_only {net pin attempt log} {
    global changed
    if {![dict exists $changed [$net getName]]} {
        error "spare_eco: route attempt $attempt stopped at $pin (DRT-1231) on net [$net getName], which the patch does not name and which keeps its wire; see $log"
    }
}
set route_start [clock seconds]
route_with_retry spare_eco: $eco_script $threads SPARE_ECO_PASS $build_dir/logs/6_eco_route_%d.log \
    $work_dir/2_routed.odb $work_dir/1_patched.odb named_nets_only
puts "spare_eco: detailed route took [expr {[clock seconds] - $route_start}] s"

# Check the routed database against the start, in a session of its own
set log $build_dir/logs/6_eco_unnamed_nets.log
set ::env(SPARE_ECO_PASS) check
set ::env(SPARE_ECO_CHECK_ODB) $work_dir/2_routed.odb
set failed [catch {exec openroad -no_init -no_splash -exit -threads $threads $eco_script >& $log} message]
unset ::env(SPARE_ECO_PASS) ::env(SPARE_ECO_CHECK_ODB)
set handle [open $log]
set verdict [regexp -all -inline -line {^spare_eco: UNNAMED NETS .*$} [read $handle]]
close $handle
puts [join $verdict \n]
if {$failed || ![string match "*UNNAMED NETS PASS*" $verdict]} {
    error "spare_eco: nets that the patch does not name changed, see $log and $build_dir/reports/6_eco_unnamed_nets.txt"
}

# Write the final database, its DEF and the LEF list for the GDS
set markers 0
if {[file exists $build_dir/reports/6_eco_drc.rpt]} {
    set handle [open $build_dir/reports/6_eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
file rename -force $work_dir/2_routed.odb $build_dir/6_final.odb
file rename -force $work_dir/2_routed.def $build_dir/6_final.def
set handle [open $build_dir/6_final.lefs w]
puts $handle [join [concat $tech_lef $cell_lefs $macro_lefs] "\n"]
close $handle
puts "spare_eco: $markers router markers, [expr {[clock seconds] - $start}] s in all"
puts "spare_eco: wrote $build_dir/6_final.odb"
