# Synthesis buffers

# Remove every buffer that ABC put in the netlist. ABC buffers high fanouts without a
# placement, and in run 11 its 9,904 buffers (chains of BUFx2 among them) were 6.5% of the
# cells. Placement repair buffers the same nets from their real loads.
source flow/common.tcl
foreach file [tbn_libraries SS] { read_liberty $file }
read_db $tbn_build/synth_abc.odb
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
remove_buffers
puts "tbn: [expr {$cells - [llength [$block getInsts]]}] synthesis buffers removed, [llength [$block getInsts]] cells left"

# Write the database and the netlist that sign-off reads
write_db $tbn_build/synth.odb
file mkdir $tbn_build/synth
write_verilog $tbn_build/synth/1_synth.v
file copy -force $tbn_build/synth/1_synth.v $tbn_build/synth.v
puts "tbn: wrote $tbn_build/synth.odb and $tbn_build/synth/1_synth.v"
