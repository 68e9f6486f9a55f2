# Clock tree balancing

# Tell whether a clock net drives sinks only, and no buffer, inverter or clock gate
proc tbn_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

# Return a sink's group and the clock port above it. A group is the CLK pin of the nearest
# clock gate above the sink, or else the input pin of its leaf buffer, or, where that buffer
# also drives the tree below it, the sink's net itself.
proc tbn_sink_group {iterm} {
    set net [$iterm getNet]
    set group ""
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { return [list $group [$port getName]] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            if {$group eq "" || [lindex $group 0] ne "gate"} {
                set group [list gate [$driver findITerm CLK]]
            }
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            if {$group eq ""} {
                set group [expr {[tbn_leaf_net $net] ? [list leaf [$driver findITerm A]] : [list net $net]}]
            }
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return [list $group ""]
}

# Remove up to count balance buffers that drive a group's pin, last inserted first, and
# return how many were removed. A net group's handle is a net, whose driver is looked at.
proc tbn_unbalance {handle count} {
    global tbn_balance_buffer
    set taken 0
    while {$taken < $count} {
        set net [expr {[string match *dbNet* $handle] ? $handle : [$handle getNet]}]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match clock_balance_* [$driver getName]]
            || [[$driver getMaster] getName] ne $tbn_balance_buffer} break
        set input [[$driver findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $driver} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {[string match *dbNet* $handle]} { set handle $input }
        incr taken
    }
    return $taken
}

# Move each leaf buffer to the centre of its sinks. The tree builder leaves a leaf buffer at
# its branch point, up to 25 um from its cluster in run 7, and the leaf nets are routed on
# M2 and M3, whose resistance then gave clock pins up to 160 ps of slew at TT. The longer
# net above the buffer is routed on M4 to M7.
proc tbn_center_leaf_buffers {{threshold 2.0}} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {$driver eq "" || [llength $xs] < 2 || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {![tbn_leaf_net $net]} continue
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set master [$driver getMaster]
        lassign [$driver getLocation] x0 y0
        set dx [expr {$x0 + [$master getWidth] / 2 - $cx}]
        set dy [expr {$y0 + [$master getHeight] / 2 - $cy}]
        if {hypot($dx, $dy) < $threshold * 1000} continue
        $driver setLocation [expr {int($cx - [$master getWidth] / 2)}] [expr {int($cy - [$master getHeight] / 2)}]
        $driver setPlacementStatus PLACED
        incr moved
    }
    puts "tbn: moved $moved leaf buffers to the centre of their sinks"
}

proc tbn_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc tbn_arrival {iterm} {
    return [get_property [get_pins [tbn_pin_name $iterm]] arrival_max_rise]
}

# Bring every group of sinks on the clock up to the target arrival
proc tbn_balance_clock {clock pass {target ""}} {
    global tbn_balance_tolerance tbn_balance_buffer tbn_balance_driver tbn_balance_step tbn_balance_percentile
    set block [ord::get_db_block]

    # Group the registers' and macros' clock pins
    set groups {}
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set pins [lmap iterm [$inst getITerms] { expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]} }]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set pins [list [$inst findITerm CLK]]
        } else {
            continue
        }
        foreach iterm $pins {
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lassign [tbn_sink_group $iterm] group root
            if {$root ne $clock || $group eq ""} continue
            dict lappend groups $group [tbn_arrival $iterm]
            dict lappend sinks $group $iterm
        }
    }

    # Take the target from the late end of the sinks, so that only delays are added. Moving a
    # late group up the tree loads the upper nets, which are sized for a fanout of two, and
    # makes every group below them later.
    if {$target eq ""} {
        set all [lsort -real [concat {*}[dict values $groups]]]
        set target [lindex $all [expr {int([llength $all] * $tbn_balance_percentile / 100.0)}]]
    }
    puts [format "tbn: balance pass %d, %d groups on %s, target %.1f ps" $pass [dict size $groups] $clock $target]

    # Delay each group that is early by more than the tolerance with buffers beside its pin,
    # and take balance buffers off a group that an earlier pass made late
    set buffers 0
    set delayed 0
    set removed 0
    set late {}
    dict for {group arrivals} $groups {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set early [expr {$target - $mean}]
        if {$early <= -$tbn_balance_tolerance} {
            dict set late $group [expr {int(-$early / $tbn_balance_step + 0.5)}]
            continue
        }
        if {$early < $tbn_balance_tolerance} continue
        set count [expr {min(int($early / $tbn_balance_step + 0.5), 8)}]
        if {!$count} continue
        lassign $group kind handle

        # Give the sinks of a net that also feeds the tree a driver of their own first
        if {$kind eq "net"} {
            set loads [lmap iterm [dict get $sinks $group] { get_pins [tbn_pin_name $iterm] }]
            lassign [[lindex [dict get $sinks $group] 0] getAvgXY] found x y
            insert_buffer -buffer_cell $tbn_balance_driver -net [get_nets [$handle getName]] -load_pins $loads \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name clock_balance_${pass}_$buffers -net_name clock_balance_net_${pass}_$buffers
            foreach other [[[lindex [dict get $sinks $group] 0] getNet] getITerms] {
                if {[$other isOutputSignal]} { set handle [[$other getInst] findITerm A] }
            }
            incr buffers
            incr count -1
        }

        lassign [$handle getAvgXY] found x y
        set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $tbn_balance_buffer -net [get_nets [[$handle getNet] getName]] \
                -load_pins [get_pins [tbn_pin_name $handle]] -location $location \
                -buffer_name clock_balance_${pass}_$buffers -net_name clock_balance_net_${pass}_$buffers
            incr buffers
        }
        incr delayed
        puts [format "tbn: %s group %s, mean %.1f ps, %d sinks, delayed by %d buffers" $kind \
            [expr {$kind eq "net" ? [[lindex $group 1] getName] : [tbn_pin_name [lindex $group 1]]}] $mean [llength $arrivals] \
            [expr {$kind eq "net" ? $count + 1 : $count}]]
    }

    # Remove buffers last: the timer does not follow database edits until the parasitics are
    # estimated again, and insert_buffer above needs it to
    dict for {group count} $late {
        set name [expr {[lindex $group 0] eq "net" ? [[lindex $group 1] getName] : [tbn_pin_name [lindex $group 1]]}]
        set taken [tbn_unbalance [lindex $group 1] $count]
        if {$taken} {
            incr removed $taken
            puts "tbn: group $name, $taken balance buffers removed"
        }
    }
    puts "tbn: balance pass $pass delayed $delayed groups with $buffers buffers, removed $removed"
    return $target
}
