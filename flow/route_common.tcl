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

# Print the time of the step just done and the memory of the session
proc tbn_lap {step} {
    global tbn_lap_start
    set now [clock milliseconds]
    set status [exec cat /proc/[pid]/status]
    regexp {VmRSS:\s+(\d+)} $status -> resident
    regexp {VmHWM:\s+(\d+)} $status -> peak
    puts [format "tbn: %s took %.1f min, memory %.1f GB, peak %.1f GB" $step \
        [expr {($now - $tbn_lap_start) / 60000.0}] [expr {$resident / 1048576.0}] [expr {$peak / 1048576.0}]]
    set tbn_lap_start $now
}

# Put the loads that are still over the slew limit behind a buffer halfway between their
# driver and their centre. Buffering in repair_design follows estimated Steiner wires, which on
# some routed nets carry less than half the extracted capacitance, so it leaves these loads alone.
proc tbn_buffer_slow_loads {buffer_cell report} {
    report_check_types -max_slew -violators -no_line_splits > $report
    set nets {}
    set loads {}
    foreach name [tbn_slew_violators $report] {
        # Leave ports to their own buffers, and stop on a name that is neither a pin nor a port
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            get_ports $name
            continue
        }
        if {[get_property $pin direction] ne "input"} continue
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
        dict set nets [get_full_name $net] $net
        dict lappend loads [get_full_name $net] $pin
    }
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    dict for {name pins} $loads {
        set net [dict get $nets $name]
        set pins [lsort -unique $pins]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            puts "tbn: $name is left as it is: not driven by exactly one cell"
            continue
        }
        lassign [tbn_centre [lmap pin $pins { sta::sta_to_db_pin $pin }]] x y
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok driver_x driver_y
        set location [list [expr {($x + $driver_x) / 2.0 / $microns}] [expr {($y + $driver_y) / 2.0 / $microns}]]
        # Name the buffer and its net, since insert_buffer crashes without the names
        set names {-buffer_name slew_split -net_name slew_split_net}
        if {[llength $pins] > 1} {
            insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins -location $location {*}$names
        } else {
            insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location {*}$names
        }
        incr count
    }
    puts "tbn: $count nets with loads over the slew limit get a buffer"
}

# The clock-tree cells' inputs over a slew limit, as a dictionary from each net to its slow
# loads. Register and macro clock pins are left to the leaf splits of the ECO stage.
proc tbn_slow_clock_inputs {limit} {
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|ICG|INV|HB)} $master]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[get_property $pin slew_max] > $limit} { dict lappend slow [$net getName] $pin }
        }
    }
    return $slow
}

# Report the slowest clock-tree cell input, over every corner read
proc tbn_report_clock_inputs {limit} {
    set worst 0
    set worst_pin ""
    set over 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![regexp {^(BUF|ICG|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property $pin slew_max]
            if {$slew > $limit} { incr over }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts "tbn: clock-tree cell input slew [format %.1f $worst] ps at $worst_pin, $over pins over $limit ps"
    return $over
}

# Put the clock-tree cell inputs that are still over the limit behind a strong clock buffer
# halfway between their driver and their centre. In run 17 two leaf-buffer inputs read 93.0
# and 72.3 ps at SS on the final wires, each the one load of a BUFx12f 111 and 117 um away:
# the tree stage judged them on estimated wire, and no routed stage looked at them. Both halves
# of such a wire carry about a quarter of its delay, so the branch's latency stays within a
# buffer's delay of what it was.
proc tbn_buffer_slow_clock_inputs {limit} {
    global tbn_clock_root_buffer
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set count 0
    dict for {name pins} [tbn_slow_clock_inputs $limit] {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            puts "tbn: clock net $name is left as it is: not driven by exactly one cell"
            continue
        }
        lassign [tbn_centre [lmap pin $pins { sta::sta_to_db_pin $pin }]] x y
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok driver_x driver_y
        set location [list [expr {($x + $driver_x) / 2.0 / $microns}] [expr {($y + $driver_y) / 2.0 / $microns}]]
        set names {-buffer_name clock_input_split -net_name clock_input_split_net}
        if {[llength $pins] > 1 || [llength [get_pins -of_objects $net -filter "direction==input"]] > 1} {
            set new [insert_buffer -buffer_cell $tbn_clock_root_buffer -net $net -load_pins $pins -location $location {*}$names]
        } else {
            set new [insert_buffer -buffer_cell $tbn_clock_root_buffer -load_pins $pins -location $location {*}$names]
        }
        set new_inst [$block findInst [get_full_name $new]]
        [[$new_inst findITerm Y] getNet] setSigType CLOCK
        puts [format "tbn: clock net %s: %d loads behind %s at (%.1f, %.1f) um" $name [llength $pins] \
            [$new_inst getName] {*}$location]
        incr count
    }
    puts "tbn: $count clock nets with cell inputs over $limit ps get a buffer"
    return $count
}
