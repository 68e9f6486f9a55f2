# Functional mode

# Clocks
create_clock -name gpu_clk -period 1250 [get_ports gpu_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 38 [get_clocks {gpu_clk fab_clk}]
set_clock_uncertainty -hold 10 [get_clocks {gpu_clk fab_clk}]

# Hold every pin on a clock path to 60 ps, the clock-pin slew that sign-off allows at TT. The
# limit applies at every corner, so a tree that meets it at SS, where slews run 5 to 13% above
# TT on routed wires, keeps that margin at TT. It covers the buffers' own pins too, because a
# slow edge on a trunk net moves the arrival of every sink below it.
set_max_transition -clock_path 60 [get_clocks {gpu_clk fab_clk}]

# Test controls. The layout flow sets tbn_test_free to leave them free, so that shift
# paths are timed and repaired for hold together with the functional ones.
if {![info exists ::tbn_test_free] || !$::tbn_test_free} {
    # Scan enable is low in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is off in functional mode, so the reset synchronizers are not bypassed
    set_case_analysis 0 [get_ports scan_mode]
}

source constraints/tbn_common.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set fab_outside [at_mean_arrival fab_clk]

# Vertex and primitive ports
set stream_inputs [get_ports {vtx_valid vtx_last vtx_slot[*] vtx_pos[*] prim_valid prim_last prim_id[*] prim_slot0[*] prim_slot1[*] prim_slot2[*]}]
set_input_delay {*}$gpu_outside -max 560 $stream_inputs
set_input_delay {*}$gpu_outside -min 0 $stream_inputs
set_output_delay {*}$gpu_outside -max 560 [get_ports {vtx_ready prim_ready}]
set_output_delay {*}$gpu_outside -min 0 [get_ports {vtx_ready prim_ready}]

# List-write port
set list_outputs [get_ports {lw_valid lw_addr[*] lw_data[*] lw_strb[*]}]
set_output_delay {*}$gpu_outside -max 625 $list_outputs
set_output_delay {*}$gpu_outside -min 0 $list_outputs
set_input_delay {*}$gpu_outside -max 500 [get_ports lw_credit]
set_input_delay {*}$gpu_outside -min 0 [get_ports lw_credit]

# AHB-Lite register port and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan data pins, 40% of the chain clock's period
set gpu_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set gpu_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$gpu_outside -max 500 $gpu_scan_in
set_input_delay {*}$gpu_outside -min 0 $gpu_scan_in
set_output_delay {*}$gpu_outside -max 500 $gpu_scan_out
set_output_delay {*}$gpu_outside -min 0 $gpu_scan_out
set_input_delay {*}$fab_outside -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_outside -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[15]}]

# Resets

# The reset pins get an input delay only so that their paths have a start point. The
# bounds below replace the clock relation on every path from them, so the delay is set at
# the ideal clock edge: a reference pin would add the tree's insertion delay to a bound
# that is meant to start at the pin.
set_input_delay -clock gpu_clk 0 [get_ports gpu_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]

# gpu_rst_n asserts asynchronously into its reset synchronizer, so like a crossing it gets
# only a delay bound, of one gpu_clk period.
set_max_delay 1250 -from [get_ports gpu_rst_n] -ignore_clock_latency

# gpu_rst_n is asynchronous to both clocks, so it has no hold relation.
if {![info exists ::tbn_test_free] || !$::tbn_test_free} {
    set_false_path -hold -from [get_ports gpu_rst_n]
}

# fab_rst_n asserts asynchronously into its reset synchronizer, so like a crossing it gets
# only a delay bound, of one fab_clk period.
set_max_delay 2500 -from [get_ports fab_rst_n] -ignore_clock_latency

# fab_rst_n is asynchronous to both clocks, so it has no hold relation.
if {![info exists ::tbn_test_free] || !$::tbn_test_free} {
    set_false_path -hold -from [get_ports fab_rst_n]
}

# In the shift mode every port, the reset pins too, has an input budget from the mean clock
# arrival, and the synchronizers' removal checks count from it. The layout flow times the
# reset pins' early arrival that way, so that their removal is repaired with the other hold
# paths. The mean is given as a number, the least over the loaded corners: a reference pin
# would move the late arrival too, which the bounds above count from the ideal edge.
if {[info exists ::tbn_test_free] && $::tbn_test_free} {
    proc tbn_least_mean_arrival {clock} {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $means]} { return 0.0 }
        return [sta::time_sta_ui [tcl::mathfunc::min {*}[dict values $means]]]
    }
    set_input_delay -clock gpu_clk -min [tbn_least_mean_arrival gpu_clk] [get_ports gpu_rst_n]
    set_input_delay -clock fab_clk -min [tbn_least_mean_arrival fab_clk] [get_ports fab_rst_n]

    # Keep only the synchronizers' removal checks. With scan_mode free the pins also reach
    # every register's synchronous reset through the bypass, and the least mean, taken at FF,
    # would put false hold misses of about 200 ps on those paths at SS.
    set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fake*"] -filter "direction==input&&name!~*clk"]
    set register_inputs {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin name] ni {RESETN SETN}} { lappend register_inputs $pin }
    }
    set_false_path -hold -from [get_ports {gpu_rst_n fab_rst_n}] \
        -to [concat $register_inputs $macro_inputs [all_outputs]]
}
