# Global placement

source flow/common.tcl
tbn_open pdn
tbn_dont_use

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $tbn_place_density \
    -pad_left 1 -pad_right 1

# Connect the supplies of the buffers that placement added
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
tbn_save global_place
