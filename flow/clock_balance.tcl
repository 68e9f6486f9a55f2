# Clock tree balancing

# Return the pin that sets a sink's group and the clock port above it. The group pin is the
# CLK pin of the nearest clock gate above the sink, or else the input of its leaf buffer.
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
            if {$group eq "" || [string match BUF* [[[$group getInst] getMaster] getName]]} {
                set group [$driver findITerm CLK]
            }
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            if {$group eq ""} { set group [$driver findITerm A] }
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return [list $group ""]
}

proc tbn_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc tbn_arrival {iterm} {
    return [get_property [get_pins [tbn_pin_name $iterm]] arrival_max_rise]
}

# Bring every group of sinks on the clock up to the target arrival
proc tbn_balance_clock {clock pass {target ""}} {
    global tbn_balance_tolerance tbn_balance_buffer tbn_balance_step tbn_balance_percentile
    set block [ord::get_db_block]

    # Group the registers' and macros' clock pins
    set groups {}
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

    # Delay each group that is early by more than the tolerance with buffers beside its pin
    set buffers 0
    set delayed 0
    dict for {group arrivals} $groups {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set early [expr {$target - $mean}]
        if {$early < $tbn_balance_tolerance} continue
        set count [expr {min(int($early / $tbn_balance_step + 0.5), 8)}]
        if {!$count} continue
        lassign [$group getAvgXY] found x y
        set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $tbn_balance_buffer -net [get_nets [[$group getNet] getName]] \
                -load_pins [get_pins [tbn_pin_name $group]] -location $location \
                -buffer_name clock_balance_${pass}_$buffers -net_name clock_balance_net_${pass}_$buffers
            incr buffers
        }
        incr delayed
        puts [format "tbn: %s mean %.1f ps, %d sinks, %d buffers" [tbn_pin_name $group] $mean [llength $arrivals] $count]
    }
    puts "tbn: balance pass $pass delayed $delayed groups with $buffers buffers"
    return $target
}
