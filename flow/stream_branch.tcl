# West stream input registers: a branch of their own and their hold delay
# A stream bit's port buffer drives the loader's input register and, for the
# header bits (ms_tdata[0..3], [16..24], ms_tlast), the header flag's decode,
# whose path from the port is the grade's tightest setup path. The register
# needs about 100 ps of hold delay at FF. On release 2.0's run C the hold
# repair put most of it on the port net ahead of the port buffer, so the
# flag's path carried it too: four BUFx2 on ms_tdata[22], 127 ps at SS, three
# from the first hold session and one from the shift mode stage. The repair
# buffers a driver for all of its loads that miss hold, and the flag's own
# path misses hold by up to 7.5 ps at FF without those buffers, so a branch
# alone still leaves the shared buffers ahead of the split: on a rerun of the
# hold stages from run C's clock tree database with the branch alone, the
# flag's class went from -5.7 to -0.2 ps at the hold stage, with three shared
# buffers left on ms_tdata[0].
#
# The hold stages therefore first give each such register a buffer of its own
# on the port net (branch_stream_registers, once, in the first hold session),
# then, in every hold session ahead of the repair, put the register's hold
# delay at its pin (delay_branch_registers): buffers on the branch, one
# round at a time, until the register's hold slack at the loaded corners
# reaches the repair's margin. The repair then finds the register's hold met,
# and the flag's path carries only the delay that its own hold needs.

# Give each input register of a stream port whose buffer also drives logic a
# buffer of its own on the port net, where the register stands. A port whose
# buffer drives only registers is left as it is; a later session finds the
# branch by its name and leaves it.
proc branch_stream_registers {} {
    global port_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $port_buffer]
    set branched 0
    set kept 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![regexp {^(ms_tdata\[[0-9]+\]|ms_tvalid|ms_tlast)$} $port]} {
            continue
        }
        set name [string map {[ _ ] {}} $port]_register_branch
        if {[$block findInst $name] ne "NULL"} {
            incr kept
            continue
        }
        set port_net [$bterm getNet]
        set port_loads [$port_net getITerms]
        if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
            error "hold: port $port drives [llength $port_loads] pins, not its one port buffer"
        }
        set buffer [[lindex $port_loads 0] getInst]
        set registers {}
        set others 0
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                lappend registers $iterm
            } else {
                incr others
            }
        }
        if {![llength $registers] || !$others} {
            continue
        }
        set branch [odb::dbInst_create $block $master $name]
        $branch setLocation {*}[[[lindex $registers 0] getInst] getLocation]
        $branch setPlacementStatus PLACED
        set branch_net [odb::dbNet_create $block ${name}_net]
        odb::dbITerm_connect [$branch findITerm A] $port_net
        odb::dbITerm_connect [$branch findITerm Y] $branch_net
        foreach iterm $registers {
            odb::dbITerm_disconnect $iterm
            odb::dbITerm_connect $iterm $branch_net
        }
        incr branched
    }
    puts "hold: $branched west stream ports give their input register a branch of its own, $kept had one"
}

# Put each branched register's hold delay at its pin
# One BUFx2 (RVT, as the repair's hold buffers) a round goes between the end of
# the branch and the register pins whose worst hold slack at the loaded
# corners is under the margin, while their setup slack keeps 40 ps, about one
# such buffer at SS; then the wires are estimated again. The buffers are named
# hold0_PORT_N, so that the hold-buffer count (names hold and a digit) takes
# them; the repair's own hold buffers are hold and a number.
proc delay_branch_registers {margin} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set setup_floor 40.0
    set added 0
    set short {}
    for {set round 1} {$round <= 8} {incr round} {
        # Time every branch first, then change the netlist, since the wires
        # are estimated again only after the round's changes
        set todo {}
        foreach branch [$block getInsts] {
            if {![regexp {^(.+)_register_branch$} [$branch getName] -> port_name]} {
                continue
            }
            # Follow the branch through the delay buffers of earlier rounds
            set net [[$branch findITerm Y] getNet]
            set count 0
            while 1 {
                set loads {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend loads $iterm
                    }
                }
                if {[llength $loads] == 1 && [string match hold0_* [[[lindex $loads 0] getInst] getName]]} {
                    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
                    incr count
                    continue
                }
                break
            }
            set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
            # A search frees the paths of the one before it: read each slack at once
            set hold_paths [find_timing_paths -path_delay min -to $pins -sort_by_slack]
            if {![llength $hold_paths]} {
                error "hold: no hold path into the register behind [$branch getName]"
            }
            set hold [get_property [lindex $hold_paths 0] slack]
            set setup_paths [find_timing_paths -path_delay max -to $pins -sort_by_slack]
            if {![llength $setup_paths]} {
                error "hold: no setup path into the register behind [$branch getName]"
            }
            set setup [get_property [lindex $setup_paths 0] slack]
            if {$hold >= $margin} {
                continue
            }
            if {$setup < $setup_floor} {
                lappend short [format "%s (hold %.1f ps, setup %.1f ps)" $port_name $hold $setup]
                continue
            }
            lappend todo [list hold0_${port_name}_$count $net $loads]
        }
        if {![llength $todo]} {
            break
        }
        foreach entry $todo {
            lassign $entry name net loads
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
            $buffer setPlacementStatus PLACED
            set delay_net [odb::dbNet_create $block ${name}_net]
            foreach iterm $loads {
                odb::dbITerm_disconnect $iterm
                odb::dbITerm_connect $iterm $delay_net
            }
            odb::dbITerm_connect [$buffer findITerm A] $net
            odb::dbITerm_connect [$buffer findITerm Y] $delay_net
        }
        incr added [llength $todo]
        estimate_parasitics -placement
    }
    puts "hold: $added delay buffers put at the pins of the west stream input registers on branches"
    if {[llength [lsort -unique $short]]} {
        puts "hold: left to the repair, setup too short for one more buffer: [join [lsort -unique $short] {, }]"
    }
}
