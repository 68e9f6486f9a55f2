# Floorplan

source flow/common.tcl
tbn_open synth 0
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# Measure cell area with every flop already a scan flop
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
        set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
        incr flops
    }
}
puts [format "tbn: cells %.1f um2, scan adds %.1f um2 on %d flops, macros %.1f um2" $cell_area $scan_growth $flops $macro_area]

# Keep the outline frozen at RTL freeze and report the utilization that this netlist gives
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $tbn_utilization}]
set width $tbn_die_width
set height $tbn_die_height
set grid_y [expr {$tbn_row_height * 8}]
set table_pair_pitch [snap_up [expr {2 * 33.6}] $grid_y]
set table_top [expr {$table_pair_pitch + 2 * 33.6}]
set start_utilization [expr {($cell_area + $scan_growth + $macro_area) / ($width * $height)}]
puts [format "tbn: core %.3f by %.3f um, start utilization %.1f%% (%.0f um2 at %.0f%%)" $width $height \
    [expr {100.0 * $start_utilization}] $core_area [expr {100.0 * $tbn_utilization}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $tbn_platform/openRoad/make_tracks.tcl

# Drop the rows along the north and south edges. Their outer rails would lie half outside
# the die or under the pins, where they get no vias.
set edge_band [expr {round(($tbn_pin_length + $tbn_row_height) * $units)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set core [$block getCoreArea]
    if {[$box yMin] < [$core yMin] + $edge_band || [$box yMax] > [$core yMax] - $edge_band} {
        odb::dbRow_destroy $row
    }
}

# Find the macros by master
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}
set vertex [macros_of fakeram_256x128]
set reorder [macros_of fakeram_256x64]
set table [macros_of fakeregfile_128x64]
if {[llength $vertex] != 2 || [llength $reorder] != 2 || [llength $table] != 16} {
    error "tbn: expected 2, 2 and 16 macros, found [llength $vertex], [llength $reorder] and [llength $table]"
}

# Vertex buffers at the north-west corner, pins facing a shared channel
set vertex_width 16.72
set vertex_height 84.0
set vertex_y [expr {$height - $vertex_height}]
place_macro -macro_name [lindex $vertex 0] -location "0 $vertex_y" -orientation MY
set vertex_east [snap_up [expr {$vertex_width + $tbn_vertex_channel}] $tbn_site_width]
place_macro -macro_name [lindex $vertex 1] -location "$vertex_east $vertex_y" -orientation R0

# Tile table at the south-east corner: two column pairs, each facing its own channel,
# with the two middle columns back to back
set table_width 8.36
set table_height 33.6
set column_x(3) [expr {$width - $table_width}]
set column_x(2) [snap_down [expr {$column_x(3) - $tbn_table_channel - $table_width}] $tbn_site_width]
set column_x(1) [expr {$column_x(2) - $table_width}]
set column_x(0) [snap_down [expr {$column_x(1) - $tbn_table_channel - $table_width}] $tbn_site_width]
set column_orientation {MY R0 MY R0}
foreach name $table index [lsearch -all $table *] {
    set column [expr {$index / 4}]
    set row [expr {$index % 4}]
    set y [expr {($row / 2) * $table_pair_pitch + ($row % 2) * $table_height}]
    place_macro -macro_name $name -location "$column_x($column) $y" -orientation [lindex $column_orientation $column]
}
set table_west $column_x(0)

# Reorder buffers east of centre, between setup and the binner, pins facing a shared channel
set reorder_width 16.72
set reorder_height 42.0
set reorder_y [snap_down [expr {($height - $reorder_height) / 2}] $grid_y]
set reorder_x(1) [snap_down [expr {$table_west - $tbn_binner_width - $reorder_width}] $tbn_site_width]
set reorder_x(0) [snap_down [expr {$reorder_x(1) - $tbn_reorder_channel - $reorder_width}] $tbn_site_width]
place_macro -macro_name [lindex $reorder 0] -location "$reorder_x(0) $reorder_y" -orientation MY
place_macro -macro_name [lindex $reorder 1] -location "$reorder_x(1) $reorder_y" -orientation R0

# Keep logic out of the sliver above the tile table
set sliver [expr {$height - $table_top}]
if {$sliver < $tbn_edge_keepout} {
    create_blockage -region [list [expr {$table_west - $tbn_halo}] $table_top $width $height]
    puts [format "tbn: %.2f um sliver above the tile table blocked" $sliver]
}

# Keep logic out of the channel mouths, where routes enter
set vertex_channel_west $vertex_width
set reorder_channel_west [expr {$reorder_x(0) + $reorder_width}]
set table_channel_west(0) [expr {$column_x(0) + $table_width}]
set table_channel_west(1) [expr {$column_x(2) + $table_width}]
set mouths [list \
    [list $vertex_channel_west $vertex_y $vertex_east [expr {$vertex_y + $tbn_mouth_depth}]] \
    [list $reorder_channel_west $reorder_y $reorder_x(1) [expr {$reorder_y + $tbn_mouth_depth}]] \
    [list $reorder_channel_west [expr {$reorder_y + $reorder_height - $tbn_mouth_depth}] $reorder_x(1) [expr {$reorder_y + $reorder_height}]] \
    [list $table_channel_west(0) [expr {$table_top - $tbn_mouth_depth}] $column_x(1) $table_top] \
    [list $table_channel_west(1) [expr {$table_top - $tbn_mouth_depth}] $column_x(3) $table_top]]
foreach region $mouths {
    create_blockage -region $region -soft
}

# Pins on the north edge, bit 0 at the west
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
set vertex_pins [concat vtx_valid vtx_ready [bus vtx_slot 8] [bus vtx_pos 128] vtx_last]
set primitive_pins [concat prim_valid prim_ready [bus prim_id 24] [bus prim_slot0 8] [bus prim_slot1 8] [bus prim_slot2 8] prim_last]
set list_pins [concat lw_credit lw_valid [bus lw_addr 32] [bus lw_data 64] [bus lw_strb 8]]

set track_offset 0.012
set track_pitch 0.048
proc on_track {x} {
    global track_offset track_pitch
    expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}
}

# Pins share M5 with the grid's straps, which end a few hundred nm from the die edge. A pin
# below a strap leaves its via too close to the strap's end (M5.S.2 in run 7), so no pin
# lies in a strap's column, and every pin keeps the spacing that M5's spacing table asks
# next to a strap: 72 nm from metal wider than 25 nm. With 68 nm, the wires of ahb_hrdata[4]
# and ahb_hwrite met the ends of two VSS straps in run 14 (the router's two markers).
proc clear_of_straps {x} {
    global tbn_m5_pitch tbn_m5_offset tbn_m5_width
    set half [expr {$tbn_m5_pitch / 2.0}]
    set d [expr {fmod($x - $tbn_m5_offset + 100 * $half, $half)}]
    set distance [expr {min($d, $half - $d)}]
    # half a strap, the 72 nm spacing and half a pin
    return [expr {$distance >= $tbn_m5_width / 2.0 + 0.072 + 0.012}]
}
# Pin positions of a row from its start: one a pitch, skipping the straps' columns
proc row_positions {count start} {
    global tbn_pin_pitch
    set x [on_track $start]
    set positions {}
    while {[llength $positions] < $count} {
        if {[clear_of_straps $x]} { lappend positions $x }
        set x [expr {$x + $tbn_pin_pitch}]
    }
    return $positions
}
# The start of a row of count pins that ends at or before end
proc row_start {count end} {
    global tbn_pin_pitch
    set start [expr {$end - ($count - 1) * $tbn_pin_pitch}]
    while {[lindex [row_positions $count $start] end] > $end} {
        set start [expr {$start - $tbn_pin_pitch}]
    }
    return $start
}
proc place_row {pins start edge} {
    global tbn_pin_layer tbn_pin_length height
    set y [expr {$edge eq "north" ? $height : 0}]
    foreach pin $pins x [row_positions [llength $pins] $start] {
        place_pin -pin_name $pin -layer $tbn_pin_layer -location [list $x $y] \
            -pin_size [list 0.024 $tbn_pin_length] -force_to_die_boundary
    }
    return $x
}

set vertex_start 1.0
set vertex_end [place_row $vertex_pins $vertex_start north]
set list_start [row_start [llength $list_pins] [expr {$table_west - 1.0}]]
set primitive_span [expr {[lindex [row_positions [llength $primitive_pins] 0] end] - [on_track 0]}]
set primitive_start [expr {($vertex_end + $list_start - $primitive_span) / 2}]
if {$primitive_start < $vertex_end + $tbn_pin_pitch || $primitive_start + $primitive_span > $list_start - $tbn_pin_pitch} {
    error "tbn: the north pin groups do not fit between the vertex buffers and the tile table"
}
place_row $primitive_pins $primitive_start north
place_row $list_pins $list_start north

# Pins on the south edge, gpu_clk in the middle
set south_west [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
    [bus ahb_hwdata 32] ahb_hready [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp irq scan_en scan_mode \
    [bus scan_in 16] [bus scan_out 16]]
set south_east {gpu_clk gpu_rst_n fab_clk fab_rst_n}
set middle [on_track [expr {$width / 2}]]
place_row $south_west [row_start [llength $south_west] [expr {$middle - $tbn_pin_pitch}]] south
place_row $south_east $middle south

# Report
set placed 0
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
puts "tbn: [llength [$block getBTerms]] ports, $placed placed"
puts [format "tbn: vertex pins %.2f to %.2f, primitive from %.2f, list-write from %.2f, tile table from %.2f" \
    $vertex_start $vertex_end $primitive_start $list_start $table_west]
tbn_save floorplan
