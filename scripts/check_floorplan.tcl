# Floorplan and scan check

# Run from the project root: TBN_CHECK_DB=build/flow/placed.odb openroad -no_init -exit scripts/check_floorplan.tcl
# On the final database, add TBN_FINAL=1: fill is then left out of utilization, and the
# channel-mouth blockages, which the finish stage removes, are not judged.
# TBN_CHECK_LEF names a hand-off abstract, which is then checked against the database too.

source flow/settings.tcl
set final [expr {[info exists ::env(TBN_FINAL)] && $::env(TBN_FINAL)}]
set database [expr {[info exists ::env(TBN_CHECK_DB)] ? $::env(TBN_CHECK_DB) : "build/flow/placed.odb"}]
if {![file exists $database]} {
    puts "check_floorplan: FAIL no database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: reading $database"

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check_floorplan: PASS $name: $detail"
    } else {
        incr failed
        puts "check_floorplan: FAIL $name: $detail"
    }
}
proc um {value} { format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
    if {[$master isBlock]} {
        dict lappend macros [$master getName] $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach kind {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    if {![dict exists $macros $kind]} { dict set macros $kind {} }
    set named [lmap inst [dict get $macros $kind] { list [$inst getName] $inst }]
    dict set macros $kind [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}

# Utilization
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= $tbn_utilization - 0.03 && $utilization <= $tbn_utilization_limit}] \
    [format "%.1f%% of the core (start %.0f%%, at most %.0f%%), %d fill cells left out" [expr {100 * $utilization}] [expr {100 * $tbn_utilization}] [expr {100 * $tbn_utilization_limit}] $fill]
set aspect [expr {[$core dx] / double([$core dy])}]
verdict aspect [expr {abs($aspect - $tbn_aspect) <= 0.1}] [format "%.2f:1, long edges north and south" $aspect]

# Routing layers
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
verdict layers [expr {$routing eq {M1 M2 M3 M4 M5 M6 M7}}] "routing layers $routing"
set above {}
foreach name {V7 M8 V8 M9 V9 Pad} {
    if {[$tech findLayer $name] ne "NULL"} { lappend above $name }
}
verdict stack [expr {![llength $above]}] "layers above M7: [expr {[llength $above] ? $above : {none}}]"

# Macro counts, legality and orientation
set counts [lmap kind {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} { llength [dict get $macros $kind] }]
verdict macro_count [expr {$counts eq {2 2 16}}] "vertex, reorder and tile-table macros: $counts"
set all_macros [concat {*}[dict values $macros]]
set bad {}
foreach inst $all_macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name outside the core"
    }
    # Pins on M4 tracks: the origin must sit on the 48 nm grid in y
    if {[$box yMin] % round(0.048 * $units)} { lappend bad "$name off the M4 track grid at y [um [$box yMin]]" }
    foreach side {west east south north} {
        set gap [dict get [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] $side]
        if {$gap != 0 && $gap < round($tbn_edge_keepout * $units) && !($side eq "north" && [string match fakeregfile* [[$inst getMaster] getName]])} {
            lappend bad "$name [um $gap] um from the $side edge"
        }
    }
    foreach other $all_macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
verdict macro_legal [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : "inside the core, fixed, on track, flush or $tbn_edge_keepout um from each edge, no overlap"}]

proc orient_of {insts} { lmap inst $insts { $inst getOrient } }
lassign [dict get $macros fakeram_256x128] vb0 vb1
set ok [expr {$vb0 ne "" && $vb1 ne ""}]
if {$ok} {
    set ok [expr {[orient_of [list $vb0 $vb1]] eq {MY R0} && [[$vb0 getBBox] xMin] == [$core xMin]
        && [[$vb1 getBBox] xMin] > [[$vb0 getBBox] xMax] && [[$vb0 getBBox] yMin] == [[$vb1 getBBox] yMin]}]
}
verdict vertex_buffers $ok "VB0 flush west in MY, VB1 in R0 east of it, pins facing one channel"

