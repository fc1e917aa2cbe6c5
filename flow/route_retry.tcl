# Detailed route of an ECO stage, run again after DRT-1231
# The ECO stages (flow/eco.tcl, flow/spare_eco.tcl) route in a session of their
# own. The router can stop with DRT-1231 (a pin without an access point) on a
# pin of an untouched cell beside a new one. The wires of each such pin's net
# are then destroyed, the database that the route session reads is written
# again, and the session runs again, at most four times in all.

# Find the instance pin that the router's message names, INSTANCE/PIN, with the
# instance name as printed, without its escapes, or with its brackets escaped
proc route_message_pin {tag pin} {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
        error "$tag $pin is not INSTANCE/PIN"
    }
    set block [ord::get_db_block]
    set plain [string map {\\ {}} $inst_name]
    set inst "NULL"
    foreach candidate [list $inst_name $plain [string map {[ \\[ ] \\]} $plain]] {
        if {$inst eq "NULL"} {
            set inst [$block findInst $candidate]
        }
    }
    if {$inst eq "NULL"} {
        error "$tag no instance $inst_name for the pin that stopped the router"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "$tag no pin $pin_name on $inst_name, which stopped the router"
    }
    return $iterm
}

# Run the route session until it writes its database
# tag: the stage's message prefix; script: the stage's script, which routes
# when the environment variable pass_variable is "route"; threads: the
# session's threads; log_pattern: an attempt's log file, %d for its number;
# result: the database that a finished route writes; input: the database
# that the route session reads, written again from the loaded block before
# each retry; net_check: a command run with the net, the pin, the attempt and
# the log before a net is routed again, which raises an error when that net must keep
# its wire, or {} for none. Returns the number of attempts.
proc route_with_retry {tag script threads pass_variable log_pattern result input {net_check {}}} {
    set attempt 1
    while 1 {
        set log [format $log_pattern $attempt]
        set ::env($pass_variable) route
        set failed [catch {exec openroad -no_init -no_splash -exit -threads $threads $script >& $log} message]
        unset ::env($pass_variable)
        if {!$failed && [file exists $result]} {
            return $attempt
        }
        set handle [open $log]
        set text [read $handle]
        close $handle
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {![llength $pins] || $attempt >= 4} {
            error "$tag detailed route failed, see $log: $message"
        }
        foreach {match pin} $pins {
            set net [[route_message_pin $tag $pin] getNet]
            if {[llength $net_check]} {
                {*}$net_check $net $pin $attempt $log
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "$tag route attempt $attempt stopped at $pin (DRT-1231); net [$net getName] is routed again"
        }
        write_db $input
        incr attempt
    }
}
