# Hold at FF on the routed wires, in shift mode
#
# The layout flow times the shift mode through its own view, with the test controls free and
# the reset pins' hold relation kept only to the synchronizers' removal checks. The shift mode
# itself gives every port, the reset pins too, a least input delay of zero from the mean clock
# arrival, so a path from a port to a data pin can miss hold here that no stage before saw
# (run 16: fab_rst_n to u_regs/pin_released, -2.0 ps at FF; run 19: ahb_hwdata[7] to two
# u_regs shadow registers, -0.9 ps at FF in both modes). This stage takes such misses with
# swaps that keep every outline and wire: the L clock buffer nearest the capture register that
# the launch clock does not pass, whose SL twin brings the capture clock earlier, and the
# capture register from L to SL. Each round tries the buffers, the registers and both, and
# keeps the set that gives the best worst hold, if that is better than before. Setup in this
# mode has more than a microsecond of slack.
#
# The stage loads the FF corner alone and reads the parasitics before the constraints, as
# sign-off does, because the port budgets count from the register whose clock arrival is
# nearest the mean. With three corners loaded that register is chosen over all three, and
# without parasitics on clocks without wires, and the stages before this one read the port
# paths of run 19 at +0.7 ps where sign-off read -0.9 ps.

set ::clock_tree_built 1
source flow/common.tcl
source flow/swap_common.tcl

set tbn_shift_hold_margin 2
set tbn_shift_rounds 4

# Open the swap stage's database at FF with its parasitics, then the shift-mode constraints
define_corners fast
foreach file [tbn_libraries FF] { read_liberty -corner fast $file }
read_db $tbn_build/route_swap.odb
read_spef -corner fast $tbn_build/route_swap.spef
file copy -force $tbn_build/route_swap.spef $tbn_build/route_shift.spef
set ::sta_recovery_removal_checks_enabled 1
read_sdc constraints/tbn_shift.sdc
set_propagated_clock [all_clocks]
file mkdir $tbn_build/reports

proc tbn_shift_report {label} {
    puts "tbn: $label"
    puts [format "tbn: hold WNS %.1f ps at FF, %d endpoints fail" [sta::worst_slack -min -corner fast] \
        [sta::endpoint_violation_count min]]
}

# Swap a set of cells, time them, and return the worst hold
proc tbn_try_swaps {cells} {
    dict for {name cell} $cells { tbn_swap $cell SL }
    sta::delays_invalid
    return [sta::worst_slack -min -corner fast]
}

proc tbn_undo_swaps {cells} {
    dict for {name cell} $cells { tbn_swap_back $cell }
    sta::delays_invalid
}

tbn_shift_report "shift mode before the swaps"
for {set round 1} {$round <= $tbn_shift_rounds} {incr round} {
    set before [sta::worst_slack -min -corner fast]
    set buffers {}
    set registers {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $tbn_shift_hold_margin \
        -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
        set capture [tbn_point_register [get_property $path endpoint]]
        if {$capture eq ""} continue
        if {[tbn_register_swappable $capture]} { dict set registers [$capture getName] $capture }
        set launch [tbn_point_register [get_property $path startpoint]]
        set launch_cells [expr {$launch eq "" ? {} : [tbn_clock_cells $launch]}]
        set buffer [tbn_own_clock_buffer [tbn_clock_cells $capture] $launch_cells]
        if {$buffer ne ""} { dict set buffers [$buffer getName] $buffer }
    }

    # Try each set alone and keep the best
    set best {}
    set best_slack $before
    foreach label {buffers registers both} cells [list $buffers $registers [dict merge $buffers $registers]] {
        if {![dict size $cells]} continue
        set after [tbn_try_swaps $cells]
        puts [format "tbn: round %d, %s (%s): worst hold %.1f to %.1f ps" $round $label \
            [join [dict keys $cells] { }] $before $after]
        tbn_undo_swaps $cells
        if {$after > $best_slack} {
            set best $cells
            set best_slack $after
        }
    }
    if {![dict size $best]} {
        puts "tbn: round $round finds no set of swaps that helps"
        break
    }
    tbn_try_swaps $best
    puts [format "tbn: round %d keeps %d swaps, worst hold %.1f ps" $round [dict size $best] $best_slack]
    if {$best_slack >= $tbn_shift_hold_margin} break
}

tbn_check_placed
puts "tbn: [dict size $tbn_swapped] cells changed threshold voltage, none moved, no wire changed"
tbn_write_swaps $tbn_build/reports/route_shift.txt
tbn_save route_shift
sta::delays_invalid
tbn_shift_report "shift mode after the swaps"
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
