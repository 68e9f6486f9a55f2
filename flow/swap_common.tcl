# Procedures shared by the threshold-swap stages

# The twin of a master at the other threshold voltage, or "" where there is none
proc tbn_twin {name to} {
    if {$to eq "SL"} {
        if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} { return "" }
    } else {
        if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin]} { return "" }
    }
    return $twin
}

# Swap one cell to its twin, keeping its outline and pins
set tbn_swapped {}
proc tbn_swap {inst to} {
    global tbn_swapped
    set db [ord::get_db]
    set master [$inst getMaster]
    set twin_name [tbn_twin [$master getName] $to]
    if {$twin_name eq ""} { return 0 }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { return 0 }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "tbn: $twin_name and [$master getName] differ in size"
    }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
            error "tbn: $twin_name has no pin [$mterm getName]"
        }
    }
    replace_cell [$inst getName] [lindex [get_lib_cells */$twin_name] 0]
    dict set tbn_swapped [$inst getName] [list [$master getName] $twin_name]
    return 1
}

# Undo a swap that broke a margin
proc tbn_swap_back {inst} {
    global tbn_swapped
    lassign [dict get $tbn_swapped [$inst getName]] original
    replace_cell [$inst getName] [lindex [get_lib_cells */$original] 0]
    dict unset tbn_swapped [$inst getName]
}

# A register whose threshold may change: a flop of the core library with a twin, no clock gate
proc tbn_register_swappable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential]} { return 0 }
    set name [$master getName]
    if {[string match ICG* $name]} { return 0 }
    return [expr {[tbn_twin $name SL] ne ""}]
}

# The worst hold slack over all corners through any pin of a cell but its clock pin
proc tbn_cell_hold_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || [get_property $pin is_register_clock]} continue
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The clock-network cells from a register's clock pin back to the clock port, nearest first
proc tbn_clock_cells {inst} {
    set cells {}
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        lappend cells $cell
        set iterm [$cell findITerm A]
        if {$iterm eq "NULL"} { set iterm [$cell findITerm CLK] }
    }
    return $cells
}

# The cell itself where it is a flop of the core library, else ""
proc tbn_point_register_inst {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential]} { return "" }
    if {[string match ICG* [$master getName]]} { return "" }
    return $inst
}

# The flop behind a path's start or end point, or "" where a port or a macro is there
proc tbn_point_register {point} {
    set pin [get_property $point full_name]
    if {[string first / $pin] < 0} { return "" }
    return [tbn_point_register_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]]
}

# The first clock buffer of a list that is still L, has an SL twin and is not in the other list
proc tbn_own_clock_buffer {cells others} {
    set shared [lmap cell $others { $cell getName }]
    foreach cell $cells {
        if {[$cell getName] in $shared} break
        set master [[$cell getMaster] getName]
        if {![string match BUF* $master] || ![string match *_L $master]} continue
        if {[tbn_twin $master SL] ne ""} { return $cell }
    }
    return ""
}

# Write the list of swaps
proc tbn_write_swaps {file} {
    global tbn_swapped
    set channel [open $file w]
    dict for {name masters} $tbn_swapped { puts $channel "$name [join $masters { -> }]" }
    close $channel
}

# Stop where a cell has left its place
proc tbn_check_placed {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} { incr moved }
    }
    if {$moved} { error "tbn: $moved cells are not placed" }
}
