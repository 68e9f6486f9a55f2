# Clock tree check

# Run from the project root: TBN_MODE=func TBN_CORNER=slow openroad -no_init -exit scripts/clock_tree_check.tcl
# TBN_CHECK_DB and TBN_SPEF name the database and its parasitics, the final ones by default.
# TBN_SPEF=placement estimates the parasitics of a tree-stage database from its placement.

set ::clock_tree_built 1
source flow/common.tcl
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set database [setting TBN_CHECK_DB $tbn_build/final/tbn_final.odb]
set parasitics [setting TBN_SPEF $tbn_build/route_shift.spef]
set mode [setting TBN_MODE func]
set corner [setting TBN_CORNER slow]
set sdc [setting TBN_SDC constraints/tbn_$mode.sdc]
set label "$mode $corner"

set passed 0
set failed 0
proc verdict {ok text} {
    global passed failed label
    incr [expr {$ok ? "passed" : "failed"}]
    puts "clock_tree_check: [expr {$ok ? "PASS" : "FAIL"}] $label $text"
}
proc give_up {text} {
    puts "clock_tree_check: FAIL $::label $text"
    exit 1
}

# Check the inputs
if {![dict exists {slow SS typical TT fast FF} $corner]} { give_up "corner '$corner' is not slow, typical or fast" }
if {$mode ni {func shift}} { give_up "mode '$mode' is not func or shift" }
foreach file [list $database $sdc] {
    if {![file readable $file]} { give_up "$file is missing" }
}
if {$parasitics ne "placement" && ![file readable $parasitics]} { give_up "parasitics $parasitics are missing" }
puts "clock_tree_check: $label reads $database, $sdc and [expr {$parasitics eq "placement" ? "placement parasitics" : $parasitics}]"

# Load the corner's libraries, the database and the mode
if {[catch { tbn_libraries [dict get {slow SS typical TT fast FF} $corner] } libraries]} {
    give_up "no Liberty for the $corner corner: $libraries"
}
foreach file $libraries {
    if {[catch { read_liberty $file } message]} { give_up "Liberty $file unread: $message" }
}
if {[catch { read_db $database } message]} { give_up "database unread: $message" }
if {[catch { read_sdc $sdc } message]} { give_up "constraints $sdc unread: $message" }
if {![llength [all_clocks]]} { give_up "$sdc defines no clock" }

# Load the parasitics and annotate every clock net
if {$parasitics eq "placement"} {
    set ::env(MIN_ROUTING_LAYER) M2
    set ::env(MAX_ROUTING_LAYER) M7
    set ::env(MIN_CLK_ROUTING_LAYER) M4
    source $tbn_platform/setRC.tcl
    tbn_clock_wire
    estimate_parasitics -placement
} elseif {[catch { read_spef $parasitics } message]} {
    give_up "parasitics $parasitics unread: $message"
}
set_propagated_clock [all_clocks]

# Time the design
report_worst_slack -max

# Read the clock-path transition limits as the timer holds them
file mkdir $tbn_build/reports
set written $tbn_build/reports/clock_tree_check_[pid].sdc
write_sdc $written
set limits {}
set stream [open $written]
foreach line [split [read $stream] \n] {
    if {![regexp {^set_max_transition\s.*-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value names]} continue
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} { dict set limits $name $value }
    }
}
close $stream
file delete $written

# Walk each clock's tree from its source through buffers, inverters, gates and muxes, and
# stop at register and macro clock pins. The walk follows the netlist, so a gate that the timer
# does not pass the clock through still leads to its registers, which then have no arrival.
set unannotated {}
if {$parasitics ne "placement"} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    foreach line [split $report \n] {
        set name [string map {\\ ""} [string trim $line]]
        if {$name ne "" && ![string match Found* $name]} { dict set unannotated $name 1 }
    }
}
proc pin_name {pin} { get_full_name $pin }

