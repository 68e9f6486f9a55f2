# Split the clock leaf nets whose clock pins switch too slowly

# Run 8's routed leaf nets in the clipper queue and the assembly stages reached 107 ps of
# clock-pin slew at TT, against sign-off's 60, where a leaf buffer drives sinks spread over
# 20 um or more of crowded rows. Each such net gets a second buffer of its driver's kind on
# the same parent net: the sinks are parted in two groups by location, the new buffer is
# placed at the second group's centre and the old one moves to the first's. Both buffers keep
# the parent's arrival, so the skew between the groups stays that of the leaf wires.
# Returns the instances that it created or moved, for legalization.
proc tbn_split_clock_leaves {limit} {
    set block [ord::get_db_block]
    set slow_nets {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        if {[get_property $pin slew_max] <= $limit} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ni $slow_nets} { lappend slow_nets $net }
    }
    puts "tbn: [llength $slow_nets] clock leaf nets with a clock pin over $limit ps"
    set touched {}
    set count 0
    foreach net $slow_nets {
        set name [$net getName]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {![string match BUF* [$master getName]] || [llength $loads] < 2} {
            puts "tbn: $name is left as it is: driven by [$master getName] with [llength $loads] loads"
            continue
        }
        set parent ""
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
        }
        set groups [tbn_two_groups $loads]
        if {[llength [lindex $groups 1]] == 0} {
            puts "tbn: $name is left as it is: its sinks share one place"
            continue
        }
        set new_net [odb::dbNet_create $block "clock_split_net_$count"]
        $new_net setSigType CLOCK
        set new_inst [odb::dbInst_create $block $master "clock_split_$count"]
        [$new_inst findITerm A] connect $parent
        [$new_inst findITerm Y] connect $new_net
        foreach iterm [lindex $groups 1] {
            $iterm disconnect
            $iterm connect $new_net
        }
        lassign [tbn_centre [lindex $groups 0]] x y
        $driver_inst setPlacementStatus PLACED
        $driver_inst setLocation $x $y
        lassign [tbn_centre [lindex $groups 1]] x y
        $new_inst setOrient R0
        $new_inst setLocation $x $y
        $new_inst setPlacementStatus PLACED
        puts "tbn: $name split into [llength [lindex $groups 0]] and [llength [lindex $groups 1]] sinks ([$new_inst getName])"
        lappend touched $driver_inst $new_inst
        incr count
    }
    return $touched
}

# The centre of a set of pins, in database units
proc tbn_centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $iterms]
    return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# Two groups of pins by location: seeded with the two pins farthest apart, then ten rounds
# of assigning each pin to the nearer centre
proc tbn_two_groups {iterms} {
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $iterm $x $y]
    }
    set best -1
    foreach a $points {
        foreach b $points {
            set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
            if {$d > $best} {
                set best $d
                set centres [list [lrange $a 1 2] [lrange $b 1 2]]
            }
        }
    }
    for {set round 0} {$round < 10} {incr round} {
        set groups {{} {}}
        foreach point $points {
            lassign $point iterm x y
            set d0 [expr {abs($x - [lindex $centres 0 0]) + abs($y - [lindex $centres 0 1])}]
            set d1 [expr {abs($x - [lindex $centres 1 0]) + abs($y - [lindex $centres 1 1])}]
            lset groups [expr {$d1 < $d0}] end+1 $iterm
        }
        if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} break
        set centres [list [tbn_centre [lindex $groups 0]] [tbn_centre [lindex $groups 1]]]
    }
    return $groups
}

# The slowest register clock pin, macros aside, as sign-off's clock check counts them
proc tbn_report_clock_slew {limit} {
    set worst 0
    set worst_pin ""
    set over 0
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $limit} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts "tbn: clock-pin slew [format %.1f $worst] ps at $worst_pin, $over pins over $limit ps"
}