lassign [dict get $macros fakeram_256x64] rb0 rb1
set ok [expr {$rb0 ne "" && $rb1 ne ""}]
if {$ok} {
    set centre [expr {([[$rb0 getBBox] xMax] + [[$rb1 getBBox] xMin]) / 2.0}]
    set ok [expr {[orient_of [list $rb0 $rb1]] eq {MY R0} && [[$rb1 getBBox] xMin] > [[$rb0 getBBox] xMax]
        && $centre > ([$core xMin] + [$core xMax]) / 2.0 && [[$rb0 getBBox] yMin] == [[$rb1 getBBox] yMin]}]
}
verdict reorder_buffers $ok "pair east of centre in MY and R0, pins facing one channel"

# Tile table: four columns of four, MY R0 MY R0 from the west, flush east and south
set columns {}
foreach inst [dict get $macros fakeregfile_128x64] {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set xs [lsort -integer [dict keys $columns]]
set ok [expr {[llength $xs] == 4}]
set detail "[llength $xs] columns"
if {$ok} {
    set orients [lmap x $xs { lsort -unique [orient_of [dict get $columns $x]] }]
    set sizes [lmap x $xs { llength [dict get $columns $x] }]
    set east [[lindex [dict get $columns [lindex $xs end]] 0] getBBox]
    set south [lsort -integer [lmap inst [dict get $macros fakeregfile_128x64] { [$inst getBBox] yMin }]]
    set ok [expr {$orients eq {MY R0 MY R0} && $sizes eq {4 4 4 4} && [$east xMax] == [$core xMax] && [lindex $south 0] == [$core yMin]}]
    set detail "orientations $orients, sizes $sizes, flush east [expr {[$east xMax] == [$core xMax]}], flush south [expr {[lindex $south 0] == [$core yMin]}]"
}
verdict tile_table $ok $detail
set table_west [expr {[llength $xs] ? [lindex $xs 0] : [$core xMax]}]

# Keep-outs: no cell in a macro halo or a hard placement blockage
set halo [expr {round($tbn_halo * $units)}]
set zones {}
foreach inst $all_macros {
    set box [$inst getBBox]
    lappend zones [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set hard 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend zones [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr hard
}
# Before legalization only the fixed cells (taps and end caps) are judged
set legalized [expr {![info exists ::env(TBN_UNLEGALIZED)] || !$::env(TBN_UNLEGALIZED)}]
set intruders {}
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    if {!$legalized && [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend intruders "[$inst getName] in $name"
            break
        }
    }
}
verdict keepouts [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, [join [lrange $intruders 0 2] {; }]" : "no [expr {$legalized ? {} : {fixed }}]cell in the $tbn_halo um halos or $hard hard blockages"}]
# A space above the tile table narrower than the edge keep-out holds no logic
set table_top [tcl::mathfunc::max {*}[lmap inst [dict get $macros fakeregfile_128x64] { [$inst getBBox] yMax }] [$core yMin]]
set sliver [expr {[$core yMax] - $table_top}]
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMin] <= $table_top && [$box yMax] >= [$core yMax] && [$box xMin] <= $table_west && [$box xMax] >= [$core xMax]} { set covered 1 }
}
verdict table_sliver [expr {$sliver >= round($tbn_edge_keepout * $units) || $covered}] \
    [format "%.2f um above the tile table, %s" [expr {$sliver / double($units)}] [expr {$covered ? "under a placement blockage" : "open to placement"}]]
set soft 0
foreach blockage [$block getBlockages] { incr soft [$blockage isSoft] }
if {$final} {
    puts "check_floorplan: NOT JUDGED channel_mouths: the finish stage removes placement blockages, so the placed database's check stands"
} else {
    verdict channel_mouths [expr {$soft >= 5}] "$soft soft blockages"
}

# Pins
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
set north [concat vtx_valid vtx_ready [bus vtx_slot 8] [bus vtx_pos 128] vtx_last \
    prim_valid prim_ready [bus prim_id 24] [bus prim_slot0 8] [bus prim_slot1 8] [bus prim_slot2 8] prim_last \
    lw_credit lw_valid [bus lw_addr 32] [bus lw_data 64] [bus lw_strb 8]]
