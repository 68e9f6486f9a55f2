# Flops on free-running clocks
# Usage: openroad -no_init -exit scripts/clock_gating.tcl, with TBN_DB naming the database and
# TBN_FREE_RUNNING naming the list of groups that may stay on a free-running clock.

set database [expr {[info exists ::env(TBN_DB)] ? $::env(TBN_DB) : "build/flow/synth.odb"}]
set list_file [expr {[info exists ::env(TBN_FREE_RUNNING)] ? $::env(TBN_FREE_RUNNING) : "tests/clock_gating/free_running.txt"}]
foreach file [list $database $list_file] {
    if {![file exists $file]} {
        puts "clock_gating: FAIL $file is missing"
        exit 1
    }
}
puts "clock_gating: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the allowed groups: a glob on the register's group name, the most flops, a reason
set groups {}
set line_number 0
set handle [open $list_file]
while {[gets $handle line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(\d+)\s+(\S.*)$} $line -> pattern limit reason]} {
        puts "clock_gating: FAIL $list_file line $line_number is not 'pattern count reason'"
        exit 1
    }
    lappend groups [list $pattern $limit $reason]
}
close $handle
if {[llength $groups] == 0} {
    puts "clock_gating: FAIL $list_file lists no group"
    exit 1
}

# Follow a clock pin up through buffers and inverters to a gate cell or a port
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "unconnected"
        }
        if {[llength [$net getBTerms]] > 0} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return "gate"
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return "cell $master"
        }
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            return "undriven"
        }
    }
    return "too deep"
}

# Name a register's group: its path with indices and the flop's own suffix removed
proc group_name {name} {
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    regsub -all {\$[^/]*$} $name {} name
    regsub {_reg$} $name {} name
    return $name
}

# Sort every flop by the source of its clock
set total 0
set gated 0
set free {}
set units {}
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    if {[string match ICG* [$master getName]]} {
        continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set clock_pin $iterm
        }
    }
    if {$clock_pin eq ""} {
        lappend other "[$inst getName] has no CLK pin"
        continue
    }
    incr total
    set unit [lindex [split [$inst getName] /] 0]
    if {![string match u_* $unit]} {
        set unit (top)
    }
    dict incr units "$unit total"
    set source [clock_source $clock_pin]
    if {$source eq "gate"} {
        incr gated
        dict incr units "$unit gated"
    } elseif {[string match "port *" $source]} {
        dict incr free [group_name [$inst getName]]
        dict incr units "$unit free"
    } else {
        lappend other "[$inst getName] clock from $source"
    }
}
if {$total == 0} {
    puts "clock_gating: FAIL no flops in $database"
    exit 1
}

# Flops by unit
set unit_names [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]]
puts [format "clock_gating: %-18s %7s %7s %7s" unit flops gated free]
foreach unit $unit_names {
    set count [expr {[dict exists $units "$unit total"] ? [dict get $units "$unit total"] : 0}]
    set on_gate [expr {[dict exists $units "$unit gated"] ? [dict get $units "$unit gated"] : 0}]
    set on_port [expr {[dict exists $units "$unit free"] ? [dict get $units "$unit free"] : 0}]
    puts [format "clock_gating: %-18s %7d %7d %7d" $unit $count $on_gate $on_port]
}
set free_total [expr {$total - $gated - [llength $other]}]
puts [format "clock_gating: %-18s %7d %7d %7d" total $total $gated $free_total]

# Match each free-running group to a listed pattern
set failures 0
foreach line $other {
    puts "clock_gating: FAIL $line"
    incr failures
}
set used {}
foreach name [lsort [dict keys $free]] {
    set count [dict get $free $name]
    set matched ""
    foreach group $groups {
        if {[string match [lindex $group 0] $name]} {
            set matched [lindex $group 0]
            break
        }
    }
    if {$matched eq ""} {
        puts [format "clock_gating: FAIL %5d free-running flops in %s, which is not listed" $count $name]
        incr failures
        continue
    }
    dict incr used $matched $count
}
foreach group $groups {
    lassign $group pattern limit reason
    set count [expr {[dict exists $used $pattern] ? [dict get $used $pattern] : 0}]
    if {$count > $limit} {
        puts [format "clock_gating: FAIL %5d free-running flops in %s, over the listed %d" $count $pattern $limit]
        incr failures
    } else {
        puts [format "clock_gating: listed %5d of %5d in %s (%s)" $count $limit $pattern $reason]
    }
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "clock_gating: %s %d of %d flops on free-running clocks, %d failures" $verdict $free_total $total $failures]
exit [expr {$failures == 0 ? 0 : 1}]
