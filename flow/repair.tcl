# Repair after placement

source flow/common.tcl
tbn_open scan_stitch
tbn_dont_use
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance, fanout and setup
buffer_ports
repair_design
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# Connect the supplies of the new buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
tbn_save repair
