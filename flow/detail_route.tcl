# Detailed routing

source flow/common.tcl
tbn_open grt 0
file mkdir $tbn_build/reports

# Route on M2 to M7, as the global routes do; pins on M1 are reached from M2
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $tbn_build/reports/route_drc.rpt -droute_end_iter $tbn_route_iterations -verbose 1

# The kit's technology file has no antenna rules, so this finds nothing; it stays for the record
check_antennas
tbn_save route
