# Fill and final views

source flow/common.tcl
tbn_open route_shift 0
set final $tbn_build/final
file mkdir $final

# Fill the empty sites. Decaps stay out, because placed after routing they can break spacing to wires.
filler_placement $tbn_fill_cells
global_connect
check_placement -verbose

# Drop the placement blockages. KLayout streams each one as a shape on a layer of its own
# (26/0), which the mask set has no use for.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Write the database, the DEF for streaming and the netlist
write_db $final/tbn_final.odb
write_def $final/tbn_final.def
write_verilog $final/tbn_final.v
puts "tbn: wrote $final/tbn_final.odb, .def and .v"
