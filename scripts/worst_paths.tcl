# Placement timing in functional mode at SS

# Run from the project root: TBN_CHECK_DB=build/flow/placed.odb openroad -no_init -exit scripts/worst_paths.tcl
# Parasitics are estimated from placement. The functional SDC is read as committed, with its
# case analysis, derates and uncertainty.

source flow/common.tcl
set database [expr {[info exists ::env(TBN_CHECK_DB)] ? $::env(TBN_CHECK_DB) : "$tbn_build/placed.odb"}]
set count [expr {[info exists ::env(TBN_PATHS)] ? $::env(TBN_PATHS) : 20}]
if {![file exists $database]} {
    puts "worst_paths: FAIL no database at $database"
    exit 1
}
foreach file [tbn_libraries SS] { read_liberty $file }
read_db $database
puts "worst_paths: reading $database"
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $tbn_platform/setRC.tcl
read_sdc constraints/tbn_func.sdc
estimate_parasitics -placement

# Summary
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "worst_paths: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" $wns $tns $hold]
set ending [sta::endpoint_violation_count max]
puts "worst_paths: $ending endpoints violate setup"

# Worst paths, one per endpoint, with their depth in cells
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
puts [format "worst_paths: %8s %5s  %-60s %s" slack depth start end]
foreach path $paths {
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} { incr depth }
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "worst_paths: %8.1f %5d  %-60s %s" [get_property $path slack] [expr {max(0, $depth - 1)}] $start $end]
}
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1

# Clock gate enables: the latch closes at the rising edge, so a late enable loads a cycle late
set enables [get_pins -quiet -hierarchical */ENA -filter "direction==input"]
if {![llength $enables]} {
    puts "worst_paths: FAIL no clock gate enable pin found"
    exit 1
}
set worst_enable ""
set worst_slack_enable 1e9
set late 0
foreach pin $enables {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < 0} { incr late }
    if {$slack < $worst_slack_enable} {
        set worst_slack_enable $slack
        set worst_enable [get_full_name $pin]
    }
}
puts [format "worst_paths: clock gate enables: %d pins, worst slack %.1f ps at %s, %d negative" \
    [llength $enables] $worst_slack_enable $worst_enable $late]
