# Repair on the routed wires

set ::clock_tree_built 1
source flow/common.tcl
source flow/clock_leaf_split.tcl
source flow/route_common.tcl

# Repair rounds on the routed wires after the ECO. The margins are in ps for setup and hold,
# and in percent of the Liberty limits for slew and capacitance. They stand here, and not in
# flow/settings.tcl, since only this stage reads them.
#
# One round: the new wires move the long paths by as much as the round repairs. Run 14's round repaired setup from
# -24.9 ps to its 5 ps margin on the estimate and read -25.3 ps on 105 endpoints once routed, and hold at
# FF from -0.1 ps to -1.9 ps. The margins therefore cover the routing's own spread: 20 ps of
# setup and 8 ps of hold, the ECO's hold margin, after which the ECO's own routing left -0.1 ps.
# On run 14's ECO database these margins added 386 cells (48 of them hold buffers) and changed
# 841 nets in 5 minutes of repair, for +17.9 ps of setup and +5.9 ps of hold on the estimate,
# against 120 cells and 250 nets at 5 ps of each. The threshold-swap stage after this one takes
# what the new routing leaves.
set tbn_repair_rounds 1
set tbn_repair_setup_margin 20
set tbn_repair_hold_margin 8
set tbn_repair_slew_margin 10
set tbn_repair_cap_margin 10
# Clock-tree cell inputs, in ps at any corner: the SDC's clock-path limit of 60 ps, less the
# ECO stage's 5 ps for the routing's spread
set tbn_repair_clock_slew_limit 55
set tbn_lap_start [clock milliseconds]
tbn_open eco 1 {slow typical fast}
tbn_dont_use
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $tbn_build/reports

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

# Extract the routed wires and read them at every corner
proc tbn_extract {} {
    global tbn_platform tbn_build
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tbn_platform/rcx_patterns.rules
    write_spef $tbn_build/route_repair.spef
    tbn_read_parasitics $tbn_build/route_repair.spef
}

# Name a cell's footprint without its threshold voltage. The L and SL cells of one size have
# the same pin shapes, so a swap between them needs no new wires.
proc tbn_footprint {master} {
    return [regsub {_ASAP7_75t_S?L$} $master ""]
}

