# Threshold-voltage swaps on the routed wires: the last repair before the fill
#
# The ECO before this one routes every net again, and the new routes move the slack of the
# longest paths by tens of ps either way, so it can leave a few misses of its own. This stage changes only the threshold voltage of cells on failing paths.
# The L and SL cells of one size share their outline and pin shapes, so no cell moves and no
# wire changes, and the extraction of the stage before stays valid: the stage copies it as its
# own. It swaps:
#   - L to SL on cells of paths that miss setup at SS by less than the margin, and on the driver
#     of a pin over the slew limit, a register under the hold test below;
#   - L to SL on the register that starts such a path, where every path through the register's
#     pins keeps the hold margin at every corner after the swap (else it swaps back): its
#     clock-to-output is the part of the path that the cells after it cannot give back, and run
#     14's last miss (-4.9 ps) was SL from the register's output on;
#   - L to SL on the register that ends such a path, under the same hold test, since the SL
#     flop's setup time is the shorter;
#   - L to SL on clock buffers of the launch register's clock that the capture register's clock
#     does not pass, in rounds that are kept only where setup improves and hold keeps its margin;
#   - SL back to L on cells of paths that miss hold at any corner, where the cell's setup slack
#     at SS keeps the margin after the swap.
# Clock gates are never swapped. A register's clock pin is 0.476 fF at SL against 0.462 fF at L
# (SDFHx1 at SS), which no leaf net feels.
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
source flow/swap_common.tcl

set tbn_swap_setup_margin 3
set tbn_swap_hold_margin 2
set tbn_swap_rounds 8
tbn_open eco 1 {slow typical fast}
tbn_dont_use
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
tbn_read_parasitics $tbn_build/eco.spef
file copy -force $tbn_build/eco.spef $tbn_build/route_swap.spef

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

# The registers that start and end a path and may be swapped; ports and macros are left out
proc tbn_path_registers {path} {
    set registers {}
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        set inst [tbn_point_register $point]
        if {$inst ne "" && [tbn_register_swappable $inst]} { lappend registers $inst }
    }
    return $registers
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

# The registers with an output pin under the setup margin at SS: each launches a path that
# misses it
proc tbn_launch_registers {margin} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[tbn_point_register_inst $inst] eq ""} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $margin} {
                lappend registers $inst
                break
            }
        }
    }
    return $registers
}

# Rounds of data-path swaps, until a round swaps nothing; returns the number of swaps
proc tbn_data_rounds {} {
    global tbn_swap_rounds tbn_swap_setup_margin tbn_swap_hold_margin
    set total 0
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
            foreach register [tbn_path_registers $path] { lappend registers $register }
        }
        # Every register that launches a miss, and the worst path from each, which the worst
        # path into its endpoint can hide
        foreach launch [tbn_launch_registers $tbn_swap_setup_margin] {
            if {[tbn_register_swappable $launch]} { lappend registers $launch }
            foreach path [find_timing_paths -from [get_cells [$launch getName]] -path_delay max -corner slow \
                -slack_max $tbn_swap_setup_margin -group_path_count 20 -endpoint_path_count 1] {
                lappend cells {*}[tbn_path_cells $path]
            }
        }
        foreach inst [lsort -unique $cells] {
            if {[tbn_swappable $inst] && [tbn_swap $inst SL]} { incr count }
        }
        # Registers that start or end the failing paths, swapped together and each kept only
        # where hold keeps its margin. A path between two swapped registers that falls under
        # the margin sends both back.
        set trial {}
        foreach inst [lsort -unique $registers] {
            if {[tbn_swap $inst SL]} { lappend trial $inst }
        }
        if {[llength $trial]} { sta::delays_invalid }
        foreach inst $trial {
            set hold [tbn_cell_hold_slack $inst]
            if {$hold < $tbn_swap_hold_margin} {
                tbn_swap_back $inst
                puts [format "tbn: register %s stays L, hold slack %.1f ps at SL" [$inst getName] $hold]
            } else {
                incr count
            }
        }
        # Slew: the driver of each pin over the limit, a register only where hold keeps its
        # margin (run 23: a scan link from a flop's QN read 322.4 ps against 320 ps at SS)
        set trial {}
        foreach name [tbn_slew_pins] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
                if {[tbn_swappable $inst]} {
                    if {[tbn_swap $inst SL]} { incr count }
                } elseif {[tbn_register_swappable $inst] && [tbn_swap $inst SL]} {
                    lappend trial $inst
                }
            }
        }
        if {[llength $trial]} { sta::delays_invalid }
        foreach inst $trial {
            set hold [tbn_cell_hold_slack $inst]
            if {$hold < $tbn_swap_hold_margin} {
                tbn_swap_back $inst
                puts [format "tbn: slew driver %s stays L, hold slack %.1f ps at SL" [$inst getName] $hold]
            } else {
                incr count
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
        incr total $count
        if {$count == 0} break
    }
    return $total
}

