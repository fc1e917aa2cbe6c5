# Kit files and cell choices

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours, the first one primary
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# List one corner's standard-cell Liberty files
# ABC drops a library with too few kinds of gate when it comes first, and every
# library merged into it after that, so AO leads.
proc kit_cell_libs {corner flavours} {
    global lib_dir vt_names
    set files {}
    foreach flavour $flavours {
        set vt [dict get $vt_names $flavour]
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# Copy a Liberty file without the ICG clock arc's condition
# With the condition 'when : "(ENA) + (!ENA * SE)"' and SE held at 1 in scan
# shift, OpenSTA passes no edge through the gate and leaves the registers
# behind it untimed; sign-off reads the files without it. Files without the
# condition are read from the kit as they are.
proc timing_lib {lib folder} {
    if {[string match *.gz $lib]} {
        return $lib
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
    if {!$count} {
        return $lib
    }

    # Write through a temporary file, since sessions may run side by side
    file mkdir $folder
    set copy $folder/[file tail $lib]
    set temporary $copy.[pid]
    set handle [open $temporary w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $temporary $copy
    return $copy
}

# List one corner's Liberty files for timing, cells and macros
proc kit_timing_libs {corner folder} {
    global vt_flavours macro_libs
    set files {}
    foreach lib [concat [kit_cell_libs $corner $vt_flavours] $macro_libs] {
        lappend files [timing_lib $lib $folder]
    }
    return $files
}

# Macros that the RTL instantiates
set macro_masters {fakeram_256x64 fakeram7_256x32}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $platform_dir/lef/$master.lef
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Cells kept out of mapping and repair
# DFFHQx4 and DFFLQx4 have no scan twin, so synthesis must leave them out; the
# scan flops and clock gates come only from the RTL wrappers or the scan step.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set port_buffer BUFx2_ASAP7_75t_L
