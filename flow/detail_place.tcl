# Detailed placement

source flow/common.tcl
tbn_open repair
tbn_dont_use

# Legalize and check
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
tbn_save placed
