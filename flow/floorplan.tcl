# Floorplan of cec
source $::env(FLOW_DIR)/setup.tcl

# Read the netlist
read_kit_lefs
read_verilog $build_dir/1_synth.v
link_design $design_top
set_wire_estimates
set block [ord::get_db_block]
set db [ord::get_db]

# Replace flops by scan flops
source $::env(FLOW_DIR)/scan_replace.tcl

# Find the macros by master and instance name
# Flattened names keep the generate index, with or without escaped brackets.
proc find_macro {master pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp "^$pattern\$" $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern, expected 1"
    }
    return [lindex $found 0]
}
foreach lane {0 1 2 3} {
    foreach role {dict rcp0 rcp1 rcp2} {
        dict set lane_macros $lane $role \
            [find_macro fakeram_256x64 "lane\\\[$lane\\\]\\.u_lane\\.u_$role\\.u_macro"]
    }
}
foreach role {sch0 sch1} {
    dict set schedule_macros $role [find_macro fakeram7_256x32 "u_schedule\\.u_$role\\.u_macro"]
}

# Sum cell areas
set dbu [$db getDbuPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Take the macro and lane sizes from the views
set ram [[dict get $lane_macros 0 dict] getMaster]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set schedule_ram [[dict get $schedule_macros sch0] getMaster]
set schedule_width [expr {double([$schedule_ram getWidth]) / $dbu}]
set schedule_height [expr {double([$schedule_ram getHeight]) / $dbu}]

# Weigh the north band against the south region by their registers
# Combinational cells lose their hierarchy in synthesis, so the registers'
# names measure each region. The north band holds the row buffers, the rotate
# and scramble stages and the bond registers; the lane channels hold the rest
# of each lane; the south region holds the loader, schedule, sequencer, CSR,
# tagger and tag FIFO.
set north_patterns {lane*.u_rowbuf.* lane*.u_lane.u_rotate.* lane*.u_lane.rotated*
    lane*.u_lane.scrambl* fill_* mask_* u_bond.*}
set region_area [dict create north 0.0 channel 0.0 south 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set region south
    if {[string match lane*.u_lane.* $name]} {
        set region channel
    }
    foreach pattern $north_patterns {
        if {[string match $pattern $name]} {
            set region north
        }
    }
    dict set region_area $region [expr {[dict get $region_area $region] \
        + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set north_share [expr {[dict get $region_area north] \
    / ([dict get $region_area north] + [dict get $region_area south])}]
puts [format "floorplan: register area north %.1f, lane channels %.1f, south %.1f um2, north share %.2f" \
    [dict get $region_area north] [dict get $region_area channel] [dict get $region_area south] $north_share]

# Set the floorplan targets
set row_height 0.27
set site_width 0.054
set margin 2.16
set channel_width 12.0
set lane_width [expr {2 * $ram_width + $channel_width}]
set band_width [expr {4 * $lane_width}]
# Stack each lane's macros on a 2.16 um pitch, where rows and M4 tracks meet
# Abutted, the upper macro's lowest M4 pin lies 0.048 um from the lower
# macro's obstruction, under the 0.072 um that its wide metal needs; the
# pitch leaves a 1.2 um gap between them.
set stack_pitch [expr {ceil($ram_height / 2.16) * 2.16}]
set band_height [expr {$stack_pitch + $ram_height}]

# Place a macro on the manufacturing grid
proc place_ram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Add a placement blockage
proc block_area {x1 y1 x2 y2 soft} {
    global block dbu
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
    puts [format "floorplan: %s blockage %.2f %.2f %.2f %.2f" [expr {$soft ? "soft" : "hard"}] $x1 $y1 $x2 $y2]
}

# Lay out the core: outline, hard blockages, rows, macros and taps
# Returns the area of the taps, which depends on the row segments that the
# macros leave, so the core is laid out twice: once to measure the taps and
# once at the area that includes them.
proc lay_out_core {width height} {
    global block dbu row_height site_width margin site_name platform_dir tap_master
    global core_width core_height core_lx core_ly core_ux core_uy
    global ram_width ram_height channel_width lane_width band_width band_height
    global band_lx band_ux band_ly band_uy middle_x lane_macros schedule_macros stack_pitch
    global schedule_width schedule_height schedule_ux halo north_share edge_room

    # Clear a previous layout
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            odb::dbInst_destroy $inst
        } elseif {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }

    # Put the core on the site grid
    set core_width [expr {round($width / $site_width) * $site_width}]
    set core_height [expr {round($height / $row_height) * $row_height}]
    set core_lx $margin
    set core_ly $margin
    set core_ux [expr {$core_lx + $core_width}]
    set core_uy [expr {$core_ly + $core_height}]
    if {$band_width + 2 * $edge_room > $core_width} {
        error [format "floorplan: the lane band (%.2f um) does not fit a core %.2f um wide" \
            $band_width $core_width]
    }

    # Share the height between the south and north regions
    # The south region is at least as tall as the schedule macros and their
    # halo, and the band starts on a multiple of 2.16 um, where rows and M4
    # tracks meet.
    set free_height [expr {$core_height - $band_height}]
    set south_height [expr {max($free_height * (1 - $north_share), $schedule_height + 2 * $halo)}]
    set band_ly [expr {$core_ly + ceil($south_height / 2.16) * 2.16}]
    set band_uy [expr {$band_ly + $band_height}]

    # Centre the lane band, or push it west where side rows would be short
    set min_strip 10.0
    set side_room [expr {($core_width - $band_width) / 2}]
    if {$side_room >= $min_strip} {
        set band_lx [expr {$core_lx + round($side_room / $site_width) * $site_width}]
    } else {
        set band_lx $core_lx
    }
    set band_ux [expr {$band_lx + $band_width}]
    set middle_x [expr {($band_lx + $band_ux) / 2}]

    # Set the schedule macros' columns
    # Both face east, so a channel parts them; a strip of rows west of them
    # takes the mask stream's input registers.
    set west_strip 10.8
    set schedule_channel 8.0
    set sch0_x [expr {$core_lx + $west_strip}]
    set sch1_x [expr {$sch0_x + $schedule_width + $schedule_channel}]
    set schedule_ux [expr {$sch1_x + $schedule_width}]

    # Block gaps too narrow for rows
    # The rows are made after the hard blockages, so none lies under them.
    set min_gap [expr {2 * $halo + 2.0}]
    set schedule_gap [expr {$band_ly - $core_ly - $schedule_height}]
    if {$schedule_gap < $min_gap} {
        block_area $sch0_x [expr {$core_ly + $schedule_height}] $schedule_ux $band_ly 0
    }
    foreach {x1 x2} [list $core_lx $band_lx $band_ux $core_ux] {
        if {$x2 - $x1 > 0.0 && $x2 - $x1 < $min_gap} {
            block_area $x1 $band_ly $x2 $band_uy 0
        }
    }

    initialize_floorplan -site $site_name \
        -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
        -core_area [list $core_lx $core_ly $core_ux $core_uy]
    source $platform_dir/openRoad/make_tracks.tcl

    # Place the lanes
    # The left column is mirrored so that all four pin edges face the channel;
    # the dictionary sits in the upper row, nearer the north band.
    foreach lane {0 1 2 3} {
        set left_x [expr {$band_lx + $lane * $lane_width}]
        set right_x [expr {$left_x + $ram_width + $channel_width}]
        set upper_y [expr {$band_ly + $stack_pitch}]
        place_ram [dict get $lane_macros $lane rcp0] $left_x $band_ly MY
        place_ram [dict get $lane_macros $lane rcp1] $left_x $upper_y MY
        place_ram [dict get $lane_macros $lane rcp2] $right_x $band_ly R0
        place_ram [dict get $lane_macros $lane dict] $right_x $upper_y R0
    }

    # Place the schedule macros
    place_ram [dict get $schedule_macros sch0] $sch0_x $core_ly MY
    place_ram [dict get $schedule_macros sch1] $sch1_x $core_ly MY

    # Cut rows around the macros and insert taps
    tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $halo -halo_width_y $halo
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $tap_area
}

# Lay out the core on the outline fixed at the RTL freeze
# The freeze netlist set it at 56% starting utilization with its taps at an
# aspect of 1.2: a 194.994 x 162.540 um core in a 199.314 x 166.860 um die.
# The die cannot grow, so a later netlist keeps this outline and reports its
# own starting utilization against 56%. Four lanes with abutted backs, and
# 2 um at each core edge, must fit the core's width.
set frozen_core {194.994 162.540}
set halo 2.0
set edge_room 2.0
set tap_area [lay_out_core {*}$frozen_core]

# Report the outline
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
    $core_width $core_height $core_area [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts [format "floorplan: south region %.2f um, lane band %.2f um, north band %.2f um" \
    [expr {$band_ly - $core_ly}] $band_height [expr {$core_uy - $band_uy}]]
puts [format "floorplan: utilization %.2f%% ((%.1f cells + %.1f taps + %.1f macros) / %.1f um2)" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
    $cell_area $tap_area $macro_area $core_area]
puts [format "floorplan: width rule: lane band %.2f um + 2 x %.1f um = %.2f um within a core %.2f um wide" \
    $band_width $edge_room [expr {$band_width + 2 * $edge_room}] $core_width]

# Keep channel mouths clear
# Unrelated logic at the ends of a lane channel would block its nets north and south.
set mouth_depth 5.4
foreach lane {0 1 2 3} {
    set x1 [expr {$band_lx + $lane * $lane_width + $ram_width}]
    set x2 [expr {$x1 + $channel_width}]
    block_area $x1 [expr {$band_ly - $mouth_depth}] $x2 $band_ly 1
    block_area $x1 $band_uy $x2 [expr {$band_uy + $mouth_depth}] 1
}

# Place a row of pins on the north or south edge, in order, on M5 tracks
proc place_pin_row {names side start pitch} {
    global core_uy margin
    set y [expr {$side eq "north" ? $core_uy + $margin - 0.1 : 0.1}]
    set position $start
    foreach name $names {
        set x [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location [list [format %.3f $x] $y] -pin_size {0.024 0.2}
        set position [expr {$position + $pitch}]
    }
}

# List a bus's bits from low to high
proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place the mask bus over its lanes
# Each lane's 64 bits sit in order above its macros; the group address, valid
# and forwarded clock sit at the middle of the bus, between lanes 1 and 2.
set track 0.048
set middle_pins [concat [bus_bits mask_grp 0 4] mask_clk mask_valid [bus_bits mask_grp 5 9]]
set middle_pitch [expr {10 * $track}]
set middle_start [expr {$middle_x - 5 * $middle_pitch}]
set middle_end [expr {$middle_start + [llength $middle_pins] * $middle_pitch}]
place_pin_row $middle_pins north $middle_start $middle_pitch
foreach lane {0 1 2 3} {
    set x1 [expr {$band_lx + $lane * $lane_width + 1.0}]
    set x2 [expr {$band_lx + ($lane + 1) * $lane_width - 1.0}]
    if {$lane == 1} {
        set x2 [expr {$middle_start - $middle_pitch}]
    }
    if {$lane == 2} {
        set x1 [expr {$middle_end + $middle_pitch}]
    }
    set pitch [expr {floor(($x2 - $x1) / 63 / $track) * $track}]
    place_pin_row [bus_bits mask_data [expr {64 * $lane}] [expr {64 * $lane + 63}]] north $x1 $pitch
}

# Place the south clocks at the centre
place_pin_row {core_clk cfg_clk} south [expr {$middle_x - $middle_pitch}] [expr {2 * $middle_pitch}]

# List the port names that match patterns
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Constrain the other pins to their edges
set_io_pin_constraint -pin_names [port_names {ms_*}] \
    -region left:[expr {$core_ly + 1.0}]-[expr {$band_ly - 1.0}]
set_io_pin_constraint -pin_names [port_names {tg_*}] \
    -region left:[expr {$band_uy + 1.0}]-[expr {$core_uy - 1.0}]
set_io_pin_constraint -pin_names [port_names {cfg_*}] \
    -region bottom:[expr {$middle_x + 2.0}]-[expr {$core_ux - 1.0}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode rst_core_n rst_cfg_n}] \
    -region bottom:[expr {$schedule_ux + 2.0}]-[expr {$middle_x - 2.0}]
set_io_pin_constraint -pin_names [port_names {tag_* rd_clk rst_rd_n}] \
    -region right:[expr {$band_ly + $ram_height}]-[expr {$core_uy - 1.0}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192

save_stage $build_dir/2_floorplan.odb
