# Scan chain stitching

source flow/common.tcl
tbn_open global_place 0
set block [ord::get_db_block]

# Find the clock port behind a clock pin, through the clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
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

# Name the clock group of a flop: the clock gate or port that drives its clock net
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach port [$net getBTerms] { return [$port getName] }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [[$other getInst] getName] }
    }
    return ""
}

# Group the scan flops by clock; a synchronizer's first stage travels with its second stage.
# Each unit is {x y group flops}, at the location of its first flop.
set flops {gpu_clk {} fab_clk {}}
set partner {}
set prefixes {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} { error "tbn: [$inst getName] is clocked from '$root'" }
    dict lappend prefixes [file dirname [$inst getName]] $inst
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[dict exists $partner $inst]} continue
    if {[string match *stage1* [file tail $name]]} {
        set others [lsearch -all -inline -not -exact [dict get $prefixes [file dirname $name]] $inst]
        if {[llength $others] != 1} { error "tbn: synchronizer $name has [llength $others] second stages" }
        dict set partner [lindex $others 0] $inst
        set unit [list $inst [lindex $others 0]]
    } else {
        set unit [list $inst]
    }
    set location [[lindex $unit 0] getLocation]
    dict lappend flops [clock_root [$inst findITerm CLK]] [list {*}$location [clock_group $inst] $unit]
}
# Drop second stages that were listed before their first stage was seen
dict for {clock units} $flops {
    dict set flops $clock [lmap unit $units {
        if {[llength [lindex $unit 3]] == 1 && [dict exists $partner [lindex $unit 3 0]]} continue
        set unit
    }]
}

# Split units into compact regions of nearly equal flop count. Each cut runs across the longer
# side of its region, where the flops on either side match the chains that each side takes.
proc bisect {units count} {
    if {$count == 1} { return [list $units] }
    set xs [lmap unit $units { lindex $unit 0 }]
    set ys [lmap unit $units { lindex $unit 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $units]
    set first [expr {$count / 2}]
    set total [tcl::mathop::+ {*}[lmap unit $sorted { llength [lindex $unit 3] }]]
    set wanted [expr {double($total) * $first / $count}]
    set taken 0
    set cut 0
    foreach unit $sorted {
        set size [llength [lindex $unit 3]]
        if {$taken + $size / 2.0 > $wanted} break
        incr taken $size
        incr cut
    }
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [bisect [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Order the units of one chain from the one nearest its scan input. Each step takes the nearest
# unit left, where a change of clock group counts as longer by the penalty. Passes of 2-opt
# then reverse every stretch whose two new links cost less than the two that they replace.
proc link_cost {a b penalty} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) + ([lindex $a 2] eq [lindex $b 2] ? 0 : $penalty)}
}
proc order_chain {units x y penalty} {
    set left $units
    set order {}
    set here [list $x $y ""]
    while {[llength $left]} {
        set best 0
        set best_cost ""
        set index 0
        foreach unit $left {
            set cost [link_cost $here $unit $penalty]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        set here [lindex $left $best]
        lappend order $here
        set left [lreplace $left $best $best]
    }

    # Improve with 2-opt on the unit locations
    set count [llength $order]
    set xs [lmap unit $order { lindex $unit 0 }]
    set ys [lmap unit $order { lindex $unit 1 }]
    set groups [lmap unit $order { lindex $unit 2 }]
    set links [lmap a [lrange $order 0 end-1] b [lrange $order 1 end] { link_cost $a $b $penalty }]
    lappend links 0
    set improved 1
    for {set pass 0} {$pass < 4 && $improved} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set ax [lindex $xs $i]
            set ay [lindex $ys $i]
            set ag [lindex $groups $i]
            set next [expr {$i + 1}]
            set bx [lindex $xs $next]
            set by [lindex $ys $next]
            set bg [lindex $groups $next]
            set ab [lindex $links $i]
            set j [expr {$i + 1}]
            foreach cx [lrange $xs $i+2 end] cy [lrange $ys $i+2 end] cg [lrange $groups $i+2 end] \
                ce [lrange $links $i+2 end] ex [lrange $xs $i+3 end] ey [lrange $ys $i+3 end] eg [lrange $groups $i+3 end] {
                incr j
                set ac [expr {abs($ax - $cx) + abs($ay - $cy) + ($ag eq $cg ? 0 : $penalty)}]
                set be [expr {$ex eq "" ? 0 : abs($bx - $ex) + abs($by - $ey) + ($bg eq $eg ? 0 : $penalty)}]
                if {$ac + $be >= $ab + $ce} continue

                # Reverse the stretch from b to c, and look again from a
                foreach name {order xs ys groups} {
                    set $name [lreplace [set $name] $next $j {*}[lreverse [lrange [set $name] $next $j]]]
                }
                set links [lreplace $links $i $j $ac {*}[lreverse [lrange $links $next $j-1]] $be]
                set improved 1
                incr i -1
                break
            }
        }
    }
    return [concat {*}[lmap unit $order { lindex $unit 3 }]]
}

