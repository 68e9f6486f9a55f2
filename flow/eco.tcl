# Timing ECO on the routed database: hold, slew and setup repaired on extracted wires

# The routed wires are extracted with the platform's rules and the repair works at SS and FF.
# New buffers go into free sites beside their loads while every routed cell stays locked, the
# nets whose pins changed lose their wires, and the router completes them from new guides.
set ::clock_tree_built 1
source flow/common.tcl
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

# Each net's pins, to find the nets that the repair changes
proc tbn_net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

tbn_extract
tbn_report "before the ECO"
set before [tbn_net_pins $block]

# Lock the routed cells, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental

# Give each tie load a tie cell of its own. Synthesis leaves a TIELO in the binner driving
# 127 pins over 141 by 80 um, whose 2 ns of slew failed sign-off in run 7, and the
# repairs below leave tie nets alone.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}
repair_design
repair_timing -hold -hold_margin $tbn_eco_hold_margin -setup_margin 0 -max_buffer_percent 10 -verbose
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap,buffer" -verbose

# Place the new cells among the locked ones. Where a channel has no free site within the
# default 27 um (the vertex buffer's in run 8), legalize again with every cell free to move
# and three times the reach.
if {[catch {detailed_placement} message]} {
    puts "tbn: legalizing with the routed cells free, after: $message"
    foreach inst $locked { $inst setPlacementStatus PLACED }
    detailed_placement -max_displacement {80 80}
}
foreach inst $locked { $inst setPlacementStatus PLACED }

# Take the wires off every net whose pins changed or moved, and route them again
set after [tbn_net_pins $block]
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
}
puts "tbn: $changed nets changed by the ECO"
global_route -end_incremental -congestion_report_file $tbn_build/reports/congestion_eco.rpt
global_connect
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $tbn_build/reports/eco_drc.rpt -droute_end_iter $tbn_route_iterations -verbose 1

tbn_extract
tbn_report "after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
tbn_save eco
