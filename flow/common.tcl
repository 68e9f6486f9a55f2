# Shared setup for the tbn stages

set tbn_build [expr {[info exists ::env(TBN_BUILD)] ? $::env(TBN_BUILD) : "build/flow"}]
set tbn_platform [expr {[info exists ::env(TBN_PLATFORM)] ? $::env(TBN_PLATFORM) : "build/platform/asap7_m7"}]
set tbn_macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
source flow/settings.tcl

proc tbn_libraries {corner} {
    global tbn_platform tbn_macros
    set folder $tbn_platform/lib/NLDM
    set files {}
    foreach vt {LVT SLVT} {
        lappend files {*}[glob $folder/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz]
        lappend files {*}[glob $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    foreach macro $tbn_macros { lappend files $folder/$macro.lib }
    return $files
}

# Open a stage's input database with the slow libraries and the functional constraints.
# With corners "slow fast" both are loaded, for hold repair after the clock tree.
proc tbn_open {stage {timing 1} {corners slow}} {
    global tbn_build tbn_platform
    puts "tbn: $stage reads $tbn_build/$stage.odb"
    if {$timing && $corners eq "slow"} {
        foreach file [tbn_libraries SS] { read_liberty $file }
    } elseif {$timing} {
        define_corners {*}$corners
        set kit_corner {slow SS typical TT fast FF}
        foreach corner $corners {
            foreach file [tbn_libraries [dict get $kit_corner $corner]] { read_liberty -corner $corner $file }
        }
    }
    read_db $tbn_build/$stage.odb
    if {$timing} {
        set ::env(MIN_ROUTING_LAYER) M2
        set ::env(MAX_ROUTING_LAYER) M7
        set ::env(MIN_CLK_ROUTING_LAYER) M4
        source $tbn_platform/setRC.tcl
        tbn_clock_wire
        tbn_read_constraints
    }
}

# Clock nets are routed on M4 and M5, so they are estimated as M5 wire and not with the
# platform's average clock wire, which is almost three times as resistive.
proc tbn_clock_wire {} {
    set_wire_rc -clock -layer M5
}

# The flow leaves the test controls free, so that shift paths are timed and held too
proc tbn_read_constraints {} {
    set ::tbn_test_free 1
    set ::sta_recovery_removal_checks_enabled 1
    read_sdc constraints/tbn_func.sdc
}

proc tbn_save {stage} {
    global tbn_build
    write_db $tbn_build/$stage.odb
    puts "tbn: wrote $tbn_build/$stage.odb"
}

proc tbn_dont_use {} {
    foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { set_dont_use $cells }
    }
}
