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

# Group the scan flops by clock; a synchronizer's first stage travels with its second stage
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
    dict lappend flops [clock_root [$inst findITerm CLK]] [list {*}$location $unit]
}
# Drop second stages that were listed before their first stage was seen
dict for {clock units} $flops {
    dict set flops $clock [lmap unit $units {
        if {[llength [lindex $unit 2]] == 1 && [dict exists $partner [lindex $unit 2 0]]} continue
        set unit
    }]
}

# Order each domain in a serpentine over horizontal strips
set strip [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
proc serpentine {units strip} {
    set rows {}
    foreach unit $units {
        dict lappend rows [expr {[lindex $unit 1] / $strip}] $unit
    }
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {$row % 2} { set sorted [lreverse $sorted] }
        foreach unit $sorted { lappend order {*}[lindex $unit 2] }
    }
    return $order
}

# Split into chains of nearly equal length, never between the two stages of a synchronizer
proc split_chains {order count partner} {
    set chains {}
    set total [llength $order]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {round(double($total) * ($chain + 1) / $count)}]
        if {$end < $total && [dict exists $partner [lindex $order $end]]} { incr end }
        lappend chains [lrange $order $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

set chains [split_chains [serpentine [dict get $flops gpu_clk] $strip] [expr {$tbn_scan_chains - 1}] $partner]
lappend chains [serpentine [dict get $flops fab_clk] $strip]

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
tbn_save scan_stitch
