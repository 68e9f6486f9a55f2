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
# also drives the tree below it, the sink's net itself. At the leaf level the leaf buffer is
# the group below a gate too.
proc tbn_sink_group {iterm {level gate}} {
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
            if {$group eq "" || ([lindex $group 0] ne "gate" && $level eq "gate")} {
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

# The rising arrival at a pin, midway between early and late, as the clock tree check counts it
proc tbn_arrival {iterm} {
    set pin [get_pins [tbn_pin_name $iterm]]
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Group the registers' and macros' clock pins on a clock, and return {groups sinks}: each
# group's arrivals and its pins
proc tbn_clock_groups {clock {level gate}} {
    set block [ord::get_db_block]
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
            lassign [tbn_sink_group $iterm $level] group root
            if {$root ne $clock || $group eq ""} continue
            dict lappend groups $group [tbn_arrival $iterm]
            dict lappend sinks $group $iterm
        }
    }
    return [list $groups $sinks]
}

# Return the mean arrival of a clock's groups at the given percentile of the groups
proc tbn_group_percentile {clock percentile} {
    lassign [tbn_clock_groups $clock] groups
    set means [lsort -real [lmap {group arrivals} $groups { expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]} }]]
    return [lindex $means [expr {min(int([llength $means] * $percentile / 100.0), [llength $means] - 1)}]]
}

# Report a clock's arrivals at its register and macro clock pins
proc tbn_report_clock {clock} {
    lassign [tbn_clock_groups $clock] groups
    set times [lsort -real [concat {*}[dict values $groups]]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "tbn: %s at %d register and macro clock pins from %.1f to %.1f ps, skew %.1f ps, mean %.1f ps" \
        $clock [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] $mean]
}

# Bring every group of sinks on the clock up to the target arrival
proc tbn_balance_clock {clock pass target {level gate}} {
    global tbn_balance_tolerance tbn_balance_buffer tbn_balance_driver tbn_balance_step

    lassign [tbn_clock_groups $clock $level] groups sinks
    puts [format "tbn: balance pass %d at the %s level, %d groups on %s, target %.1f ps" $pass $level [dict size $groups] $clock $target]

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
}

# Take every macro clock pin off its net, and return each pin with the net that it came from.
# The net stays: where the RTL gates a macro's clock, it is the gate's output, and the pin goes
# back behind that gate.
proc tbn_detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
            lappend detached $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
    puts "tbn: [expr {[llength $detached] / 2}] macro clock pins taken off the clock for the tree builder"
    return $detached
}

# Return the clock port above a buffer's input through buffers only, or nothing below a gate
proc tbn_buffer_root {inst} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Return the number of buffers above a buffer, up to its clock pin
proc tbn_tree_level {inst} {
    set level 0
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]] && $level < 40} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        incr level
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return $level
}

# Return the buffers of a clock's tree above every gate, each as {x y output arrival}, from
# the given level down. The upper levels' nets span the die, and a feed there slows them.
proc tbn_tree_drivers {clock} {
    global tbn_clock_feed_level
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        if {[tbn_buffer_root $inst] ne $clock || [tbn_tree_level $inst] < $tbn_clock_feed_level} continue
        lassign [$output getAvgXY] found x y
        lappend drivers [list $x $y $output [tbn_arrival $output]]
    }
    return $drivers
}

# Choose a driver for a pin among those that arrive by the given time: with a reach, the latest
# within it that feeds fewer than the limit of new buffers, or else the nearest. Returns
# {distance x y output arrival}, or nothing.
proc tbn_choose_driver {drivers x y latest {reach ""} {uses {}} {limit 0}} {
    set best ""
    set nearest ""
    foreach driver $drivers {
        lassign $driver dx dy output arrival
        if {$arrival > $latest} continue
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance {*}$driver] }
        if {$reach eq "" || $distance > $reach} continue
        if {$limit && [dict exists $uses $output] && [dict get $uses $output] >= $limit} continue
        if {$best eq "" || $arrival > [lindex $best 4]} { set best [list $distance {*}$driver] }
    }
    return [expr {$best ne "" || $reach ne "" ? $best : $nearest}]
}