# Return the pins that an iterator of the timer gives
proc iterated {iterator} {
    set pins {}
    while {[$iterator has_next]} { lappend pins [$iterator next] }
    $iterator finish
    return $pins
}
set trees {}
set roles {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set tree {}
    set registers {}
    set macros {}
    set cells 0
    set bare {}
    set frontier [get_property $clock sources]
    set seen {}
    while {[llength $frontier]} {
        set driver [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        lappend tree $driver
        if {[dict exists $unannotated [pin_name $driver]]} { lappend bare [pin_name $driver] }
        foreach load [iterated [$driver connected_pin_iterator]] {
            if {![$load is_load]} continue
            set key [pin_name $load]
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            lappend tree $load
            set inst [$load instance]
            set master [[sta::sta_to_db_inst $inst] getMaster]
            if {[$master isBlock]} {
                lappend macros $load
                dict set roles $key macro
                continue
            }
            if {[$master isSequential] && ![get_property $inst is_clock_gate]} {
                lappend registers $load
                dict set roles $key register
                continue
            }
            incr cells
            foreach pin [iterated [$inst pin_iterator]] {
                if {[$pin is_driver]} { lappend frontier $pin }
            }
        }
    }
    dict set trees $name [dict create tree $tree registers $registers macros $macros cells $cells bare $bare]
    puts "clock_tree_check: $label $name: [llength $registers] register and [llength $macros] macro clock pins, $cells cells and [llength $tree] pins in the tree"
}

# Write every tree pin's slew, and each sink's arrival, to a report
set report_file $tbn_build/reports/clock_tree_${mode}_$corner.txt
set stream [open $report_file w]
dict for {name clock} $trees {
    foreach pin [dict get $clock tree] {
        set role [expr {[dict exists $roles [pin_name $pin]] ? [dict get $roles [pin_name $pin]] : "tree"}]
        puts $stream [format "%s %s %s %.1f %s" $name $role [pin_name $pin] [get_property $pin slew_max] \
            [expr {$role eq "tree" ? "-" : [format %.1f [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]]}]]
    }
}
close $stream
puts "clock_tree_check: $label wrote every tree pin to $report_file"

# Judge the slew at every pin of each tree
dict for {name clock} $trees {
    if {[llength [dict get $clock bare]]} {
        verdict 0 "$name parasitics: [llength [dict get $clock bare]] clock nets without parasitics, [lrange [dict get $clock bare] 0 2]"
    }
    set worst 0
    set worst_pin ""
    set over {}
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
    foreach pin [dict get $clock tree] {
        set slew [get_property $pin slew_max]
        if {$limit ne "" && $slew > $limit} { lappend over [list $slew [pin_name $pin]] }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [pin_name $pin]
        }
    }
    if {$limit eq ""} {
        verdict 0 [format "%s slew %.1f ps at %s, and the constraints set no clock-path transition limit" $name $worst $worst_pin]
        continue
    }
    verdict [expr {![llength $over]}] [format "%s slew %.1f ps at %s, limit %.1f ps, %d of %d pins over" \
        $name $worst $worst_pin $limit [llength $over] [llength [dict get $clock tree]]]
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        puts [format "clock_tree_check: %s   %.1f ps at %s" $label {*}$entry]
    }
}

# Judge skew and insertion at the register and macro clock pins. Each arrival is the rising
# edge's, midway between the early and the late one, so the derates do not count. Skew is the
# spread of the arrivals and insertion their mean, from which the port budgets count.
dict for {name clock} $trees {
    set arrivals {}
    set missing 0
    foreach kind {registers macros} {
        foreach pin [dict get $clock $kind] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
                incr missing
                continue
            }
            lappend arrivals [list [expr {($early + $late) / 2.0}] [pin_name $pin] $kind]
        }
    }
    if {$missing || ![llength $arrivals]} {
        verdict 0 "$name arrivals: $missing of [expr {$missing + [llength $arrivals]}] register and macro clock pins have no clock arrival"
        continue
    }
    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted 0] first first_pin
    lassign [lindex $sorted end] last last_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
    foreach kind {registers macros} {
        set times [lmap entry $sorted { if {[lindex $entry 2] ne $kind} continue; lindex $entry 0 }]
        if {![llength $times]} continue
        puts [format "clock_tree_check: %s %s %s from %.1f to %.1f ps, mean %.1f ps" $label $name $kind \
            [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    set skew [expr {$last - $first}]
    if {$name ne "gpu_clk"} {
        puts [format "clock_tree_check: %s %s skew %.1f ps, insertion %.1f ps (mean), no target" $label $name $skew $mean]
        continue
    }
    verdict [expr {$skew <= $tbn_clock_skew_target}] [format "%s skew %.1f ps, from %s to %s, target %.1f ps" \
        $name $skew $first_pin $last_pin $tbn_clock_skew_target]
    verdict [expr {$mean <= $tbn_clock_insertion_target}] [format "%s insertion %.1f ps (mean), latest %.1f ps at %s, target %.1f ps" \
        $name $mean $last $last_pin $tbn_clock_insertion_target]
}

if {![dict exists $trees gpu_clk]} { verdict 0 "gpu_clk is not defined by $sdc" }
puts "clock_tree_check: $label $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