# The clock buffer nearest the launch register that the capture register's clock does not
# pass, is still L and has an SL twin, or "" where there is none
proc tbn_launch_clock_buffer {path} {
    set launch [tbn_point_register [get_property $path startpoint]]
    set capture [tbn_point_register [get_property $path endpoint]]
    if {$launch eq "" || $capture eq ""} { return "" }
    return [tbn_own_clock_buffer [tbn_clock_cells $launch] [tbn_clock_cells $capture]]
}

# The figures that decide whether clock swaps stay
proc tbn_figures {} {
    return [list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner typical] \
        [sta::worst_slack -min -corner fast]]
}

# Swap a set of clock buffers and keep them where setup TNS improves, WNS does not fall, and
# hold at every corner keeps the margin or its value before; else swap them back
set tbn_clock_swaps {}
proc tbn_try_clock_swaps {buffers label} {
    global tbn_swap_hold_margin tbn_clock_swaps
    lassign [tbn_figures] wns tns hold_slow hold_typical hold_fast
    dict for {name buffer} $buffers { tbn_swap $buffer SL }
    sta::delays_invalid
    lassign [tbn_figures] new_wns new_tns new_slow new_typical new_fast
    set kept [expr {$new_tns > $tns && $new_wns >= $wns}]
    foreach before [list $hold_slow $hold_typical $hold_fast] after [list $new_slow $new_typical $new_fast] {
        if {$after < min($before, $tbn_swap_hold_margin)} { set kept 0 }
    }
    puts [format "tbn: %s, %d buffers: setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps, hold at FF %.1f to %.1f ps, %s" \
        $label [dict size $buffers] $wns $new_wns $tns $new_tns $hold_fast $new_fast [expr {$kept ? "kept" : "undone"}]]
    if {$kept} {
        lappend tbn_clock_swaps {*}[dict keys $buffers]
    } else {
        dict for {name buffer} $buffers { tbn_swap_back $buffer }
        sta::delays_invalid
    }
    return $kept
}

# Clock swaps for the setup misses that the data path cannot take. A launch register whose
# clock leaf or branch is SL gets its clock earlier, while the capture register's clock stays.
# Each round takes, for every failing path, the launch clock's L buffer nearest the register
# that the capture clock does not pass, and tries them together; where that fails, it tries
# each alone. An earlier clock also makes every path into the buffer's registers longer and
# every path out of them shorter, which the figures take in. Returns the number of swaps.
set tbn_skew_rounds 6
proc tbn_clock_rounds {} {
    global tbn_skew_rounds
    set total 0
    for {set round 1} {$round <= $tbn_skew_rounds} {incr round} {
        if {[sta::worst_slack -max -corner slow] >= 0} break
        set buffers {}
        foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
            -group_path_count 500 -endpoint_path_count 4 -unique_paths_to_endpoint] {
            set buffer [tbn_launch_clock_buffer $path]
            if {$buffer ne ""} { dict set buffers [$buffer getName] $buffer }
        }
        if {![dict size $buffers]} {
            puts "tbn: clock round $round finds no buffer to swap"
            break
        }
        if {[tbn_try_clock_swaps $buffers "clock round $round"]} {
            incr total [dict size $buffers]
            continue
        }
        set kept 0
        dict for {name buffer} $buffers {
            if {[tbn_try_clock_swaps [dict create $name $buffer] "clock round $round, $name alone"]} { incr kept }
        }
        incr total $kept
        if {!$kept} break
    }
    return $total
}

tbn_report "before the swaps"
report_check_types -max_slew -max_capacitance -violators

# Data-path rounds, then clock rounds, until neither swaps
set tbn_passes 3
for {set pass 1} {$pass <= $tbn_passes} {incr pass} {
    set data [tbn_data_rounds]
    set clock [tbn_clock_rounds]
    puts "tbn: pass $pass swapped $data cells on data paths and $clock clock buffers"
    if {$data + $clock == 0 || [sta::worst_slack -max -corner slow] >= 0} break
}
puts "tbn: [llength $tbn_clock_swaps] clock buffers swapped to SL: [join $tbn_clock_swaps { }]"

# Every cell keeps its place and every net its wire
tbn_check_placed
puts "tbn: [dict size $tbn_swapped] cells changed threshold voltage, none moved, no wire changed"
tbn_write_swaps $tbn_build/reports/route_swap.txt

tbn_save route_swap
sta::delays_invalid
tbn_report "after the swaps"
report_check_types -max_slew -max_capacitance -violators
tbn_report_clock_slew 55
report_worst_slack -max
report_worst_slack -min
report_tns