# Create a clock buffer at a location, fed from a driver's net, and return its output net. The
# name takes a number that is new in the session.
proc tbn_clock_buffer {cell prefix input x y} {
    set block [ord::get_db_block]
    set name ${prefix}_[incr ::tbn_clock_buffer_count]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# Remove the buffers left driving nothing, up the tree
proc tbn_remove_idle_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Return the clock gate that drives a net, or nothing
proc tbn_gate_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Choose the latest buffer of the clock's tree within reach, above every gate, that arrives by
# the given time, or else the nearest such buffer
proc tbn_macro_feed {drivers x y latest clock} {
    global tbn_clock_macro_reach
    set best [tbn_choose_driver $drivers $x $y $latest [expr {$tbn_clock_macro_reach * 1000}]]
    if {$best eq ""} { set best [tbn_choose_driver $drivers $x $y $latest] }
    if {$best eq ""} { error "tbn: no buffer on $clock arrives before $latest ps" }
    return $best
}

# Give each macro clock pin a clock buffer of its own beside it. A macro clock pin is 25 fF, too
# much for a leaf net to take, and one buffer for the two pins of a register file gave them
# 62 ps of slew. Where the RTL gates the macro's clock, the buffer hangs on the gate's output,
# as the RTL has it, and the gate's clock pin gets a buffer of its own beside the gate; that
# buffer, or the macro's own buffer of an ungated pin, is fed from the latest buffer of the
# clock's tree within reach, above every gate, that arrives early enough for the balancing to
# bring the pin to the target, or else from the nearest such buffer.
proc tbn_attach_macro_clocks {detached clock target} {
    global tbn_clock_macro_buffer tbn_clock_macro_delay tbn_clock_gate_delay
    set drivers [tbn_tree_drivers $clock]
    set fed {}
    foreach {iterm old_net} $detached {
        lassign [$iterm getAvgXY] found x y
        set gate [tbn_gate_of $old_net]
        if {$gate eq ""} {
            lassign [tbn_macro_feed $drivers $x $y [expr {$target - $tbn_clock_macro_delay}] $clock] \
                distance bx by output arrival
            set input [$output getNet]
            set via ""
        } else {
            set gate_clock [$gate findITerm CLK]
            if {![dict exists $fed [$gate getName]]} {
                lassign [$gate_clock getAvgXY] found gx gy
                set latest [expr {$target - $tbn_clock_macro_delay - $tbn_clock_gate_delay}]
                lassign [tbn_macro_feed $drivers $gx $gy $latest $clock] distance bx by output arrival
                set leaf [$gate_clock getNet]
                $gate_clock disconnect
                $gate_clock connect [tbn_clock_buffer $tbn_clock_macro_buffer clock_gate_feed [$output getNet] $gx $gy]
                if {$leaf ne "NULL"} { tbn_remove_idle_buffers $leaf }
                dict set fed [$gate getName] [list $distance $output $arrival]
            }
            lassign [dict get $fed [$gate getName]] distance output arrival
            set input $old_net
            set via " behind [$gate getName]"
        }
        set net [tbn_clock_buffer $tbn_clock_macro_buffer clock_macro $input $x $y]
        $iterm connect $net
        puts [format "tbn: %s clocked through %s%s from %s, %.1f um away, at %.1f ps" [tbn_pin_name $iterm] \
            [[[$net getFirstOutput] getInst] getName] $via [tbn_pin_name $output] [expr {$distance / 1000.0}] $arrival]
    }
}

# Feed each gate or leaf group that arrives later than the target from an earlier net. A new
# buffer beside the latest tree buffer within reach that arrives early enough drives the
# group's pin, so that the upper net takes only a short stub, and no tree buffer feeds more
# groups than the limit, since every feed slows the net that it hangs on. The builder puts the
# gates at the leaves of a tree of their own, and a gate above 418 registers then ends 150 ps
# behind its own clock pin.
proc tbn_feed_late_groups {clock target} {
    global tbn_balance_tolerance tbn_clock_feed_buffer tbn_clock_feed_delay tbn_clock_feed_reach tbn_clock_feed_limit
    lassign [tbn_clock_groups $clock] groups
    set drivers [tbn_tree_drivers $clock]
    set reach [expr {$tbn_clock_feed_reach * 1000}]
    set uses {}
    set old {}
    set fed 0
    set left 0
    dict for {group arrivals} $groups {
        lassign $group kind handle
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$mean <= $target + $tbn_balance_tolerance} continue
        if {$kind eq "net"} {
            incr left
            continue
        }
        set below [expr {$mean - [tbn_arrival $handle]}]
        lassign [$handle getAvgXY] found x y
        set best [tbn_choose_driver $drivers $x $y [expr {$target - $below - $tbn_clock_feed_delay}] $reach $uses $tbn_clock_feed_limit]
        if {$best eq ""} {
            incr left
            continue
        }
        lassign $best distance bx by output arrival
        dict incr uses $output
        lappend old [[$handle getNet] getName]
        set net [tbn_clock_buffer $tbn_clock_feed_buffer clock_feed [$output getNet] $bx $by]
        $handle disconnect
        $handle connect $net
        puts [format "tbn: %s group %s, mean %.1f ps, fed from %s at %.1f ps, %.1f um away" $kind \
            [tbn_pin_name $handle] $mean [tbn_pin_name $output] $arrival [expr {$distance / 1000.0}]]
        incr fed
    }
    foreach name [lsort -unique $old] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} { tbn_remove_idle_buffers $net }
    }
    puts "tbn: $fed late groups fed from earlier nets, $left left late"
}

