# Timing repair after the clock tree

# Budgets now count from the tree's mean arrival, so the constraints are read with the tree built
set ::clock_tree_built 1
source flow/common.tcl
tbn_open cts 1 {slow fast}
tbn_dont_use
estimate_parasitics -placement

# Report before repair
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold at SS and FF. Routed wires are longer than the placement estimate
# on this block, which slows data more than the clock, so hold repaired here with a small
# margin holds after routing; what is left goes to the routed ECO (flow/eco.tcl).
repair_design
repair_timing -setup -setup_margin $tbn_setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap" \
    -repair_tns 30 -verbose

# Delay each reset pin to its synchronizer until the removal check holds at FF with a margin.
# Hold repair leaves these alone, and in the flow view the pins' early arrival is taken at
# FF, which is exact there and too early at SS.
set tbn_reset_removal_margin 20
set tbn_reset_delay_buffer BUFx2_ASAP7_75t_L
foreach {port sync} {gpu_rst_n u_gpu_reset_sync fab_rst_n u_fab_reset_sync} {
    set pins [get_pins $sync/*/RESETN]
    for {set count 0} {$count < 24} {incr count} {
        set slack [get_property [find_timing_paths -path_delay min -corner fast -to $pins] slack]
        if {$slack >= $tbn_reset_removal_margin} break
        insert_buffer -buffer_cell $tbn_reset_delay_buffer -net [get_nets -of_objects [lindex $pins 0]] \
            -load_pins $pins -buffer_name ${sync}_delay_$count -net_name ${sync}_delay_net_$count
        estimate_parasitics -placement
    }
    puts [format "tbn: %s removal slack at FF %.1f ps after %d delay buffers" $port $slack $count]
}

repair_timing -hold -hold_margin $tbn_hold_margin -setup_margin 0 -verbose

# Legalize and connect the new cells
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
tbn_save clock
