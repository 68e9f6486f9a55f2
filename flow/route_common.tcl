# Procedures shared by the stages that repair and swap on the routed wires

# Read the same SPEF at every corner, since the kit has one set of extraction rules
proc tbn_read_parasitics {spef} {
    foreach corner {slow typical fast} { read_spef -corner $corner $spef }
}

# Report what sign-off judges, and return the number of failing endpoints and pins
proc tbn_report {label} {
    puts "tbn: $label"
    puts [format "tbn: setup at SS WNS %.1f ps TNS %.1f ps" \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
    puts [format "tbn: hold WNS %.1f ps at SS, %.1f ps at TT, %.1f ps at FF" [sta::worst_slack -min -corner slow] \
        [sta::worst_slack -min -corner typical] [sta::worst_slack -min -corner fast]]
    set setup [sta::endpoint_violation_count max]
    set hold [sta::endpoint_violation_count min]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts "tbn: failing endpoints $setup setup and $hold hold, pins over the limit $slew slew and $capacitance capacitance"
    return [expr {$setup + $hold + $slew + $capacitance}]
}

# Read the pins of a slew report's violations. A line that names a violation in any other form
# stops the stage, since a pin left out would pass unrepaired.
proc tbn_slew_violators {report} {
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set names {}
    foreach line $lines {
        if {![string match "*VIOLATED*" $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
            error "tbn: cannot read the slew report line: $line"
        }
        lappend names $name
    }
    puts "tbn: [llength $names] pins over the slew limit in $report"
    return $names
}