# Shorten the chains of the builder's delay buffers on a clock to their first buffer, and
# connect the loads of the others to it. The builder puts the chains between the gate tree and
# the register tree. The first buffer of each chain stays, since it also serves as a repeater
# on the nets of the gate tree, whose trunks reached 138 ps without them in a trial.
proc tbn_remove_delay_buffers {clock} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *delaybuf_* [$inst getName]] || [tbn_buffer_root $inst] ne $clock} continue
        set input [[$inst findITerm A] getNet]
        set loads [lmap iterm [$input getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match *delaybuf_* [$driver getName]] || [llength $loads] != 1} continue
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    puts "tbn: $removed delay buffers of the builder removed on $clock"
}

# Repair each clock net whose pins are slower than the limit. A copy of the buffer that drives
# it takes the farther half of the loads: at the centre of that half on a leaf net, and beside
# the buffer on a trunk, where a stub to the far half would slow the net above (the roots
# reached 112 ps in a trial). A slow clock gate gets a buffer of its own beside it, which takes
# every load. A root beside a gate is first upsized, and then split behind a buffer of the
# gate's own, since a copy on the gate's output would load the gate. The buffers at the clock
# pins are left alone.
proc tbn_split_slow_clock_nets {limit} {
    global tbn_clock_gate_buffer tbn_clock_root_buffer tbn_clock_repeater_distance
    set block [ord::get_db_block]
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        set worst 0
        foreach iterm [$net getITerms] {
            set slew [get_property [get_pins [tbn_pin_name $iterm]] slew_max]
            if {$slew > $worst} { set worst $slew }
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$worst > $limit && $driver ne ""} { lappend slow [list $net $driver $loads] }
    }
    set split 0
    set buffered 0
    set sized 0
    set repeated 0
    foreach entry $slow {
        lassign $entry net driver loads
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        if {[string match ICG* $master]} {
            if {[llength $loads] == 1 && [string match clock_gate_buffer_* [[[lindex $loads 0] getInst] getName]]} continue
            set new [tbn_clock_buffer $tbn_clock_gate_buffer clock_gate_buffer $net $x $y]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $new
            }
            incr buffered
            continue
        }
        if {[string match BUF* $master] && [llength $loads] == 1} {
            set load [lindex $loads 0]
            lassign [$load getAvgXY] found load_x load_y
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 1000.0}]
            if {$distance < $tbn_clock_repeater_distance} continue

            # Halve a long wire to one load with a repeater, since the strongest buffer
            # still switched 111 um of it in 93 ps once routed (run 17)
            set repeater [tbn_clock_buffer $master clock_repeater $net \
                [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]]
            $load disconnect
            $load connect $repeater
            incr repeated
            continue
        }
        if {![string match BUF* $master] || [llength $loads] < 2} continue
        set input [[$inst findITerm A] getNet]
        if {[llength [$input getBTerms]]} continue
        set parent ""
        foreach other [$input getITerms] {
            if {[$other isOutputSignal]} { set parent [[[$other getInst] getMaster] getName] }
        }
        if {[string match ICG* $parent] && $master ne $tbn_clock_root_buffer} {
            $inst swapMaster [[ord::get_db] findMaster $tbn_clock_root_buffer]
            incr sized
            continue
        }
        set groups [tbn_two_groups $loads]
        if {![llength [lindex $groups 1]]} continue
        set far [tbn_leaf_net $net]
        if {[string match ICG* $parent]} {
            set gate [[[$input getFirstOutput] getInst] getLocation]
            set input [tbn_clock_buffer $tbn_clock_gate_buffer clock_gate_buffer $input {*}$gate]
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $input
            incr buffered
            set far 1
        }
        if {$far} { lassign [tbn_centre [lindex $groups 1]] x y }
        set new [tbn_clock_buffer $master clock_slew $input $x $y]
        foreach iterm [lindex $groups 1] {
            $iterm disconnect
            $iterm connect $new
        }
        incr split
    }
    puts "tbn: $split clock nets split, $buffered gate outputs buffered, $sized roots below gates upsized and $repeated long wires repeated for slew over $limit ps"
    return [expr {$split + $buffered + $sized + $repeated}]
}

