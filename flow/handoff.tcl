# Hand-off layout views

source flow/common.tcl
set handoff $tbn_build/handoff
file mkdir $handoff
read_db $tbn_build/final/tbn_final.odb

# Extract the final wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tbn_platform/rcx_patterns.rules

# Write the parasitics of each corner. The platform has one set of extraction rules, so the
# slow, typical and fast files are the same.
write_spef $handoff/tbn_top_slow.spef
foreach corner {typical fast} {
    file copy -force $handoff/tbn_top_slow.spef $handoff/tbn_top_$corner.spef
}

# Write the abstract, every metal layer up to M7 blocked over the whole outline
write_abstract_lef -bloat_occupied_layers $handoff/tbn_top.lef

# Write the netlists. The fill cells have no function and no timing view, so only the
# netlist with supplies keeps them.
write_verilog -remove_cells $tbn_fill_cells $handoff/tbn_top.v
write_verilog -include_pwr_gnd $handoff/tbn_top_pg.v
puts "tbn: wrote the parasitics, abstract and netlists in $handoff"