set south [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
    [bus ahb_hwdata 32] ahb_hready [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp irq scan_en scan_mode \
    [bus scan_in 16] [bus scan_out 16] gpu_clk gpu_rst_n fab_clk fab_rst_n]
proc pin_box {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { return {} }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    return {}
}
foreach edge {north south} {
    set wrong {}
    set order_broken {}
    set last -1
    foreach name [set $edge] {
        set box [pin_box $name]
        if {![llength $box]} { lappend wrong "$name missing"; continue }
        lassign $box layer x0 y0 x1 y1
        set on_edge [expr {$edge eq "north" ? $y1 == [$die yMax] : $y0 == [$die yMin]}]
        if {!$on_edge || $layer ne $tbn_pin_layer} { lappend wrong "$name on $layer at ([um $x0], [um $y0])" }
        if {$x0 <= $last} { lappend order_broken $name }
        set last $x0
    }
    verdict ${edge}_pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 3] "; "] : "[llength [set $edge]] pins on $tbn_pin_layer at the $edge edge"}]
    verdict ${edge}_order [expr {![llength $order_broken]}] [expr {[llength $order_broken] ? "out of order at [lrange $order_broken 0 3]" : "west to east as the plan lists them, bit 0 at the west"}]
}
set clock [pin_box gpu_clk]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
verdict clock_pin [expr {[llength $clock] && abs(([lindex $clock 1] + [lindex $clock 3]) / 2.0 - $middle) <= $units}] "gpu_clk within 1 um of the middle of the south edge"
set list_east [pin_box {lw_strb[7]}]
verdict list_pins [expr {[llength $list_east] && [lindex $list_east 3] <= $table_west && $table_west - [lindex $list_east 3] <= 5 * $units}] \
    "list-write pins end just west of the tile table"
set others 0
foreach term [$block getBTerms] {
    if {[$term getName] in [concat $north $south]} continue
    if {[$term getSigType] ni {POWER GROUND}} { incr others; continue }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6" || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} { incr others }
        }
    }
}
verdict supply_pins [expr {!$others}] "supply pins only on M6 at the west and east edges, $others others"

# Scan chains, traced from scan_in to scan_out
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}
proc scan_flop_on {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set found [scan_flop_on [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}
proc reaches_port {net name} {
    if {$net eq "NULL"} { return 0 }
    foreach port [$net getBTerms] { if {[$port getName] eq $name} { return 1 } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            if {[reaches_port [[$inst findITerm Y] getNet] $name]} { return 1 }
        }
    }
    return 0
}
set scan_flops 0
foreach inst $cells { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set plain 0
foreach inst $cells { if {[regexp {^DFFH} [[$inst getMaster] getName]]} { incr plain } }
verdict full_scan [expr {$scan_flops > 0 && !$plain}] "$scan_flops scan flops, $plain plain flops outside the reset synchronizers"

set lengths {}
set problems {}
set stitched 0
for {set chain 0} {$chain < $tbn_scan_chains} {incr chain} {
    set want [expr {$chain < $tbn_scan_chains - 1 ? "gpu_clk" : "fab_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set flop [expr {$port eq "NULL" ? "" : [scan_flop_on [$port getNet]]}]
    set length 0
    set clocks {}
    set previous ""
    while {$flop ne "" && $length <= $scan_flops} {
        incr length
        dict set clocks [clock_root [$flop findITerm CLK]] 1
        set previous $flop
        set flop [scan_flop_on [[$flop findITerm QN] getNet]]
    }
    lappend lengths $length
    incr stitched $length
    if {!$length} { lappend problems "chain $chain empty"; continue }
    if {![reaches_port [[$previous findITerm QN] getNet] "scan_out\[$chain\]"]} { lappend problems "chain $chain does not reach scan_out\[$chain\]" }
    if {[dict keys $clocks] ne [list $want]} { lappend problems "chain $chain on [dict keys $clocks], not $want" }
    if {[string match *stage1* [file tail [$previous getName]]]} { lappend problems "chain $chain ends on synchronizer stage [$previous getName]" }
}
verdict scan_chains [expr {![llength $problems] && $stitched == $scan_flops}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "$tbn_scan_chains chains, 0 to [expr {$tbn_scan_chains - 2}] on gpu_clk and the last on fab_clk, $stitched of $scan_flops flops"}]
set gpu_lengths [lrange $lengths 0 end-1]
set spread [expr {[llength $gpu_lengths] ? [tcl::mathfunc::max {*}$gpu_lengths] - [tcl::mathfunc::min {*}$gpu_lengths] : -1}]
verdict scan_balance [expr {$spread >= 0 && $spread <= 2}] "gpu_clk chain lengths [lsort -integer -unique $gpu_lengths], fab_clk [lindex $lengths end]"

# Hand-off abstract

# Tell whether boxes cover the outline, one column between box edges at a time
proc covers {boxes width height} {
    set edges [lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]
    set xs [lsort -integer -unique [concat 0 $width {*}$edges]]
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        if {$x0 < 0 || $x1 > $width} continue
        set spans {}
        foreach box $boxes {
            lassign $box left bottom right top
            if {$left <= $x0 && $right >= $x1} { lappend spans [list $bottom $top] }
        }
        set reach 0
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] > $reach} { return 0 }
            set reach [expr {max($reach, [lindex $span 1])}]
        }
        if {$reach < $height} { return 0 }
    }
    return 1
}