# Put a strong buffer at each clock port for each root of the tree, with repeaters on the way
# to a distant root. The port's driving cell is a BUFx4, and the wire from the pin at the die
# edge to the roots gave 66 to 86 ps of slew there, and 75 ps from one buffer to a root 115 um
# away.
proc tbn_buffer_clock_ports {cell} {
    global tbn_clock_repeater_distance
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            set net [$port getNet]
            set box [$port getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set roots [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            foreach iterm $roots {
                lassign [$iterm getAvgXY] found rx ry
                set new [tbn_clock_buffer $cell clock_port_[$port getName] $net $x $y]
                set steps [expr {int((abs($rx - $x) + abs($ry - $y)) / ($tbn_clock_repeater_distance * 1000.0))}]
                for {set step 1} {$step <= $steps} {incr step} {
                    set fraction [expr {double($step) / ($steps + 1)}]
                    set new [tbn_clock_buffer $cell clock_port_[$port getName] $new \
                        [expr {round($x + ($rx - $x) * $fraction)}] [expr {round($y + ($ry - $y) * $fraction)}]]
                }
                $iterm disconnect
                $iterm connect $new
            }
            puts "tbn: [$port getName] drives [llength $roots] tree roots, each through buffers of its own"
        }
    }
}

# Move the root buffer of each gate's own tree beside the gate, as the gate buffer's kind. The
# builder puts a BUFx12f at the centre of the gate's registers, up to 44 um from the gate,
# whose output is weak and switched in 60 ps into two BUFx12f inputs (2.3 fF each). A root that
# drives registers itself stays at their centre.
proc tbn_roots_beside_gates {} {
    global tbn_clock_gate_buffer
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} continue
        set root [[lindex $loads 0] getInst]
        if {![string match BUF* [[$root getMaster] getName]]} continue
        set output [[$root findITerm Y] getNet]
        if {$output eq "NULL" || [tbn_leaf_net $output]} continue
        lassign [$inst getLocation] x y
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        if {[[$root getMaster] getName] ne $tbn_clock_gate_buffer} { $root swapMaster [[ord::get_db] findMaster $tbn_clock_gate_buffer] }
        incr moved
    }
    puts "tbn: $moved roots of the gates' own trees moved beside their gates"
}

# Upsize each clock buffer one step, up to the strongest, while a pin of its net or its own
# input is over the limit, and report what is left
proc tbn_repair_clock_slew {limit} {
    global tbn_clock_buffers
    set block [ord::get_db_block]
    set sized 0
    set left {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst 0
        foreach iterm [$net getITerms] {
            set slew [get_property [get_pins [tbn_pin_name $iterm]] slew_max]
            if {$slew > $worst} { set worst $slew }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$worst <= $limit} continue
        set name [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
        set step [lsearch -exact $tbn_clock_buffers $name]
        if {$step < 0 || $step == [llength $tbn_clock_buffers] - 1} {
            lappend left [format "%s %.1f ps (%s)" [$net getName] $worst [expr {$name eq "" ? "port" : $name}]]
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster [lindex $tbn_clock_buffers $step+1]]
        incr sized
    }
    puts "tbn: $sized clock buffers upsized for slew over $limit ps, [llength $left] nets left over"
    foreach entry [lrange $left 0 19] { puts "tbn:   $entry" }
    return $sized
}
