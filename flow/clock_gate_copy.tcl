# Clock gate copies

# Split the registers of each clock gate that lie farther apart than the reach among copies of
# the gate, one beside each group. A gate that clocks a whole pipeline stage clocks registers
# that placement spreads over half the core, and its own tree then ends up to 110 ps after the
# others (run 21). Each copy takes the gate's clock, enable and test enable, so the registers
# see the same gated clock. Groups are halved by location until each fits the reach or holds
# fewer than twice the minimum.
proc tbn_copy_spread_gates {reach minimum} {
    set block [ord::get_db_block]
    set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
    set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    set copied 0
    set copies 0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $sinks] < 2 * $minimum} continue

        # halve the groups that reach too far
        set pending [list $sinks]
        set groups {}
        while {[llength $pending]} {
            set group [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set xs {}
            set ys {}
            foreach iterm $group {
                lassign [$iterm getAvgXY] ok x y
                lappend xs $x
                lappend ys $y
            }
            set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
            if {$span <= $limit || [llength $group] < 2 * $minimum} {
                lappend groups $group
                continue
            }
            lassign [tbn_two_groups $group] first second
            if {![llength $first] || ![llength $second]} {
                lappend groups $group
                continue
            }
            lappend pending $first $second
        }
        if {[llength $groups] < 2} continue

        # Keep the first group on the gate, and give each other group a copy at its centre
        incr copied
        set number 0
        foreach group [lrange $groups 1 end] {
            incr number
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$number"]
            foreach term {CLK ENA SE} { [$copy findITerm $term] connect [[$gate findITerm $term] getNet] }
            set output [odb::dbNet_create $block "[$net getName]_copy_$number"]
            $output setSigType CLOCK
            [$copy findITerm GCLK] connect $output
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            lassign [tbn_centre $group] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        }
        lassign [tbn_centre [lindex $groups 0]] x y
        $gate setLocation $x $y
    }
    puts "tbn: $copied clock gates with registers over $reach um apart get $copies copies"
}
