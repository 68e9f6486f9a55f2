# Scan shift mode

# Clocks
create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 38 [get_clocks {gpu_clk fab_clk}]
set_clock_uncertainty -hold 10 [get_clocks {gpu_clk fab_clk}]

# Clock-path slew as in the functional mode: the tree is the same, and so is sign-off's 60 ps
set_max_transition -clock_path 60 [get_clocks {gpu_clk fab_clk}]

# Scan enable is high while shifting
set_case_analysis 1 [get_ports scan_en]

# Test mode is on while shifting, so the reset pins bypass the synchronizers
set_case_analysis 1 [get_ports scan_mode]

source constraints/tbn_common.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set fab_outside [at_mean_arrival fab_clk]

# Ports on fab_clk: AHB-Lite, interrupt, the last chain and its reset
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15] fab_rst_n}]
set fab_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[15]}]
set_input_delay {*}$fab_outside -max 4000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 4000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# Every other port on gpu_clk
set gpu_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set gpu_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set gpu_inputs [concat [get_ports {vtx_valid vtx_last vtx_slot[*] vtx_pos[*] prim_valid prim_last prim_id[*] prim_slot0[*] prim_slot1[*] prim_slot2[*] lw_credit scan_en scan_mode gpu_rst_n}] $gpu_scan_in]
set gpu_outputs [concat [get_ports {vtx_ready prim_ready lw_valid lw_addr[*] lw_data[*] lw_strb[*]}] $gpu_scan_out]
set_input_delay {*}$gpu_outside -max 4000 $gpu_inputs
set_input_delay {*}$gpu_outside -min 0 $gpu_inputs
set_output_delay {*}$gpu_outside -max 4000 $gpu_outputs
set_output_delay {*}$gpu_outside -min 0 $gpu_outputs
