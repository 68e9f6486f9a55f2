# Clock tree

source flow/common.tcl
source flow/clock_leaf_split.tcl
source flow/clock_balance.tcl
source flow/clock_gate_copy.tcl
tbn_open placed
tbn_dont_use
set block [ord::get_db_block]

# Take the macros off the clock. The builder would put them on a tree of their own with the
# clock gates and balance it against the registers only as a whole, which left the macros
# 91 ps apart at SS in run 9. They join the register tree once it is built.
set macro_clocks [tbn_detach_macro_clocks]

# Give each clock gate whose registers lie far apart a copy beside each group of them, so that
# no gated tree reaches across the core
tbn_copy_spread_gates $tbn_clock_gate_reach $tbn_clock_gate_minimum
detailed_placement

# Build the tree with strong buffers on M5 wire. Dummy loads stay out: the groups are
# balanced below with buffers, and a dummy load adds 5 to 6 fF to a leaf net.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $tbn_clock_root_buffer -buf_list $tbn_clock_buffers \
    -sink_clustering_enable -sink_clustering_size $tbn_clock_cluster_size \
    -sink_clustering_max_diameter $tbn_clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# Shorten the builder's chains of delay buffers on gpu_clk, and drive each root from a strong
# buffer at its clock pin. The builder balances the gates' clock pins against the registers,
# so it delayed the register tree by six buffers (120 ps) in a trial, while the registers below
# each gate still ended later by the depth of the gate's own tree. The groups are balanced at
# their sinks below instead. The small fab_clk tree keeps its delay buffers.
set_propagated_clock [all_clocks]
tbn_remove_delay_buffers gpu_clk
tbn_buffer_clock_ports $tbn_clock_root_buffer

# Centre the leaf buffers, move the gates' roots beside them and repair the nets that are
# too slow
tbn_center_leaf_buffers
tbn_roots_beside_gates
detailed_placement
estimate_parasitics -placement
tbn_split_slow_clock_nets $tbn_clock_slew_target
detailed_placement

# Take the target from the late end of the groups, since balancing only adds delay. Hang each
# macro clock pin on a buffer of its own that arrives by then, and feed the groups that end
# later from earlier nets.
estimate_parasitics -placement
set target [tbn_group_percentile gpu_clk $tbn_balance_percentile]
puts [format "tbn: balance target %.1f ps, the %d%% point of the groups' mean arrivals" $target $tbn_balance_percentile]
# A macro whose clock the RTL gates is fed ahead of its gate by the gate's delay at SS with a
# clock buffer for its load
set tbn_clock_gate_delay 40
tbn_attach_macro_clocks $macro_clocks gpu_clk $target
estimate_parasitics -placement
tbn_feed_late_groups gpu_clk $target
detailed_placement

# Repair the nets that the new loads made too slow
estimate_parasitics -placement
tbn_split_slow_clock_nets $tbn_clock_slew_target
detailed_placement

# Delay the early groups of sinks below one clock gate, one leaf buffer or one macro buffer,
# then the early leaf buffers below each gate. The fab_clk tree is balanced to its own late end.
estimate_parasitics -placement
set targets [dict create gpu_clk $target fab_clk [tbn_group_percentile fab_clk $tbn_balance_percentile]]
for {set pass 1} {$pass <= $tbn_balance_passes} {incr pass} {
    dict for {clock clock_target} $targets { tbn_balance_clock $clock $pass $clock_target }
    estimate_parasitics -placement
}
for {set pass 1} {$pass <= 2} {incr pass} {
    dict for {clock clock_target} $targets { tbn_balance_clock $clock $pass $clock_target leaf }
    estimate_parasitics -placement
}

# Upsize the buffers that still drive too slow a net
if {[tbn_repair_clock_slew $tbn_clock_slew_target]} { estimate_parasitics -placement }

# Legalize the tree and connect its supplies
global_connect
detailed_placement
check_placement -verbose

# Report the tree
estimate_parasitics -placement
tbn_report_clock gpu_clk
tbn_report_clock fab_clk
tbn_report_clock_slew $tbn_clock_slew_target
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area
tbn_save cts
