# Hand-off views of cec

source $::env(FLOW_DIR)/kit.tcl

set build_dir $::env(BUILD_DIR)
set design_top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

# Take the step to run; flow/handoff.sh gives each a session of its own
set step $::env(HANDOFF_STEP)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Report a written file with its size
proc wrote {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "handoff: $path was not written"
    }
    puts "handoff: wrote $path ([file size $path] bytes)"
}

# Stop a check with the figure that failed it
proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "handoff: FAIL $message"
    }
    puts "handoff: ok $message"
}

# List the masters in use that have no signal pin: fill, decap and tap cells
proc physical_only_masters {block} {
    set names {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $names $name]} {
            dict incr names $name
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            dict set names $name 1
        }
    }
    return $names
}

# Load one corner's cell and SRAM views
# The SRAMs have one typical view, which serves at every corner.
proc read_corner_libs {corner} {
    global vt_flavours macro_libs
    foreach lib [concat [kit_cell_libs $corner $vt_flavours] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# Count the final database's ports, supplies included
proc final_port_count {} {
    global build_dir
    set final_db [odb::dbDatabase_create]
    odb::read_db $final_db $build_dir/6_final.odb
    set count [llength [[[$final_db getChip] getBlock] getBTerms]]
    odb::dbDatabase_destroy $final_db
    return $count
}

# Read the technology and cell views
proc read_kit_lefs {} {
    global tech_lef cell_lefs macro_lefs
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

switch $step {
    gds {
        # Copy the final GDS
        file copy -force $build_dir/6_final.gds $handoff_dir/$design_top.gds
        wrote $handoff_dir/$design_top.gds
    }

    lef {
        # Write the abstract LEF
        # Every layer from M1 to M7 carries the block's wires, so each one is
        # obstructed over the whole block; the top routes across it on M8 and M9.
        read_db $build_dir/6_final.odb
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
        wrote $handoff_dir/$design_top.lef
    }

    netlist {
        # Find the fill, decap and tap cells
        read_db $build_dir/6_final.odb
        set block [ord::get_db_block]
        set physical [physical_only_masters $block]
        set physical_count [tcl::mathop::+ 0 {*}[dict values $physical]]
        puts "handoff: [llength [$block getInsts]] instances, $physical_count of them fill, decap and tap cells\
            of [dict size $physical] masters"

        # Write the logical netlist without fill, decap and tap cells
        write_verilog -remove_cells [dict keys $physical] $handoff_dir/$design_top.v
        wrote $handoff_dir/$design_top.v

        # Write the netlist with supply pins for the top's LVS
        # It keeps every cell, since the layout that LVS extracts holds them all.
        write_verilog -include_pwr_gnd $handoff_dir/${design_top}_pg.v
        wrote $handoff_dir/${design_top}_pg.v
    }

    spef {
        # Extract the routed wires
        # rcx_patterns.rules holds one process corner (DensityRate 1, model 0).
        # cec_SS.spef and cec_FF.spef are therefore the same extraction, written
        # twice; they differ only in the *DATE line of the header.
        read_db $build_dir/6_final.odb
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        foreach corner {SS FF} {
            write_spef $handoff_dir/${design_top}_$corner.spef
            wrote $handoff_dir/${design_top}_$corner.spef
        }

        # Compare the two files apart from their dates
        set texts {}
        foreach corner {SS FF} {
            set handle [open $handoff_dir/${design_top}_$corner.spef]
            lappend texts [regsub -line {^\*DATE .*$} [read $handle] {}]
            close $handle
        }
        require {[lindex $texts 0] eq [lindex $texts 1]} \
            "${design_top}_SS.spef and ${design_top}_FF.spef equal apart from *DATE"
    }

    sdc {
        # Load the slow corner alone, as the final report does
        # With two corners loaded, write_sdc repeats the SRAM derates for each
        # corner's copy of their library, in an order that changes between runs.
        set mode $::env(HANDOFF_MODE)
        define_corners SS
        read_corner_libs SS
        read_db $build_dir/6_final.odb
        read_spef $handoff_dir/${design_top}_SS.spef

        # Read the mode's SDC with the tree built
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)

        # Write it with flat values and without the helper that it sources
        write_sdc -no_timestamp $handoff_dir/${design_top}_$mode.sdc
        wrote $handoff_dir/${design_top}_$mode.sdc
    }

    model {
        # Load one corner alone
        # With several corners loaded, the fast view gets the slow corner's
        # clock-to-output, which hides hold misses at the top.
        set corner $::env(HANDOFF_CORNER)
        define_corners $corner
        read_corner_libs $corner
        read_db $build_dir/6_final.odb

        # Read the extracted wires
        # The rules have one process corner, so TT reads the slow corner's file.
        set spef_corner [expr {$corner eq "FF" ? "FF" : "SS"}]
        read_spef $handoff_dir/${design_top}_$spef_corner.spef

        # Read the hand-off func SDC without its driving cell
        # write_timing_model counts the clock port's driving cell into every arc,
        # and set_drive doesn't replace a driving cell once the SDC has set one
        # (in a trial on this block the arcs came out the same), so
        # set_driving_cell is skipped while the SDC reads. The top then adds its
        # own driver's delay once.
        set ::skipped_drives 0
        rename ::set_driving_cell ::handoff_set_driving_cell
        proc ::set_driving_cell {args} {
            incr ::skipped_drives
        }
        read_sdc $handoff_dir/${design_top}_func.sdc
        rename ::set_driving_cell {}
        rename ::handoff_set_driving_cell ::set_driving_cell
        puts "handoff: skipped $::skipped_drives set_driving_cell commands of the SDC"
        set_drive 0 [all_inputs]

        # Write the timing model
        write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
            $handoff_dir/${design_top}_$corner.lib
        wrote $handoff_dir/${design_top}_$corner.lib
    }

    check-sdc {
        # Look for the helper in a hand-off SDC
        set sdc $::env(HANDOFF_SDC_FILE)
        set handle [open $sdc]
        set text [read $handle]
        close $handle
        require {![regexp -line {^\s*source\M} $text]} "$sdc sources no file"
        require {![regexp {clock_arrival|at_mean_arrival} $text]} "$sdc calls no helper"

        # Read it back on the final database
        define_corners SS
        read_corner_libs SS
        read_db $build_dir/6_final.odb
        read_sdc $sdc
        set clocks {}
        foreach clock [all_clocks] {
            lappend clocks [get_property $clock full_name]
        }
        set clocks [lsort $clocks]
        set expected [lsort $::env(HANDOFF_CLOCKS)]
        require {$clocks eq $expected} "$sdc defines the clocks $clocks"
        puts "handoff: $sdc has [regexp -all -line {^set_input_delay} $text] input delays,\
            [regexp -all -line {^set_output_delay} $text] output delays"
    }

    check-lef {
        # Read the abstract back with the technology LEF
        set lef $::env(HANDOFF_LEF)
        set ports [final_port_count]
        read_lef $tech_lef
        read_lef $lef
        set master [[ord::get_db] findMaster $design_top]
        require {$master ne "NULL"} "$lef defines $design_top"

        # Count the pins and the shapes on each layer
        set layers {}
        set pins 0
        foreach mterm [$master getMTerms] {
            incr pins
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict incr layers "pin [[$box getTechLayer] getName]"
                }
            }
        }
        foreach box [$master getObstructions] {
            dict incr layers "obstruction [[$box getTechLayer] getName]"
        }
        puts "handoff: $design_top [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
            $pins pins, shapes by layer: $layers"
        require {$pins == $ports} "$pins pins in the abstract, $ports ports in the final database"

        # Require the wires and cuts to stay within M1 to M7
        # The abstract also obstructs the threshold implant layers over the
        # block; the top's router and placer don't read them.
        set allowed {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
        set tech [ord::get_db_tech]
        dict for {key count} $layers {
            lassign $key kind layer
            set type [[$tech findLayer $layer] getType]
            if {$type in {ROUTING CUT}} {
                require {$layer in $allowed} "$count $kind shapes on $layer, within M1 to M7"
            } else {
                puts "handoff: $count $kind shapes on $layer, a $type layer"
            }
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            require {[dict exists $layers "obstruction $layer"]} "$layer obstructed"
        }
    }

    check-netlist {
        # Count the cells that the final database has beside its fill, decap and tap cells
        set final_db [odb::dbDatabase_create]
        odb::read_db $final_db $build_dir/6_final.odb
        set final_block [[$final_db getChip] getBlock]
        set physical [physical_only_masters $final_block]
        set expected [expr {[llength [$final_block getInsts]] - [tcl::mathop::+ 0 {*}[dict values $physical]]}]

        # Read the netlist back on the kit's views
        set netlist $::env(HANDOFF_NETLIST)
        read_kit_lefs
        read_verilog $netlist
        link_design $design_top
        set block [ord::get_db_block]
        set instances [llength [$block getInsts]]
        set found [tcl::mathop::+ 0 {*}[dict values [physical_only_masters $block]]]
        require {$found == 0} "$found fill, decap or tap instances in $netlist"
        require {$instances == $expected} "$instances instances in $netlist, $expected logical ones in the database"
    }

    check-lib {
        # Read the three timing views back, a scene each, on the abstract
        set ports [final_port_count]
        set corners {SS TT FF}
        read_lef $tech_lef
        read_lef $handoff_dir/$design_top.lef
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner $::env(HANDOFF_LIB_DIR)/${design_top}_$corner.lib
        }

        # Count each view's pins, a bus counting by its bits
        foreach corner $corners {
            set bits 0
            foreach port [get_lib_pins ${design_top}_$corner/$design_top/*] {
                if {![$port is_bus]} {
                    incr bits
                }
            }
            require {$bits == $ports} "${design_top}_$corner.lib has $bits pins, the final database $ports ports"
        }

        # List the outputs that no arc reaches
        # write_timing_model relates an output only to a clock defined on a
        # port: bond_clk, generated inside the block, launches mask_data and
        # mask_grp, and mask_clk is defined on the output itself.
        foreach corner $corners {
            set cell [get_lib_cells ${design_top}_$corner/$design_top]
            set reached {}
            foreach arc_set [$cell timing_arc_sets] {
                dict set reached [[$arc_set to] name] 1
            }
            set open {}
            foreach port [get_lib_pins ${design_top}_$corner/$design_top/*] {
                if {![$port is_bus] && ![$port is_pwr_gnd] && [get_property $port direction] eq "output"
                        && ![dict exists $reached [$port name]]} {
                    dict incr open [regsub {\[\d+\]$} [$port name] {[*]}]
                }
            }
            puts "handoff: $corner outputs without an arc: $open"
        }

        # Instance the block between ports that time a few of its arcs
        set check_dir $build_dir/handoff_check
        file mkdir $check_dir
        set handle [open $check_dir/handoff_check.v w]
        puts $handle "module handoff_check (core_clk, cfg_clk, rd_clk, ms_tvalid, mask_valid, cfg_rvalid, tag_valid);"
        puts $handle "  input core_clk, cfg_clk, rd_clk, ms_tvalid;"
        puts $handle "  output mask_valid, cfg_rvalid, tag_valid;"
        puts $handle "  $design_top u_block (.core_clk(core_clk), .cfg_clk(cfg_clk), .rd_clk(rd_clk), .ms_tvalid(ms_tvalid),"
        puts $handle "    .mask_valid(mask_valid), .cfg_rvalid(cfg_rvalid), .tag_valid(tag_valid));"
        puts $handle "endmodule"
        close $handle
        read_verilog $check_dir/handoff_check.v
        link_design handoff_check
        create_clock -name core_clk -period 1000 [get_ports core_clk]
        create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
        create_clock -name rd_clk -period 2500 [get_ports rd_clk]

        # Propagate the clocks, so that the views' clock tree arcs count
        # With ideal clocks, OpenSTA takes the block's insertion delay off its
        # clock-to-output arcs.
        set_propagated_clock [all_clocks]
        set_input_delay 0 -clock core_clk [get_ports ms_tvalid]
        set_output_delay 0 -clock core_clk [get_ports mask_valid]
        set_output_delay 0 -clock cfg_clk [get_ports cfg_rvalid]
        set_output_delay 0 -clock rd_clk [get_ports tag_valid]

        # Read clock-to-output and setup at each corner, in ps
        # The views' arcs have one table each, so the early figure differs from
        # the late one only by the edge at the output.
        set figures {}
        foreach corner $corners {
            foreach {label endpoint side} {
                "core_clk to mask_valid, late" mask_valid max
                "core_clk to mask_valid, early" mask_valid min
                "cfg_clk to cfg_rvalid, late" cfg_rvalid max
                "rd_clk to tag_valid, late" tag_valid max
                "ms_tvalid setup to core_clk" u_block/ms_tvalid max
            } {
                set target [get_ports -quiet $endpoint]
                if {![llength $target]} {
                    set target [get_pins $endpoint]
                }
                set paths [find_timing_paths -scenes $corner -path_delay $side -to $target]
                require {[llength $paths] == 1} "$corner: a path for $label"
                set path [lindex $paths 0]
                if {[string match *setup* $label]} {
                    set value [expr {1000.0 - [get_property $path slack]}]
                } else {
                    set value [get_property [lindex [get_property $path points] end] arrival]
                }
                dict set figures $label $corner $value
                puts [format "handoff: %-2s %-32s %8.1f ps" $corner $label $value]
            }
        }

        # Require the fast view to be faster than the typical one, and that than the slow one
        foreach label {"core_clk to mask_valid, late" "core_clk to mask_valid, early" "cfg_clk to cfg_rvalid, late"
                "rd_clk to tag_valid, late"} {
            set ss [dict get $figures $label SS]
            set tt [dict get $figures $label TT]
            set ff [dict get $figures $label FF]
            require {$ff < $tt && $tt < $ss} [format "%s: FF %.1f < TT %.1f < SS %.1f ps" $label $ff $tt $ss]
        }
    }

    default {
        error "handoff: unknown step $step"
    }
}
