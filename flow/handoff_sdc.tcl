# Hand-off constraints of one mode

source flow/common.tcl
set mode $::env(TBN_MODE)
set database $tbn_build/final/tbn_final.odb
set work $tbn_build/handoff_work
set handoff $tbn_build/handoff
set corners {slow SS typical TT fast FF}

# Read the arrivals that each corner's session measured on the final database
set identity [list [file tail $database] [file mtime $database] [lindex [exec sha256sum $database] 0]]
set periods {}
set means {}
set arrivals {}
dict for {corner kit_corner} $corners {
    set file $work/arrival_${mode}_$corner.txt
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[lrange [lindex $lines 0] 1 end] ne $identity} {
        error "$file was measured on another database than $database"
    }
    foreach line [lrange $lines 1 end] {
        switch -- [lindex $line 0] {
            period { dict set periods [lindex $line 1] $corner [lindex $line 2] }
            mean { dict set means [lindex $line 1] $kit_corner [lindex $line 3] }
            pin { dict set arrivals [lindex $line 1] [lindex $line 2] $kit_corner [lindex $line 3] }
            default { error "unread line in $file: $line" }
        }
    }
}

# Choose for each clock the register clock pin whose rising edge is nearest the mean at every
# corner, as at_mean_arrival does with the corners loaded together
set references {}
set notes {}
foreach clock {gpu_clk fab_clk} {
    if {![dict exists $arrivals $clock] || [dict size [dict get $means $clock]] != 3} {
        error "no arrivals of $clock at every corner"
    }
    if {[llength [lsort -unique [dict values [dict get $periods $clock]]]] != 1} {
        error "$clock has another period at some corner: [dict get $periods $clock]"
    }
    set ranked {}
    dict for {pin times} [dict get $arrivals $clock] {
        if {[dict size $times] != 3} continue
        set off 0.0
        dict for {kit_corner time} $times {
            set off [expr {max($off, abs($time - [dict get $means $clock $kit_corner]))}]
        }
        lappend ranked [list $off $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin
    dict set references $clock "-clock $clock -reference_pin \[get_pins {$pin}\]"
    set figures [lmap kit_corner {SS TT FF} { format "%s %.1f ps" $kit_corner [dict get $means $clock $kit_corner] }]
    lappend notes [format "#   %s: %s, reference pin within %.2f ps at each" $clock [join $figures ", "] $off]
    puts "tbn: $mode $clock reference $pin, [join $figures {, }], off by at most [format %.2f $off] ps"
}
lassign $identity name written checksum
set measured [clock format $written -format "%Y-%m-%d %H:%M UTC" -gmt 1]

# Constraints of each mode. The port budgets and the crossing bound take their figures from
# the measured database, in place of the procedures that the source constraints call.
set text(func) {# Marjoram-TBN functional mode

set_units -time ps -capacitance fF

# Clocks
create_clock -name gpu_clk -period @gpu_period@ [get_ports gpu_clk]
create_clock -name fab_clk -period @fab_period@ [get_ports fab_clk]
set_propagated_clock [get_clocks {gpu_clk fab_clk}]
set_clock_uncertainty -setup 38 [get_clocks {gpu_clk fab_clk}]
set_clock_uncertainty -hold 10 [get_clocks {gpu_clk fab_clk}]

# Hold every pin on a clock path to 60 ps, the clock-pin slew that sign-off allows at TT
set_max_transition -clock_path 60 [get_clocks {gpu_clk fab_clk}]

# Test controls

# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Test mode is off in functional mode, so the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports scan_mode]

@common@
@reference@
# Vertex and primitive ports
set_input_delay @gpu@ -max 560 [get_ports {vtx_valid vtx_last vtx_slot[*] vtx_pos[*] prim_valid prim_last prim_id[*] prim_slot0[*] prim_slot1[*] prim_slot2[*]}]
set_input_delay @gpu@ -min 0 [get_ports {vtx_valid vtx_last vtx_slot[*] vtx_pos[*] prim_valid prim_last prim_id[*] prim_slot0[*] prim_slot1[*] prim_slot2[*]}]
set_output_delay @gpu@ -max 560 [get_ports {vtx_ready prim_ready}]
set_output_delay @gpu@ -min 0 [get_ports {vtx_ready prim_ready}]

# List-write port
set_output_delay @gpu@ -max 625 [get_ports {lw_valid lw_addr[*] lw_data[*] lw_strb[*]}]
set_output_delay @gpu@ -min 0 [get_ports {lw_valid lw_addr[*] lw_data[*] lw_strb[*]}]
set_input_delay @gpu@ -max 500 [get_ports lw_credit]
set_input_delay @gpu@ -min 0 [get_ports lw_credit]

# AHB-Lite register port and interrupt
set_input_delay @fab@ -max 1000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay @fab@ -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay @fab@ -max 1000 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay @fab@ -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]

# Scan data pins, 40% of the chain clock's period
set_input_delay @gpu@ -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay @gpu@ -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay @gpu@ -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay @gpu@ -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay @fab@ -max 1000 [get_ports {scan_in[15]}]
set_input_delay @fab@ -min 0 [get_ports {scan_in[15]}]
set_output_delay @fab@ -max 1000 [get_ports {scan_out[15]}]
set_output_delay @fab@ -min 0 [get_ports {scan_out[15]}]

# Resets

# The reset pins get an input delay at the ideal clock edge only so that their paths have a
# start point. The bounds below replace the clock relation on every path from them.
set_input_delay -clock gpu_clk 0 [get_ports gpu_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]

# gpu_rst_n asserts asynchronously into its reset synchronizer, so like a crossing it gets
# only a delay bound, of one gpu_clk period.
set_max_delay @gpu_period@ -from [get_ports gpu_rst_n] -ignore_clock_latency

# gpu_rst_n is asynchronous to both clocks, so it has no hold relation.
set_false_path -hold -from [get_ports gpu_rst_n]

# fab_rst_n asserts asynchronously into its reset synchronizer, so like a crossing it gets
# only a delay bound, of one fab_clk period.
set_max_delay @fab_period@ -from [get_ports fab_rst_n] -ignore_clock_latency

# fab_rst_n is asynchronous to both clocks, so it has no hold relation.
set_false_path -hold -from [get_ports fab_rst_n]
}

set text(shift) {# Marjoram-TBN scan shift mode

set_units -time ps -capacitance fF

# Clocks
create_clock -name gpu_clk -period @gpu_period@ [get_ports gpu_clk]
create_clock -name fab_clk -period @fab_period@ [get_ports fab_clk]
set_propagated_clock [get_clocks {gpu_clk fab_clk}]
set_clock_uncertainty -setup 38 [get_clocks {gpu_clk fab_clk}]
set_clock_uncertainty -hold 10 [get_clocks {gpu_clk fab_clk}]

# Clock-path slew as in the functional mode, because the tree is the same
set_max_transition -clock_path 60 [get_clocks {gpu_clk fab_clk}]

# Test controls

# Scan enable is high while shifting
set_case_analysis 1 [get_ports scan_en]

# Test mode is on while shifting, so the reset pins bypass the synchronizers
set_case_analysis 1 [get_ports scan_mode]

@common@
@reference@
# Ports on fab_clk: AHB-Lite, interrupt, the last chain and its reset
set_input_delay @fab@ -max 4000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15] fab_rst_n}]
set_input_delay @fab@ -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15] fab_rst_n}]
set_output_delay @fab@ -max 4000 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[15]}]
set_output_delay @fab@ -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[15]}]

