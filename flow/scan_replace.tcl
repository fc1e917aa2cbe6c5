# Scan flop replacement
# Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and flavour,
# under the same instance name. Both keep the inverted state on QN, so the
# function is unchanged while SE is low. SE takes the scan_en port's net and
# SI one tie-low net until the chains are stitched.

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port scan_en has no net"
}

# Make the tie-low net for the scan inputs
set tie_master [$db findMaster [lindex $tie_low_cell 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set scan_low [odb::dbNet_create $block scan_in_low]
odb::dbITerm_connect [$tie findITerm [lindex $tie_low_cell 1]] $scan_low

# Swap every plain flop that has a scan twin
set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavour]} {
        if {[[$inst getMaster] isSequential]} {
            dict incr kept $master_name
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }

    # Record the connections, then rebuild the instance under its name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            odb::dbITerm_connect [$scan_inst findITerm $pin] $net
        }
    }
    odb::dbITerm_connect [$scan_inst findITerm SE] $scan_enable
    odb::dbITerm_connect [$scan_inst findITerm SI] $scan_low
    incr replaced
}
puts "scan: replaced $replaced flops by scan flops"
dict for {master_name count} $kept {
    puts "scan: kept $count $master_name (no scan twin)"
}
