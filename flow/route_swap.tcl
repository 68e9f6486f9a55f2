# Threshold-voltage swaps on the routed wires: the last repair before the fill
#
# The repair stage before this one routes every net again in each round, and the new routes
# move the slack of the longest paths by tens of ps either way, so its last round can leave a few
# misses of its own. This stage changes only the threshold voltage of cells on failing paths.
# The L and SL cells of one size share their outline and pin shapes, so no cell moves and no
# wire changes, and the extraction of the stage before stays valid: the stage copies it as its
# own. It swaps:
#   - L to SL on cells of paths that miss setup at SS by less than the margin, and on the driver
#     of a pin over the slew limit;
#   - L to SL on the register that starts such a path, where every path through the register's
#     data pins keeps the hold margin at every corner after the swap (else it swaps back): its
#     clock-to-output is the part of the path that the cells after it cannot give back, and run
#     14's last miss (-4.9 ps) was SL from the register's output on;
#   - SL back to L on cells of paths that miss hold at any corner, where the cell's setup slack
#     at SS keeps the margin after the swap.
# Clock gates and clock-network cells are never swapped, so the clock tree stays as built; a
# register's clock pin is 0.476 fF at SL against 0.462 fF at L (SDFHx1 at SS), which no leaf
# net feels.
# The stage stops with an error if any swap would change a cell's footprint.
#
# Each round's timing is computed again in full after its swaps (sta::delays_invalid). In run
# 16 the incremental update after a round that swapped registers and slew drivers read setup at
# -1188.1 ps and TNS at -1.37e6 ps, where the same swaps on a freshly loaded database read
# -23.7 ps, so the later rounds chose their cells from wrong slacks.

set ::clock_tree_built 1
source flow/common.tcl
source flow/clock_leaf_split.tcl
source flow/route_common.tcl

set tbn_swap_setup_margin 3
set tbn_swap_hold_margin 2
set tbn_swap_rounds 8
tbn_open route_repair 1 {slow typical fast}
tbn_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
tbn_read_parasitics $tbn_build/route_repair.spef
file copy -force $tbn_build/route_repair.spef $tbn_build/route_swap.spef

# The twin of a master at the other threshold voltage, or "" where there is none
proc tbn_twin {name to} {
    if {$to eq "SL"} {
        if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} { return "" }
    } else {
        if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin]} { return "" }
    }
    return $twin
}

# Cells that may be swapped: logic and buffers off the clock network, no registers or gates
proc tbn_swappable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return 0 }
    if {[$master isSequential]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK"} { return 0 }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    set name [$master getName]
    if {[string match ICG* $name] || [string match *FILL* $name] || [string match TAP* $name]} { return 0 }
    return 1
}

# Swap one cell to its twin, keeping its outline and pins
set tbn_swapped {}
proc tbn_swap {inst to} {
    global db tbn_swapped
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

# The cells that drive a path's points, in order
proc tbn_path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set name [get_full_name $pin]
        if {[string first / $name] < 0} continue
        lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    return $cells
}

# A register whose threshold may change: a flop of the core library with a twin, no clock gate
proc tbn_register_swappable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential]} { return 0 }
    set name [$master getName]
    if {[string match ICG* $name]} { return 0 }
    return [expr {[tbn_twin $name SL] ne ""}]
}

# The register that starts a path, or "" where a port or a macro starts it
proc tbn_path_start_register {path} {
    set pin [get_property [get_property $path startpoint] full_name]
    if {[string first / $pin] < 0} { return "" }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    if {![tbn_register_swappable $inst]} { return "" }
    return $inst
}

# The worst hold slack over all corners through any data pin of a cell (its clock pin aside)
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

# Undo a swap that broke a margin
proc tbn_swap_back {inst} {
    global db tbn_swapped
    lassign [dict get $tbn_swapped [$inst getName]] original
    replace_cell [$inst getName] [lindex [get_lib_cells */$original] 0]
    dict unset tbn_swapped [$inst getName]
}

# The worst setup slack at SS through any output pin of a cell
proc tbn_cell_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The pins over the slew limit at any corner
proc tbn_slew_pins {} {
    global tbn_build
    set report $tbn_build/reports/route_swap_slew.rpt
    report_check_types -max_slew -violators -no_line_splits > $report
    return [tbn_slew_violators $report]
}

tbn_report "before the swaps"
report_check_types -max_slew -max_capacitance -violators

for {set round 1} {$round <= $tbn_swap_rounds} {incr round} {
    set count 0
    # Setup: every L cell on each path that misses the margin at SS
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $tbn_swap_setup_margin \
        -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    # Collect the cells of every path first: a swap frees the paths that the search returned
    set cells {}
    set registers {}
    foreach path $paths {
        lappend cells {*}[tbn_path_cells $path]
        set register [tbn_path_start_register $path]
        if {$register ne ""} { lappend registers $register }
    }
    foreach inst [lsort -unique $cells] {
        if {[tbn_swappable $inst] && [tbn_swap $inst SL]} { incr count }
    }
    # Registers that start the failing paths, each kept only where hold keeps its margin
    foreach inst [lsort -unique $registers] {
        if {![tbn_swap $inst SL]} continue
        sta::delays_invalid
        set hold [tbn_cell_hold_slack $inst]
        if {$hold < $tbn_swap_hold_margin} {
            tbn_swap_back $inst
            puts [format "tbn: register %s stays L, hold slack %.1f ps at SL" [$inst getName] $hold]
        } else {
            incr count
        }
    }
    # Slew: the driver of each pin over the limit
    foreach name [tbn_slew_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {[tbn_swappable $inst] && [tbn_swap $inst SL]} { incr count }
        }
    }
    # Hold: SL cells on each failing path go back to L where setup keeps its margin
    foreach corner {fast typical slow} {
        set paths [find_timing_paths -path_delay min -corner $corner -slack_max $tbn_swap_hold_margin \
            -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
        set cells {}
        foreach path $paths { lappend cells {*}[tbn_path_cells $path] }
        set candidates {}
        foreach inst [lsort -unique $cells] {
            if {![tbn_swappable $inst]} continue
            if {[tbn_cell_setup_slack $inst] < 25 + $tbn_swap_setup_margin} continue
            lappend candidates $inst
        }
        foreach inst $candidates {
            if {[tbn_swap $inst L]} { incr count }
        }
    }
    puts "tbn: round $round swapped $count cells"
    sta::delays_invalid
    tbn_report "after round $round"
    if {$count == 0} break
}

# Every cell keeps its place and every net its wire
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} { incr moved }
}
if {$moved} { error "tbn: $moved cells are not placed" }
puts "tbn: [dict size $tbn_swapped] cells changed threshold voltage, none moved, no wire changed"
set file [open $tbn_build/reports/route_swap.txt w]
dict for {name masters} $tbn_swapped { puts $file "$name [join $masters { -> }]" }
close $file

tbn_save route_swap
sta::delays_invalid
tbn_report "after the swaps"
report_check_types -max_slew -max_capacitance -violators
tbn_report_clock_slew 55
report_worst_slack -max
report_worst_slack -min
report_tns
