# Instance classes for the power breakdown
# Reads a database and writes one line per instance: name, master, kind
# (macro, sequential, clock, logic, physical), its output nets' load
# instances and its input nets' driver instances, so that the breakdown can
# give each unnamed cell the unit of the logic around it. A clock cell is one
# that drives a net of signal type CLOCK (tree buffers, gates, muxes, the
# divider) or a clock gate.
set odb $::env(POWER_ODB)
set out $::env(POWER_CLASSES)
read_db $odb
set block [ord::get_db_block]
set file [open $out w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] ne "CORE"} {
        set kind physical
    } elseif {[string match ICG* [$master getName]]} {
        set kind clock
    } else {
        set kind logic
        if {[$master isSequential]} {
            set kind sequential
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set kind clock
            }
        }
    }
    set loads {}
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend loads [[$other getInst] getName]
                }
            }
        } elseif {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [[$other getInst] getName]
                }
            }
        }
    }
    puts $file [join [list $name [$master getName] $kind [join [lsort -unique $loads] " "] [join [lsort -unique $drivers] " "]] "\t"]
    incr count
}
close $file
puts "power_classes: $count instances written to $out"
