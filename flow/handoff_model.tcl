# Timing model of one mode and corner

source flow/common.tcl
set mode $::env(TBN_MODE)
set corner $::env(TBN_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set handoff $tbn_build/handoff
set work $tbn_build/handoff_work

# Copy the hand-off constraints without the ports' driving cell. write_timing_model would
# count the cell into every arc from an input, the clock ports' too, and the top adds its own.
set stream [open $handoff/tbn_top_$mode.sdc]
set lines [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $lines] - [llength $kept] != 1} {
    error "expected one set_driving_cell in $handoff/tbn_top_$mode.sdc, found [expr {[llength $lines] - [llength $kept]}]"
}
set constraints $work/tbn_top_${mode}_$corner.undriven.sdc
set stream [open $constraints w]
puts -nonewline $stream [join $kept \n]
close $stream

# Load the corner, the extracted parasitics and the constraints
foreach file [tbn_libraries $kit_corner] { read_liberty $file }
read_db $tbn_build/final/tbn_final.odb
read_spef $handoff/tbn_top_$corner.spef
read_sdc $constraints
puts "tbn: $mode $kit_corner worst setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts "tbn: $mode $kit_corner worst hold slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Write the model
set model $handoff/tbn_top_${mode}_$corner.lib
write_timing_model -library_name tbn_top_${mode}_$corner -cell_name tbn_top $model.new
file rename -force $model.new $model
puts "tbn: wrote $model"
