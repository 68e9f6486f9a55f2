# Timing ECO on the routed database: clock leaves, ties, slew, hold and setup repaired on
# extracted wires

# The routed wires are extracted with the platform's rules and the repair works at SS and FF.
# New cells go into free sites beside their loads while every routed cell stays locked, and
# the nets whose pins changed or moved get new global routes and new wires, while every other
# net keeps its own. Global routing of the whole design again instead gave -473 ps of setup in
# a trial, with 7% more wire than the first routing and X1 drivers on nets of 40 fF and more.
set ::clock_tree_built 1
source flow/common.tcl
source flow/clock_leaf_split.tcl
tbn_open route 1 {slow fast}
tbn_dont_use
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
file mkdir $tbn_build/reports

proc tbn_extract {} {
    global tbn_platform tbn_build
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tbn_platform/rcx_patterns.rules
    write_spef $tbn_build/eco.spef
    foreach corner {slow fast} { read_spef -corner $corner $tbn_build/eco.spef }
}

proc tbn_report {label} {
    puts "tbn: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "tbn: hold violators [sta::endpoint_violation_count min], setup violators [sta::endpoint_violation_count max]"
}

# Sign-off allows 60 ps of clock-pin slew at TT, and on run 8's wires the SS slews were 1.05
# to 1.13 times the TT ones
set clock_slew_limit 55

tbn_extract
tbn_report "before the ECO"
tbn_report_clock_slew $clock_slew_limit

# Each net's pins with their cells and places, to find the nets that the repair changes. A
# resized cell keeps its place but not its pin shapes, so its nets count as changed.
proc tbn_net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]/$master@[join [$inst getLocation] ,]/[$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set before [tbn_net_pins $block]

global_route -start_incremental

# Split the slow clock leaves first, since they move clock arrivals
set moved [tbn_split_clock_leaves $clock_slew_limit]

# Lock the routed cells, so that only new, resized and split cells move
set locked {}
set masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        dict set masters $inst [$inst getMaster]
    }
}

# Give each tie load a tie cell of its own. Synthesis leaves a TIELO in the binner driving
# 127 pins over 141 by 80 um, whose 2.5 ns of slew failed sign-off in runs 7 and 8, and the
# repairs below leave tie nets alone.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

# Repair with margins, since the changed nets are routed afterwards and their wires are only
# estimated here. These replace the 3 ps hold margin of the settings, which left hold misses of
# a few picoseconds in an earlier ECO.
set hold_margin 8
set setup_margin 5
repair_design

# Free the delay cells for hold repair alone. With buffers only, the repair of run 8's database
# added 4,176 cells, and global routing overflowed around the clipper queue.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 10 -verbose
set_dont_use $delay_cells
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer" -verbose

# Free the resized cells, which overlap their neighbours where they grew
foreach inst $locked {
    if {[$inst getMaster] ne [dict get $masters $inst]} { $inst setPlacementStatus PLACED }
}

# Place the new cells among the locked ones. Where a channel has no free site within the
# default 27 um, try a reach of 100 um among the locked cells, and only then free every cell,
# since each moved cell's nets must be routed again.
if {[catch {detailed_placement} message]} {
    puts "tbn: legalizing with a reach of 100 um, after: $message"
    if {[catch {detailed_placement -max_displacement {100 100}} message]} {
        puts "tbn: legalizing with the routed cells free, after: $message"
        foreach inst $locked { $inst setPlacementStatus PLACED }
        detailed_placement -max_displacement {80 80}
    }
}
foreach inst $locked { $inst setPlacementStatus PLACED }

# Find the nets whose pins changed or moved, and give them new global routes
set after [tbn_net_pins $block]
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    lappend changed $net
}
puts "tbn: [llength $changed] nets changed by the ECO"
global_route -end_incremental -resistance_aware -congestion_report_file $tbn_build/reports/congestion_eco.rpt
global_connect
check_placement -verbose

# Take the wires of the changed nets off and route them along their new guides, while every
# other net keeps its wires. The router repairs what the new cells' pins conflict with.
foreach net $changed {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set started [clock milliseconds]
detailed_route -output_drc $tbn_build/reports/eco_drc.rpt -droute_end_iter $tbn_route_iterations -verbose 1
puts [format "tbn: detailed routing of the changed nets took %.1f min, %d router markers left" \
    [expr {([clock milliseconds] - $started) / 60000.0}] [drt::detailed_route_num_drvs]]
tbn_save eco

# Report the timing of the new wires
tbn_extract
tbn_report "after the ECO"
tbn_report_clock_slew $clock_slew_limit
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
