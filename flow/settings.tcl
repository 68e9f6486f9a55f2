# Floorplan and power grid settings

# Outline, frozen at RTL freeze from the synthesized area at 53%
set tbn_die_width 276.588
set tbn_die_height 174.960
set tbn_utilization 0.53
set tbn_utilization_limit 0.62
set tbn_aspect 1.6
set tbn_site_width 0.054
set tbn_row_height 0.27

# Macro spacing, in um
set tbn_halo 2.0
set tbn_vertex_channel 12.0
set tbn_reorder_channel 10.0
set tbn_table_channel 14.0
set tbn_binner_width 24.0
set tbn_mouth_depth 4.0
set tbn_edge_keepout 14.0

# Pins on M5, in um
set tbn_pin_layer M5
set tbn_pin_pitch 0.48
set tbn_pin_length 0.5

# Power grid, widths and pitches in um
set tbn_rail_pitch 0.54
# M4 straps of 0.312 um are the widest that stay 72 nm from the via pads on the other net's
# rails, and six rail pairs apart they take 20 of 67.5 tracks (29.6%)
set tbn_m4_width 0.312
set tbn_m4_pitch 3.24
set tbn_m5_width 0.12
set tbn_m5_pitch 5.4
set tbn_m5_offset 1.0
set tbn_m6_width 0.544
set tbn_m6_pitch 4.736
set tbn_m7_width 0.544
set tbn_m7_pitch 9.472
set tbn_v6_cut_pitch 0.078
set tbn_supply_pin_length 5.5
set tbn_track_share_limit 0.30

# Placement
set tbn_place_density 0.62
set tbn_scan_chains 16
# A scan link to another clock group counts as this much longer, in um, when chains are ordered
set tbn_scan_group_penalty 3.0

# Clock tree
set tbn_clock_root_buffer BUFx12f_ASAP7_75t_L
set tbn_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Leaf nets are routed on M2 and M3: clusters of at most 16 sinks within 20 um keep their
# clock pins under the 60 ps of slew that sign-off allows at TT (run 7, with 24 and 40 um,
# reached 160 ps)
set tbn_clock_cluster_size 16
set tbn_clock_cluster_diameter 20
# Each macro clock pin gets a buffer of its own on the tree, fed from within 25 um where it
# can be (about 40 ps at SS with the stub). Each group that ends late is fed from an earlier
# net through a buffer (about 30 ps), from a tree buffer within 40 um and at least three levels
# below its clock pin, and no tree buffer feeds more than one.
set tbn_clock_macro_buffer BUFx12f_ASAP7_75t_L
set tbn_clock_macro_delay 40
set tbn_clock_macro_reach 25
set tbn_clock_feed_buffer BUFx8_ASAP7_75t_L
set tbn_clock_feed_delay 30
set tbn_clock_feed_level 3
set tbn_clock_feed_reach 40
set tbn_clock_feed_limit 1
# A clock gate drives a buffer of its own where its output is too slow
set tbn_clock_gate_buffer BUFx8_ASAP7_75t_L
# A clock gate whose registers lie more than this many um apart gets a copy beside each group
# of them, down to groups of the minimum
set tbn_clock_gate_reach 50
set tbn_clock_gate_minimum 8
# Repeaters on the wire from a clock pin to a root of the tree, in um
set tbn_clock_repeater_distance 60
# Clock-path slew that the tree is built to at SS on placement parasitics, under the 60 ps of the
# constraints, for the routed wires
set tbn_clock_slew_target 50
# Targets for gpu_clk at every corner: the spread of the arrivals at register and macro clock
# pins, and their mean (derived in the plan, Clock tree targets)
set tbn_clock_skew_target 45
set tbn_clock_insertion_target 380
set tbn_setup_margin 10
set tbn_hold_margin 5

# Routing
set tbn_route_adjustment 0.25
set tbn_route_iterations 20

# Fill
set tbn_fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Clock balancing. Every group is brought to the 90% point of the groups' mean arrivals at
# SS on placement parasitics. The step is the delay that one BUFx4 adds to a group: 25 to 26 ps
# a buffer in run 7 (mean over 150 delayed groups), where a step of 18 ps made every delayed
# group late by about 8 ps a buffer. A later pass removes buffers from a group that an earlier
# one made late.
set tbn_balance_passes 3
set tbn_balance_percentile 90
set tbn_balance_tolerance 12
set tbn_balance_buffer BUFx4_ASAP7_75t_L
set tbn_balance_step 25
set tbn_balance_driver BUFx8_ASAP7_75t_L
