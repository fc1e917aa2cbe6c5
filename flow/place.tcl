# Placement of cec
source $::env(FLOW_DIR)/setup.tcl

load_stage $build_dir/3_pdn.odb
set block [ord::get_db_block]

# Leave the scan inputs' tie net alone
# It stands in for the chains until they are stitched; buffering 8,000 loads
# now would only be removed again.
set scan_low [get_nets scan_in_low]
set_dont_touch $scan_low

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Place the spare cell groups, fixed, before the placer spreads the logic
source $::env(FLOW_DIR)/spares.tcl

# Place globally, driven by timing and congestion
# The target density sits above the rows' own fill (about 30%, since the
# macros take two fifths of the core) so that each unit's cells stay together.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Pull the mask bus's output stages under their pins
# The bus must launch within 60 ps across its bits, so each port's register,
# its output gates and its port buffer stand in the top rows under the pin:
# the buffer in the first row, gates in the second and third, registers in
# the third or fourth. The walk back from the pin stops at registers and
# after three gates, so the logic ahead of the registers stays where it is.
set dbu [[ord::get_db] getDbuPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set core_top [[$block getCoreArea] yMax]
set pulled_cells 0
proc pull_stage {net x row} {
    global core_top row_height pulled_cells
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || $row > 4} {
            return
        }
        if {[$master isSequential]} {
            set row [expr {3 + $pulled_cells % 2}]
        } elseif {$row > 3} {
            return
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$core_top - $row * $row_height}]
        incr pulled_cells
        if {[$master isSequential]} {
            return
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                pull_stage [$input getNet] $x [expr {$row + 1}]
            }
        }
    }
}
set ports [get_ports {mask_data[*] mask_grp[*] mask_valid mask_clk}]
foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    pull_stage [$bterm getNet] [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
puts "place: $pulled_cells cells of [llength $ports] mask bus output stages pulled under their pins"

# Repair slew, capacitance and fanout, and spread the tie cells
repair_design
repair_tie_fanout [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report setup at the slow corner, by clock
set report_dir $build_dir/reports
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 > $report_dir/4_place_setup.rpt
puts "place: setup at SS, by clock (ps)"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -scenes SS -path_group $name \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay max -scenes SS -path_group $name]
    set worst_slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    puts [format "place:   %-10s WNS %8s  TNS %10.1f  failing endpoints %d" \
        $name $worst_slack $total [llength $paths]]
}
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Report area and utilization
report_design_area
set dbu [[ord::get_db] getDbuPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "place: %d instances, %d standard cells of %.1f um2, taps %.1f um2, macros %.1f um2" \
    [llength [$block getInsts]] $cell_count $cell_area $tap_area $macro_area]
puts [format "place: utilization %.2f%% of a %.1f um2 core" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]

# Write the database, a DEF and the LEF list for the picture
save_stage $build_dir/4_place.odb
write_def $build_dir/4_place.def
set handle [open $build_dir/4_place.lefs w]
puts $handle [join [concat $tech_lef $cell_lefs $macro_lefs] "\n"]
close $handle
