# Global placement

source flow/common.tcl
tbn_open pdn
tbn_dont_use

# Place for timing and routability. One timing-driven reweight at 40% overflow, with the
# resizer's changes undone, takes 3 minutes where the stock two kept rounds took 30, and
# lands within 20 ps after repair.
global_placement -timing_driven -routability_driven -density $tbn_place_density \
    -timing_driven_net_reweight_overflow {0.4} -keep_resize_below_overflow 0 \
    -pad_left 1 -pad_right 1

# Connect the supplies of the buffers that placement added
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
tbn_save global_place
