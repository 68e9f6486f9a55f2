# Clock tree

source flow/common.tcl
tbn_open placed
tbn_dont_use
set block [ord::get_db_block]

# Take the macros' clock pins off the clock net. The tree builder would put the macros on a
# tree of their own, which arrives far from the registers' tree, and the hold buffers on
# the macro inputs would then run into thousands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "gpu_clk"} { error "tbn: [$inst getName] clock pin is not on gpu_clk" }
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
puts "tbn: took [llength $macro_clock_pins] macro clock pins off gpu_clk"

# Build the tree with strong buffers on M5 wire
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $tbn_clock_root_buffer -buf_list $tbn_clock_buffers \
    -sink_clustering_enable -sink_clustering_size $tbn_clock_cluster_size \
    -sink_clustering_max_diameter $tbn_clock_cluster_diameter -repair_clock_nets

# Tell whether a clock buffer's input net comes from gpu_clk through buffers and inverters only
proc on_free_branch {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] { return [expr {[$port getName] eq "gpu_clk"}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# List the ungated leaf buffers, the ones that drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {!$registers} continue
    set input [[$inst findITerm A] getNet]
    if {![on_free_branch $input]} continue
    lappend leaves [list $inst {*}[$inst getLocation]]
}
puts "tbn: [llength $leaves] ungated leaf buffers on gpu_clk"

# Give each macro a clock buffer of its own beside its clock pins, driven from the same net as
# the nearest ungated leaf buffer. The balancing below then delays it like any other group.
set macro_buffers 0
foreach iterm $macro_clock_pins {
    set macro [$iterm getInst]
    set buffer_name "[$macro getName]_clkbuf"
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e12
        foreach leaf $leaves {
            lassign $leaf inst leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tbn_macro_clock_buffer] $buffer_name]
        set net [odb::dbNet_create $block "[$macro getName]_clk"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        set away [expr {[$macro getOrient] eq "MY" ? 2000 : -2000}]
        $buffer setLocation [expr {$x + $away}] $y
        $buffer setPlacementStatus PLACED
        incr macro_buffers
        puts "tbn: [$macro getName] clocked beside [$best getName], [expr {$best_distance / 1000.0}] um away"
    }
    $iterm connect [[$buffer findITerm Y] getNet]
}
puts "tbn: $macro_buffers macro clock buffers"

# Balance the tree. The builder balances the gated branches against the free ones only
# coarsely (group means from 336 to 475 ps at SS on this block), so each group of sinks
# below one clock gate or one free leaf buffer is delayed up to the late end of the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl
set target ""
for {set pass 1} {$pass <= $tbn_balance_passes} {incr pass} {
    set target [tbn_balance_clock gpu_clk $pass $target]
    estimate_parasitics -placement
}

# Legalize the tree and connect its supplies
global_connect
detailed_placement
check_placement -verbose

# Report the tree
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area
tbn_save cts
