# Static IR drop estimate

# Run from the project root: TBN_CHECK_DB=build/flow/placed.odb openroad -no_init -exit scripts/ir_estimate.tcl
# Cell power comes from scripts/ir_power.tcl, and each macro draws its full-rate figure.
# The grid is fed only at its own pins, the M6 strap ends.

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
set macro_watts {fakeram_256x128 3.2e-3 fakeram_256x64 1.8e-3 fakeregfile_128x64 1.2e-3}

# Read the cell powers; no Liberty is read, so every instance draws exactly what it is given
set powers $folder/power.tsv
if {![file exists $powers] || [file mtime $powers] < [file mtime $database]} {
    puts "ir_estimate: FAIL no cell powers for this database in $powers (run scripts/ir_power.tcl)"
    exit 1
}
read_db $database
puts "ir_estimate: reading $database and $powers"
set block [ord::get_db_block]
set watts {}
set stream [open $powers]
while {[gets $stream line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] name value
    dict set watts $name $value
}
close $stream

# Give each instance its power, each macro its full-rate figure
set cells_on [expr {![info exists ::env(TBN_IR_CELLS)] || $::env(TBN_IR_CELLS) ne "none"}]
set cell_total 0.0
set macro_total 0.0
set missing 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $macro_watts $master]} {
        set value [dict get $macro_watts $master]
        set macro_total [expr {$macro_total + $value}]
    } elseif {[dict exists $watts $name]} {
        set value [expr {$cells_on ? [dict get $watts $name] : 0.0}]
        set cell_total [expr {$cell_total + $value}]
    } else {
        if {![string match TAP* $master]} { incr missing }
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $value
}
puts [format "ir_estimate: macros draw %.1f mW at full rate, cells %.1f mW%s" [expr {1e3 * $macro_total}] [expr {1e3 * $cell_total}] \
    [expr {$cells_on ? "" : " (left out)"}]]
if {$missing} {
    puts "ir_estimate: FAIL $missing cells have no power in $powers"
    exit 1
}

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
