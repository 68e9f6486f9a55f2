# Constraint and supply checks after global placement

# Run from the project root: TBN_CHECK_DB=build/flow/scan_stitch.odb TBN_MODE=func openroad -no_init -exit scripts/ci_flow_checks.tcl

source flow/common.tcl
set database [expr {[info exists ::env(TBN_CHECK_DB)] ? $::env(TBN_CHECK_DB) : "$tbn_build/scan_stitch.odb"}]
set mode [expr {[info exists ::env(TBN_MODE)] ? $::env(TBN_MODE) : "func"}]
set sdc [expr {[info exists ::env(TBN_SDC)] ? $::env(TBN_SDC) : "constraints/tbn_$mode.sdc"}]
foreach file [list $database $sdc] {
    if {![file exists $file]} {
        puts "ci_flow_checks: FAIL $file is missing"
        exit 1
    }
}
set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed mode
    incr [expr {$ok ? "passed" : "failed"}]
    puts "ci_flow_checks: [expr {$ok ? "PASS" : "FAIL"}] $mode $name: $detail"
}

foreach file [tbn_libraries SS] { read_liberty $file }
read_db $database
puts "ci_flow_checks: reading $database with $sdc"

# Note every name or pattern in the constraints that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command tbn_original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [tbn_original_COMMAND {*}$args]
        set patterns [lindex $args end]
        if {"-quiet" ni $args && "-of_objects" ni $args && ![string match -* $patterns]} {
            foreach pattern $patterns {
                if {![llength [tbn_original_COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return $found
    }]
}
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename tbn_original_$command $command
}
verdict matches [expr {![llength $unmatched]}] [expr {[llength $unmatched] ? [join [lrange $unmatched 0 4] "; "] : "every name and pattern in $sdc matches"}]

# Unconstrained endpoints
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $tbn_platform/setRC.tcl
estimate_parasitics -placement
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set lines [lmap line [split $report \n] { if {[string trim $line] eq ""} continue; set line }]
verdict constrained [expr {![llength $lines]}] [expr {[llength $lines] ? [join [lmap line [lrange $lines 0 3] { string trim $line }] "; "] : "no unconstrained endpoint"}]
with_output_to_variable report { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }
set lines [lmap line [split $report \n] { if {[string trim $line] eq ""} continue; set line }]
verdict setup [expr {![llength $lines]}] [expr {[llength $lines] ? "[lindex $lines 0] ([llength $lines] lines)" : "clocks, loops and generated clocks clean"}]

# Supplies
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend floating [$iterm getName] }
    }
}
verdict supply_pins [expr {![llength $floating]}] [expr {[llength $floating] ? "[llength $floating] supply pins on no net, [lrange $floating 0 2]" : "every cell and macro supply pin is on a net"}]
# Cells are not on their rows before legalization, so the grid is judged as at floorplan
foreach name {VDD VSS} {
    set ok [expr {![catch { check_power_grid -net $name -floorplanning } message]}]
    verdict grid_$name $ok [expr {$ok ? "grid, macros and fixed cells connected" : $message}]
}

puts "ci_flow_checks: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