# Give the gpu_clk regions to chains 0 to 14 from west to east as seen from the scan pins, and
# order each chain by placement
set units_per_micron [$block getDbUnitsPerMicron]
set penalty [expr {round($tbn_scan_group_penalty * $units_per_micron)}]
set pins [lmap index {0 15} { [[$block findBTerm "scan_in\[$index\]"] getBBox] xMin }]
set pin_x [expr {([lindex $pins 0] + [lindex $pins 1]) / 2}]
set pin_y [[[$block findBTerm "scan_in\[0\]"] getBBox] yMin]
set regions {}
foreach region [bisect [dict get $flops gpu_clk] [expr {$tbn_scan_chains - 1}]] {
    set x [expr {[tcl::mathop::+ {*}[lmap unit $region { lindex $unit 0 }]] / double([llength $region])}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $region { lindex $unit 1 }]] / double([llength $region])}]
    lappend regions [list [expr {atan2($y - $pin_y, $x - $pin_x)}] $region]
}
set regions [lmap entry [lsort -real -decreasing -index 0 $regions] { lindex $entry 1 }]
lappend regions [dict get $flops fab_clk]
set chains {}
set index 0
foreach region $regions {
    set bbox [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend chains [order_chain $region [$bbox xMin] [$bbox yMin] $penalty]
    incr index
}

# Check the ends: no chain ends on a synchronizer's first stage
foreach chain $chains {
    if {[string match *stage1* [file tail [[lindex $chain end] getName]]]} {
        error "tbn: a chain ends on the synchronizer stage [[lindex $chain end] getName]"
    }
}

# Connect scan_in, the chain and scan_out; the RTL ties scan_out low until then
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}
set index 0
foreach chain $chains {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach flop $chain {
        set shift [$flop findITerm SI]
        $shift disconnect
        $shift connect $net
        set net [net_of [$flop findITerm QN]]
    }
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach other [$tied getITerms] { if {![$other isOutputSignal]} { incr loads } }
        if {!$loads} {
            foreach other [$tied getITerms] { odb::dbInst_destroy [$other getInst] }
            odb::dbNet_destroy $tied
        }
    }
    set clock [expr {$index < $tbn_scan_chains - 1 ? "gpu_clk" : "fab_clk"}]
    puts "tbn: chain $index on $clock: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}

# Report the links between flops, and those that change clock group or top-level unit
set total 0
set longest 0
set longest_link ""
set group_changes 0
set unit_changes 0
set links 0
foreach chain $chains {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        lassign [$from getLocation] x0 y0
        lassign [$to getLocation] x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units_per_micron)}]
        set total [expr {$total + $length}]
        if {$length > $longest} {
            set longest $length
            set longest_link "[$from getName] to [$to getName]"
        }
        if {[clock_group $from] ne [clock_group $to]} { incr group_changes }
        if {[lindex [split [$from getName] /] 0] ne [lindex [split [$to getName] /] 0]} { incr unit_changes }
        incr links
    }
}
puts [format "tbn: %d scan links, %.0f um in all, longest %.1f um (%s)" $links $total $longest $longest_link]
puts "tbn: $group_changes links change clock group, $unit_changes change top-level unit"
tbn_save scan_stitch
