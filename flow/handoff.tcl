# Hand-off views of one corner

# Run once for each corner (TBN_CORNER = slow, typical or fast), because with several corners
# loaded the fast view takes the slow corner's clock-to-output
set ::clock_tree_built 1
source flow/common.tcl
set corner $::env(TBN_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set handoff $tbn_build/handoff
file mkdir $handoff
foreach file [tbn_libraries $kit_corner] { read_liberty $file }
read_db $tbn_build/final/tbn_final.odb
read_sdc constraints/tbn_func.sdc

# Extract the parasitics with the platform's rules and write them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tbn_platform/rcx_patterns.rules
write_spef $handoff/tbn_top_$corner.spef

# Write the timing model without the clock's source latency and without the ports' driving
# cell, which the model would otherwise count into every arc from an input
read_spef $handoff/tbn_top_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_input_transition 0 [all_inputs]
write_timing_model $handoff/tbn_top_$corner.lib

# Write the abstract, the netlist and the constraints once, with the typical corner
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $handoff/tbn_top.lef
    write_verilog $handoff/tbn_top.v
    write_sdc $handoff/tbn_top_func.sdc
}
puts "tbn: wrote the $corner views in $handoff"
