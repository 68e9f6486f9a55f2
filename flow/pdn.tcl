# Power grid

source flow/common.tcl
tbn_open tapcell 0
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: rails, M5 straps, and the M6 and M7 mesh
define_pdn_grid -name core -voltage_domains CORE -pins {}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $tbn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $tbn_rail_pitch -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width $tbn_m5_width -pitch $tbn_m5_pitch \
    -spacing [expr {$tbn_m5_pitch / 2 - $tbn_m5_width}] -offset $tbn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $tbn_m6_width -pitch $tbn_m6_pitch \
    -spacing [expr {$tbn_m6_pitch / 2 - $tbn_m6_width}] -offset 0.8 -extend_to_boundary -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $tbn_m7_width -pitch $tbn_m7_pitch \
    -spacing [expr {$tbn_m7_pitch / 2 - $tbn_m7_width}] -offset 2.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand too close for the V6 spacing rule, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch "$tbn_v6_cut_pitch $tbn_v6_cut_pitch"

# Macro grid: M5 straps down to the macros' M4 supply pins
define_pdn_grid -name macros -macro -cells $tbn_macros -voltage_domains CORE \
    -halo "$tbn_halo $tbn_halo $tbn_halo $tbn_halo"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -dont_add_pins

# M4 straps in the standard-cell regions. pdngen can only lay M4 straps across the macro
# channels too, where M4 carries the macro pins, so they are drawn here instead.
# Each strap is centred on a rail of its own net, whose stacked vias join it to M5.
set rails {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
            dict set rails $net_name [expr {([$box yMin] + [$box yMax]) / 2}] 1
        }
    }
}
set m4 [$tech findLayer M4]
set m4_width [expr {round($tbn_m4_width * $units)}]
set m4_pitch [expr {round($tbn_m4_pitch * $units)}]
set reach [expr {round(($tbn_table_channel + $tbn_halo) * $units)}]
set halo [expr {round($tbn_halo * $units)}]
set first [lindex [lsort -integer [dict keys [dict get $rails VDD]]] 1]
# The VSS straps start on the VSS rail nearest to half a pitch above the VDD straps. That is
# exactly half a pitch only for an odd number of rail pairs.
set rail_pitch [expr {round($tbn_rail_pitch * $units)}]
set vss_offset [expr {round(($m4_pitch / 2.0 - $rail_pitch / 2.0) / $rail_pitch) * $rail_pitch + $rail_pitch / 2}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [list [$inst getBBox] [$inst getOrient]] }
}
set m4_straps 0
foreach net_name {VDD VSS} start [list $first [expr {$first + $vss_offset}]] {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    for {set y $start} {$y + $m4_width / 2 < [$die yMax]} {incr y $m4_pitch} {
        # No rows, so no rail, in the bands along the north and south edges
        if {![dict exists $rails $net_name $y]} {
            set band [expr {round(($tbn_pin_length + $tbn_row_height) * $units)}]
            if {$y - [$die yMin] > $band && [$die yMax] - $y > $band} {
                error "tbn: no $net_name rail at [expr {$y / double($units)}] um for an M4 strap"
            }
            continue
        }
        set low [expr {$y - $m4_width / 2}]
        set high [expr {$y + $m4_width / 2}]

        # Cut the strap at each macro, its halo and the channel on its pin side
        set blocked {}
        foreach macro $macro_boxes {
            lassign $macro box orient
            if {$high <= [$box yMin] - $halo || $low >= [$box yMax] + $halo} continue
            set pins_east [expr {$orient eq "MY"}]
            lappend blocked [list [expr {[$box xMin] - ($pins_east ? $halo : $reach)}] [expr {[$box xMax] + ($pins_east ? $reach : $halo)}]]
        }
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span west east
            if {$west - $x >= $units} {
                odb::dbSBox_create $wire $m4 $x $low $west $high STRIPE
                incr m4_straps
            }
            set x [expr {max($x, $east)}]
        }
        if {[$die xMax] - $x >= $units} {
            odb::dbSBox_create $wire $m4 $x $low [$die xMax] $high STRIPE
            incr m4_straps
        }
    }
}
puts "tbn: $m4_straps M4 strap pieces"

# Supply pins only at the M6 strap ends on the west and east edges
set pin_length [expr {round($tbn_supply_pin_length * $units)}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { set port [odb::dbBTerm_create $net $name] }
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    set ends 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            foreach edge [list [$die xMin] [$die xMax]] {
                if {[$box xMin] != $edge && [$box xMax] != $edge} continue
                set x0 [expr {$edge == [$die xMin] ? $edge : $edge - $pin_length}]
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin [$box getTechLayer] $x0 [$box yMin] [expr {$x0 + $pin_length}] [$box yMax]
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts "tbn: $name has $ends pins at M6 strap ends"
    if {!$ends} { error "tbn: $name has no M6 strap at the die edge" }
}

check_power_grid -net VDD
check_power_grid -net VSS
tbn_save pdn