# List each net's pins with their cells' footprints and places
proc tbn_net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set footprint [tbn_footprint [[$inst getMaster] getName]]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]/$footprint@[join [$inst getLocation] ,]/[$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# List each cell's master
proc tbn_cell_masters {block} {
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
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

# Read the ECO's own extraction of these wires and report
tbn_lap "opening"
tbn_read_parasitics $tbn_build/eco.spef
# The final parasitics are the ECO's until a round routes again
file copy -force $tbn_build/eco.spef $tbn_build/route_repair.spef
set misses [tbn_report "before the repair"]
report_check_types -max_slew -max_capacitance -violators
incr misses [tbn_report_clock_inputs $tbn_repair_clock_slew_limit]
tbn_lap "reading the parasitics"

# Estimate only the nets that a repair changes, from their placement, while every other net
# keeps its extracted parasitics. Without this the changed nets carry no wire at all and the
# repair is optimistic.
est::set_parasitics_src placement
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set rounds 0

# The ECO's database is the result until a round routes again
tbn_save route_repair
set extracted 0

for {set round 1} {$round <= $tbn_repair_rounds && $misses > 0} {incr round} {
    puts "tbn: round $round of at most $tbn_repair_rounds"
    set rounds $round
    set pins_before [tbn_net_pins $block]
    set masters_before [tbn_cell_masters $block]
    global_route -start_incremental

    # Lock the routed cells, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    tbn_lap "round $round taking stock"

    # Repair slew and capacitance against the Liberty limits that sign-off reads
    repair_design -slew_margin $tbn_repair_slew_margin -cap_margin $tbn_repair_cap_margin -verbose
    tbn_buffer_slow_loads BUFx4_ASAP7_75t_L $tbn_build/reports/route_repair_slew_$round.rpt
    tbn_buffer_slow_clock_inputs $tbn_repair_clock_slew_limit
    tbn_lap "round $round slew and capacitance repair"

    # Free the delay cells for hold repair alone
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $tbn_repair_hold_margin -setup_margin 0 -max_buffer_percent 10 -verbose
    set_dont_use $delay_cells
    tbn_lap "round $round hold repair"

    repair_timing -setup -setup_margin $tbn_repair_setup_margin -sequence "vt_swap,sizeup,swap,buffer" -verbose
    tbn_lap "round $round setup repair"

    # Free the cells whose footprint changed, and place them and the new cells among the locked ones
    set resized 0
    set swapped 0
    set removed 0
    dict for {name master} $masters_before {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr removed
            continue
        }
        set new_master [[$inst getMaster] getName]
        if {$new_master eq $master} continue
        if {[tbn_footprint $new_master] eq [tbn_footprint $master]} {
            incr swapped
        } else {
            incr resized
            $inst setPlacementStatus PLACED
        }
    }
    set added [expr {[llength [$block getInsts]] - [dict size $masters_before] + $removed}]
    if {[catch {detailed_placement} message]} {
        puts "tbn: legalizing with a reach of 100 um, after: $message"
        detailed_placement -max_displacement {100 100}
    }
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    tbn_lap "round $round legalization"

    # Find the nets whose pins changed or moved
    set pins_after [tbn_net_pins $block]
    set changed_nets {}
    dict for {name pins} $pins_after {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
        lappend changed_nets [$block findNet $name]
    }
    set changed [llength $changed_nets]
    puts "tbn: round $round added $added cells, resized $resized, swapped the threshold of $swapped, removed $removed, changed $changed nets"
    if {$changed == 0} {
        global_route -end_incremental -resistance_aware
        set misses [tbn_report "after round $round, which changed no net"]
        # Threshold swaps alone need no routing. After an extraction the wires in this session
        # are ordered, so they are saved only before any; the swap stage after this one swaps
        # thresholds on the saved database in either case.
        if {!$extracted} {
            tbn_save route_repair
        } else {
            puts "tbn: round $round changed thresholds only, which are left to the swap stage"
        }
        break
    }

    # Give the changed nets new global routes, while every other net keeps its own
    global_route -end_incremental -resistance_aware -congestion_report_file $tbn_build/reports/congestion_route_repair_$round.rpt
    global_connect
    tbn_lap "round $round global routing"

    # Take the wires of the changed nets off and route them along their new guides, while every
    # other net keeps its wires
    foreach net $changed_nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $tbn_build/reports/route_repair_drc_$round.rpt -droute_end_iter $tbn_route_iterations -verbose 1
    set markers [drt::detailed_route_num_drvs]
    puts "tbn: round $round left $markers router markers"
    tbn_lap "round $round detailed routing"

    # Save the wires as the router laid them, before extraction. Extraction orders each net's
    # wire into one path and drops the router's minimum-area patches: the DEF of run 14's
    # database, saved after it, held 437 rectangles where the ECO's held 280,063, and its GDS
    # lost 300 wires and left 35,248 V1 cuts without their M2 end-cap.
    tbn_save route_repair
    set extracted 1
    tbn_extract
    set misses [tbn_report "after round $round"]
    incr misses [tbn_report_clock_inputs $tbn_repair_clock_slew_limit]
    tbn_lap "round $round extraction"
    if {$markers > 0} {
        puts "tbn: stopping after round $round, whose routing left markers"
        break
    }
}

tbn_lap "the rounds"

# Report what is left
puts "tbn: $rounds rounds run, $misses failing endpoints and pins left"
report_check_types -max_slew -max_capacitance -violators
tbn_report_clock_slew 55
tbn_report_clock_inputs $tbn_repair_clock_slew_limit
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