# Read the abstract into a library of its own
if {[info exists ::env(TBN_CHECK_LEF)]} {
    set abstract_file $::env(TBN_CHECK_LEF)
    set abstract NULL
    set problem "is missing"
    if {[file readable $abstract_file]} {
        set known [[ord::get_db] getLibs]
        if {[catch { read_lef -library $abstract_file } message]} {
            set problem "is unreadable: $message"
        } else {
            set problem "holds no macro [$block getName]"
            foreach lib [[ord::get_db] getLibs] {
                if {$lib ni $known && [$lib findMaster [$block getName]] ne "NULL"} { set abstract [$lib findMaster [$block getName]] }
            }
        }
    }
    verdict lef_read [expr {$abstract ne "NULL"}] "$abstract_file [expr {$abstract ne "NULL" ? "holds macro [$block getName]" : $problem}]"
}
if {[info exists ::env(TBN_CHECK_LEF)] && $abstract ne "NULL"} {
    set width [$abstract getWidth]
    set height [$abstract getHeight]
    verdict lef_outline [expr {$width == [$die dx] && $height == [$die dy] && [$abstract getOrigin] eq {0 0} && [$abstract getType] eq "BLOCK"}] \
        "[um $width] by [um $height] um, origin [$abstract getOrigin], class [$abstract getType], the die [um [$die dx]] by [um [$die dy]] um"

    # Read the pins, in the abstract's own coordinates
    set shapes {}
    set directions {}
    set uses {}
    foreach mterm [$abstract getMTerms] {
        set name [$mterm getName]
        dict set directions $name [$mterm getIoType]
        dict set uses $name [$mterm getSigType]
        dict set shapes $name {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend shapes $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Judge the signal pins' edges and order as on the database
    foreach edge {north south} {
        set wrong {}
        set order_broken {}
        set last -1
        foreach name [set $edge] {
            if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
                lappend wrong "$name has [expr {[dict exists $shapes $name] ? [llength [dict get $shapes $name]] : 0}] shapes"
                continue
            }
            lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
            set on_edge [expr {$edge eq "north" ? $y1 == $height && $y0 >= 0 : $y0 == 0 && $y1 <= $height}]
            if {!$on_edge || $layer ne $tbn_pin_layer || $x0 < 0 || $x1 > $width} { lappend wrong "$name on $layer at ([um $x0], [um $y0])" }
            if {$x0 <= $last} { lappend order_broken $name }
            set last $x0
        }
        verdict lef_${edge}_pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 3] "; "] : "[llength [set $edge]] pins on $tbn_pin_layer at the $edge edge of the abstract"}]
        verdict lef_${edge}_order [expr {![llength $order_broken]}] [expr {[llength $order_broken] ? "out of order at [lrange $order_broken 0 3]" : "west to east as the plan lists them, bit 0 at the west"}]
    }

    # Compare every signal pin with the database
    set x_offset [$die xMin]
    set y_offset [$die yMin]
    set mismatched {}
    set signals 0
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} continue
        incr signals
        if {![dict exists $shapes $name]} {
            lappend mismatched "$name missing"
            continue
        }
        set expected {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend expected [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x_offset}] [expr {[$box yMin] - $y_offset}] \
                    [expr {[$box xMax] - $x_offset}] [expr {[$box yMax] - $y_offset}]]
            }
        }
        if {[lsort $expected] ne [lsort [dict get $shapes $name]]} { lappend mismatched "$name at [dict get $shapes $name], database $expected" }
        if {[dict get $directions $name] ne [$term getIoType]} { lappend mismatched "$name [dict get $directions $name], database [$term getIoType]" }
    }
    foreach name [dict keys $shapes] {
        if {[$block findBTerm $name] eq "NULL"} { lappend mismatched "$name not in the database" }
    }
    verdict lef_pin_shapes [expr {![llength $mismatched]}] [expr {[llength $mismatched] ? [join [lrange $mismatched 0 3] "; "] : "$signals signal pins with the database's shape and direction"}]

    # Supply pins: each one at an end of one of its net's M6 straps, and every strap end a pin
    set wrong {}
    set ports 0
    set ends 0
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] ni {POWER GROUND}} continue
        if {![dict exists $shapes $name]} {
            lappend wrong "$name missing"
            continue
        }
        if {[dict get $uses $name] ne [$term getSigType]} { lappend wrong "$name used as [dict get $uses $name]" }
        set straps {}
        foreach wire [[$term getNet] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDX] <= [$box getDY]} continue
                lappend straps [list [expr {[$box xMin] - $x_offset}] [expr {[$box yMin] - $y_offset}] [expr {[$box xMax] - $x_offset}] [expr {[$box yMax] - $y_offset}]]
            }
        }
        foreach shape [dict get $shapes $name] {
            lassign $shape layer x0 y0 x1 y1
            set found 0
            foreach strap $straps {
                lassign $strap left bottom right top
                if {$y0 == $bottom && $y1 == $top && (($x0 == 0 && $left == 0 && $x1 <= $right) || ($x1 == $width && $right == $width && $x0 >= $left))} { set found 1 }
            }
            if {$layer ne "M6" || !$found} { lappend wrong "$name on $layer at ([um $x0], [um $y0]) to ([um $x1], [um $y1])" }
            incr ports
        }
        foreach strap $straps {
            lassign $strap left bottom right top
            foreach side {west east} {
                if {$side eq "west" ? $left != 0 : $right != $width} continue
                incr ends
                set covered 0
                foreach shape [dict get $shapes $name] {
                    lassign $shape layer x0 y0 x1 y1
                    if {$layer eq "M6" && $y0 == $bottom && $y1 == $top && ($side eq "west" ? $x0 == 0 : $x1 == $width)} { set covered 1 }
                }
                if {!$covered} { lappend wrong "$name strap at y [um $bottom] has no pin at its $side end" }
            }
        }
    }
    verdict lef_supply_pins [expr {![llength $wrong] && $ports > 0}] [expr {[llength $wrong] ? [join [lrange $wrong 0 3] "; "] : "$ports supply pins on M6, one at each of the $ends strap ends on the west and east edges"}]

    # Obstructions over the whole outline on every routing layer
    set obstructions {}
    foreach box [$abstract getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set open {}
    foreach layer $routing {
        if {![dict exists $obstructions $layer] || ![covers [dict get $obstructions $layer] $width $height]} { lappend open $layer }
    }
    verdict lef_obstructions [expr {![llength $open]}] [expr {[llength $open] ? "not blocked over the whole outline: $open" : "$routing blocked over the whole outline"}]
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
