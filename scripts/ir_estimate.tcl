# Static IR drop estimate

# Run from the project root: TBN_CHECK_DB=build/flow/placed.odb openroad -no_init -exit scripts/ir_estimate.tcl
# Cell power is estimated by the timer at the typical corner from default activities, and each
# macro draws its full-rate figure. The grid is fed only at its own pins, the M6 strap ends.

source flow/common.tcl
set database [expr {[info exists ::env(TBN_CHECK_DB)] ? $::env(TBN_CHECK_DB) : "$tbn_build/placed.odb"}]
set folder [expr {[info exists ::env(TBN_IR_DIR)] ? $::env(TBN_IR_DIR) : "$tbn_build/ir"}]
if {![file exists $database]} {
    puts "ir_estimate: FAIL no database at $database"
    exit 1
}
file mkdir $folder
set supply 0.7
set limit [expr {0.03 * $supply}]
set activity 0.1
set macro_watts {fakeram_256x128 3.2e-3 fakeram_256x64 1.8e-3 fakeregfile_128x64 1.2e-3}

# Load the typical corner
foreach file [tbn_libraries TT] { read_liberty $file }
read_db $database
puts "ir_estimate: reading $database"
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $tbn_platform/setRC.tcl
read_sdc constraints/tbn_func.sdc
estimate_parasitics -placement

# Estimate the cell power
set_power_activity -input -activity $activity
report_power
set block [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_watts $master]
        set macro_total [expr {$macro_total + [dict get $macro_watts $master]}]
    }
}
puts [format "ir_estimate: macros draw %.1f mW at full rate" [expr {1e3 * $macro_total}]]

# Check that the grid is fed only at its pins
foreach name {VDD VSS} {
    set pins 0
    foreach port [[$block findNet $name] getBTerms] { incr pins [llength [$port getBPins]] }
    if {!$pins} {
        puts "ir_estimate: FAIL $name has no supply pins to feed it"
        exit 1
    }
}

# Worst drop on a rail from its voltage file, as {volts instance nodes}
proc worst_drop {file nominal} {
    set stream [open $file]
    gets $stream header
    set column [lsearch -regexp [split $header ,] {(?i)^\s*voltage\s*$}]
    set worst 0.0
    set where ""
    set rows 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([string trim [lindex $fields $column]] - $nominal)}]
        incr rows
        if {$drop > $worst} {
            set worst $drop
            set where [lindex $fields 0]
        }
    }
    close $stream
    return [list $worst $where $rows]
}

# Solve each rail; with TBN_IR_CELLS=none the macros draw alone
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set cells_on [expr {![info exists ::env(TBN_IR_CELLS)] || $::env(TBN_IR_CELLS) ne "none"}]
if {!$cells_on} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { psm::set_inst_power $inst [sta::cmd_scene] 1e-15 }
    }
    puts "ir_estimate: cells left out, macros alone"
} else {
    # design_power gives {internal switching leakage total} for all, then sequential, combinational, clock, macro and pad
    set groups [sta::design_power [sta::cmd_scene]]
    puts [format "ir_estimate: cells draw %.1f mW at %.2f input activity" [expr {1e3 * ([lindex $groups 3] - [lindex $groups 19])}] $activity]
}
set failed 0
foreach name {VDD VSS} nominal [list $supply 0.0] {
    set file $folder/$name.voltage.csv
    file delete $file
    analyze_power_grid -net $name -voltage_file $file
    if {![file exists $file]} {
        puts "ir_estimate: FAIL no voltages for $name"
        incr failed
        continue
    }
    lassign [worst_drop $file $nominal] worst where rows
    set ok [expr {$rows > 0 && $worst <= $limit}]
    if {!$ok} { incr failed }
    puts [format "ir_estimate: %s %s: worst drop %.1f mV (%.2f%% of %.2f V) at %s, limit %.0f mV, %d nodes" \
        [expr {$ok ? "PASS" : "FAIL"}] $name [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $supply $where [expr {1e3 * $limit}] $rows]
}
puts "ir_estimate: [expr {2 - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
