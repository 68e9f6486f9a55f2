# Clock arrivals of one mode and corner

set ::clock_tree_built 1
source flow/common.tcl
set mode $::env(TBN_MODE)
set corner $::env(TBN_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set database $tbn_build/final/tbn_final.odb
set work $tbn_build/handoff_work
file mkdir $work

# Load the corner and the mode's own constraints, as sign-off reads them
foreach file [tbn_libraries $kit_corner] { read_liberty $file }
read_db $database
read_spef $tbn_build/handoff/tbn_top_$corner.spef
read_sdc constraints/tbn_$mode.sdc
puts "tbn: $mode $kit_corner worst setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts "tbn: $mode $kit_corner worst hold slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Record the database, each clock's period and mean arrival at its registers, and the
# arrival of a rising edge at every register clock pin that the mean counts
set record [open $work/arrival_${mode}_$corner.txt.new w]
puts $record [list database [file tail $database] [file mtime $database] [lindex [exec sha256sum $database] 0]]
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    puts $record [list period $clock [get_property [get_clocks $clock] period]]
    set mean [mean_clock_arrival $clock]
    puts $record [list mean $clock $kit_corner $mean]
    puts "tbn: $mode $kit_corner $clock mean arrival [format %.2f $mean] ps"
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock]} continue
        set time [sta::time_sta_ui [lindex [dict get $rising $clock] 1]]
        puts $record [list pin $clock [get_full_name $pin] $time]
    }
}
close $record
file rename -force $work/arrival_${mode}_$corner.txt.new $work/arrival_${mode}_$corner.txt
puts "tbn: wrote $work/arrival_${mode}_$corner.txt"
