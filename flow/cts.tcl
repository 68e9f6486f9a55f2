# Clock tree

source flow/common.tcl
tbn_open placed
tbn_dont_use
set block [ord::get_db_block]

# Build the tree with strong buffers on M5 wire. Dummy loads stay out: the groups are
# balanced below with buffers, and a dummy load adds 5 to 6 fF to a leaf net.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $tbn_clock_root_buffer -buf_list $tbn_clock_buffers \
    -sink_clustering_enable -sink_clustering_size $tbn_clock_cluster_size \
    -sink_clustering_max_diameter $tbn_clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# Balance the tree. The builder puts the clock gates and the macros on a tree of their own
# and balances it against the free registers only as a whole (group means from 336 to
# 475 ps at SS on this block), so each group of sinks below one clock gate, one leaf buffer
# or one macro buffer is delayed up to the late end of the tree.
source flow/clock_balance.tcl
tbn_center_leaf_buffers
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
