# Timing ECO on the routed database: clock leaves, ties, slew, capacitance, hold and setup
# repaired on extracted wires, then one routing

# The routed wires are extracted with the platform's rules and read at SS, TT and FF. New cells
# go into free sites beside their loads while every routed cell stays locked, the nets whose
# pins changed or moved get new global routes while every other net keeps its own, and the
# design is then routed again along those guides. Global routing of the whole design again
# instead gave -473 ps of setup in a trial, with 7% more wire than the first routing and X1
# drivers on nets of 40 fF and more.
#
# Up to run 19 a second stage repaired again on this stage's wires, with wider margins, and
# routed the design a third time (61 and 60 minutes of routing in run 19). Its repairs now come
# here, before the one routing, and the router lays every wire again in either case: with the
# wires of the unchanged nets kept, it still assigned tracks to every net and rerouted them all.
set ::clock_tree_built 1
source flow/common.tcl
source flow/clock_leaf_split.tcl
source flow/route_common.tcl
set tbn_lap_start [clock milliseconds]
tbn_open route 1 {slow typical fast}
tbn_dont_use
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $tbn_build/reports

# Margins of the repair, in ps for setup and hold and in percent of the Liberty limits for slew
# and capacitance. They cover the spread of the routing that follows: run 14's repair took
# setup from -24.9 ps to a 5 ps margin on the estimate and read -25.3 ps once routed, and run
# 19's two rounds at 5 and then 20 ps of setup margin ended at +2.1 ps. The hold margin replaces
# the 3 ps of the settings, which left hold misses of a few picoseconds in an earlier ECO.
set setup_margin 20
set hold_margin 8
set slew_margin 10
set capacitance_margin 10
# Sign-off allows 60 ps of clock-pin slew at TT, and on run 8's wires the SS slews were 1.05
# to 1.13 times the TT ones
set clock_slew_limit 55

# Extract the routed wires and read them at every corner
proc tbn_extract {} {
    global tbn_platform tbn_build
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tbn_platform/rcx_patterns.rules
    write_spef $tbn_build/eco.spef
    tbn_read_parasitics $tbn_build/eco.spef
}

tbn_extract
tbn_report "before the ECO"
tbn_report_clock_slew $clock_slew_limit
tbn_report_clock_inputs $clock_slew_limit
tbn_lap "extraction"

# Each net's pins with their cells and places, to count the nets that the repair changes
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

# Estimate the nets that a repair changes from their placement, while every other net keeps its
# extracted parasitics
est::set_parasitics_src placement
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

# Repair slew and capacitance against the Liberty limits that sign-off reads, then the loads
# and clock-tree cell inputs that repair leaves over their limits
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin -verbose
tbn_buffer_slow_loads BUFx4_ASAP7_75t_L $tbn_build/reports/eco_slew.rpt
tbn_buffer_slow_clock_inputs $clock_slew_limit
tbn_lap "slew and capacitance repair"

# Free the delay cells for hold repair alone. With buffers only, the repair of run 8's database
# added 4,176 cells, and global routing overflowed around the clipper queue.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 10 -verbose
set_dont_use $delay_cells
tbn_lap "hold repair"
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup,swap,buffer" -verbose
tbn_lap "setup repair"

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
tbn_lap "legalization"

# Give the nets whose pins changed or moved new global routes
set after [tbn_net_pins $block]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    incr changed
}
puts "tbn: $changed nets changed by the ECO"
global_route -end_incremental -resistance_aware -congestion_report_file $tbn_build/reports/congestion_eco.rpt
global_connect
check_placement -verbose
tbn_lap "global routing"

# Take every wire off and route the design again along the global routes
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_route -output_drc $tbn_build/reports/eco_drc.rpt -droute_end_iter $tbn_route_iterations -verbose 1
puts "tbn: routing left [drt::detailed_route_num_drvs] router markers"
tbn_lap "detailed routing"

# Save the wires as the router laid them, before extraction. Extraction orders each net's wire
# into one path and drops the router's minimum-area patches: the DEF of run 14's database,
# saved after it, held 437 rectangles where the ECO's held 280,063, and its GDS lost 300 wires
# and left 35,248 V1 cuts without their M2 end-cap.
tbn_save eco

# Report the timing of the new wires
tbn_extract
tbn_report "after the ECO"
tbn_report_clock_slew $clock_slew_limit
tbn_report_clock_inputs $clock_slew_limit
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
tbn_lap "extraction"
