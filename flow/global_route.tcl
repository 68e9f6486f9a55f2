# Global routing

set ::clock_tree_built 1
source flow/common.tcl
tbn_open clock 1 {slow fast}
tbn_dont_use

# Route signals on M2 to M7 and clocks on M4 to M7. The grid takes part of M6 and M7, and the
# adjustment leaves room on every layer for the detailed router's pin access. Layers are
# assigned by resistance, so that long nets go up: with the stock assignment, run 10's
# clock-stage database read -543.7 ps on these routes against -66.2 ps at placement, and
# -49.7 ps with it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $tbn_route_adjustment
pin_access
global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $tbn_build/reports/congestion.rpt -verbose

# Repair slew, capacitance and setup on the routed wires. Hold repair on these wires inserts
# about 120 buffers a minute at this size against about 10,000 misses, most of them scan
# links, so hold is left to the ECO on the routed database.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $tbn_build/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $tbn_setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -repair_tns 30 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $tbn_build/reports/congestion_repair_timing.rpt

# Connect the new cells and report
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
tbn_save grt