# Every other port on gpu_clk
set_input_delay @gpu@ -max 4000 [get_ports {vtx_valid vtx_last vtx_slot[*] vtx_pos[*] prim_valid prim_last prim_id[*] prim_slot0[*] prim_slot1[*] prim_slot2[*] lw_credit scan_en scan_mode gpu_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay @gpu@ -min 0 [get_ports {vtx_valid vtx_last vtx_slot[*] vtx_pos[*] prim_valid prim_last prim_id[*] prim_slot0[*] prim_slot1[*] prim_slot2[*] lw_credit scan_en scan_mode gpu_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay @gpu@ -max 4000 [get_ports {vtx_ready prim_ready lw_valid lw_addr[*] lw_data[*] lw_strb[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay @gpu@ -min 0 [get_ports {vtx_ready prim_ready lw_valid lw_addr[*] lw_data[*] lw_strb[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
}

# Shared by both modes
set common {# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical Liberty view, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# Clock domain crossings

# Every gpu_clk to fab_clk path ends in a two-flop synchronizer or reads data held under a
# four-phase handshake, so only its delay is bounded, to one gpu_clk period.
set_max_delay @gpu_period@ -from [get_clocks gpu_clk] -to [get_clocks fab_clk] -ignore_clock_latency

# The clocks are asynchronous, so a gpu_clk to fab_clk crossing has no hold relation.
set_false_path -hold -from [get_clocks gpu_clk] -to [get_clocks fab_clk]

# Every fab_clk to gpu_clk path ends in a two-flop synchronizer or reads a shadow register
# that the handshake holds still, so only its delay is bounded, to one gpu_clk period.
set_max_delay @gpu_period@ -from [get_clocks fab_clk] -to [get_clocks gpu_clk] -ignore_clock_latency

# The clocks are asynchronous, so a fab_clk to gpu_clk crossing has no hold relation.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks gpu_clk]
}

set reference "# Budgets count from one register clock pin of each clock, the one whose arrival is nearest
# the mean arrival at the clock's registers at every corner. The means were measured on
# $name of $measured (sha256 [string range $checksum 0 15]) with its extracted parasitics:
[join $notes \n]
"

# Write the constraints
set constraints [string map [list @common@ $common @reference@ $reference] $text($mode)]
set constraints [string map [list @gpu@ [dict get $references gpu_clk] @fab@ [dict get $references fab_clk] \
    @gpu_period@ [format %g [dict get $periods gpu_clk slow]] @fab_period@ [format %g [dict get $periods fab_clk slow]]] $constraints]
if {[regexp {@\w+@} $constraints placeholder]} { error "$placeholder left in the $mode constraints" }
set output $handoff/tbn_top_$mode.sdc
set stream [open $output.new w]
puts -nonewline $stream $constraints
close $stream
file rename -force $output.new $output
puts "tbn: wrote $output"
