# Shift-mode hold on the routed wires
#
# The layout flow times the shift mode through its own view, with the test controls free and
# the reset pins' hold relation kept only to the synchronizers' removal checks. The shift mode
# itself gives every port, the reset pins too, a least input delay of zero from the mean clock
# arrival, so a path from a reset pin to a data pin can miss hold here that no stage before saw
# (run 16: fab_rst_n to u_regs/pin_released, -2.0 ps at FF). This stage reads the shift-mode
# constraints and takes such misses with swaps that keep every outline and wire: the capture
# register from L to SL, whose hold time is the shorter, and the L clock buffer nearest the
# capture register that the launch clock does not pass, whose SL twin brings the capture clock
# earlier. A round stays where the worst hold over the corners improves and no corner falls
# under the margin that it kept before; else it is undone and the swaps stop. Setup in this
# mode has more than a microsecond of slack.

set ::clock_tree_built 1
source flow/common.tcl
source flow/route_common.tcl
source flow/swap_common.tcl

set tbn_shift_hold_margin 2
set tbn_shift_rounds 4

# Open the swap stage's database with the shift-mode constraints at every corner
define_corners slow typical fast
foreach corner {slow typical fast} kit_corner {SS TT FF} {
    foreach file [tbn_libraries $kit_corner] { read_liberty -corner $corner $file }
}
read_db $tbn_build/route_swap.odb
set ::sta_recovery_removal_checks_enabled 1
read_sdc constraints/tbn_shift.sdc
set_propagated_clock [all_clocks]
tbn_read_parasitics $tbn_build/route_swap.spef
file copy -force $tbn_build/route_swap.spef $tbn_build/route_shift.spef
file mkdir $tbn_build/reports

# The hold figures of the three corners
proc tbn_hold_figures {} {
    return [list [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner typical] \
        [sta::worst_slack -min -corner fast]]
}

tbn_report "shift mode before the swaps"
for {set round 1} {$round <= $tbn_shift_rounds} {incr round} {
    set before [tbn_hold_figures]
    set cells {}
    foreach corner {slow typical fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $tbn_shift_hold_margin \
            -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
            set capture [tbn_point_register [get_property $path endpoint]]
            if {$capture eq ""} continue
            if {[tbn_register_swappable $capture]} { dict set cells [$capture getName] $capture }
            set launch [tbn_point_register [get_property $path startpoint]]
            set launch_cells [expr {$launch eq "" ? {} : [tbn_clock_cells $launch]}]
            set buffer [tbn_own_clock_buffer [tbn_clock_cells $capture] $launch_cells]
            if {$buffer ne ""} { dict set cells [$buffer getName] $buffer }
        }
    }
    if {![dict size $cells]} {
        puts "tbn: round $round finds no cell to swap"
        break
    }
    dict for {name cell} $cells { tbn_swap $cell SL }
    sta::delays_invalid
    set after [tbn_hold_figures]
    set kept [expr {[tcl::mathfunc::min {*}$after] > [tcl::mathfunc::min {*}$before]}]
    foreach old $before new $after {
        if {$new < min($old, $tbn_shift_hold_margin)} { set kept 0 }
    }
    puts [format "tbn: round %d swapped %d cells (%s): worst hold %.1f to %.1f ps, %s" $round [dict size $cells] \
        [join [dict keys $cells] { }] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::min {*}$after] \
        [expr {$kept ? "kept" : "undone"}]]
    if {!$kept} {
        dict for {name cell} $cells { tbn_swap_back $cell }
        sta::delays_invalid
        break
    }
    if {[tcl::mathfunc::min {*}$after] >= $tbn_shift_hold_margin} break
}

tbn_check_placed
puts "tbn: [dict size $tbn_swapped] cells changed threshold voltage, none moved, no wire changed"
tbn_write_swaps $tbn_build/reports/route_shift.txt
tbn_save route_shift
sta::delays_invalid
tbn_report "shift mode after the swaps"
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
