# Timing repair after the clock tree

# Budgets now count from the tree's mean arrival, so the constraints are read with the tree built
set ::clock_tree_built 1
source flow/common.tcl
tbn_open cts 1 {slow fast}
tbn_dont_use
estimate_parasitics -placement

# Report before repair
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold at SS and FF. Routed wires are longer than the placement estimate
# on this block, which slows data more than the clock, so hold repaired here with a small
# margin holds after routing; what is left goes to the routed ECO (flow/eco.tcl).
repair_design
repair_timing -setup -setup_margin $tbn_setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap" \
    -repair_tns 30 -verbose
repair_timing -hold -hold_margin $tbn_hold_margin -setup_margin 0 -verbose

# Legalize and connect the new cells
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
tbn_save clock
