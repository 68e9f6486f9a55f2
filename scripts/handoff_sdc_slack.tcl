# Worst slack of one constraint file on the hand-off netlist

# Run from the project root: TBN_SDC=build/flow/handoff/tbn_top_func.sdc openroad -no_init -exit scripts/handoff_sdc_slack.tcl
# TBN_CORNER picks the corner (slow by default) and TBN_HANDOFF the folder of the netlist and parasitics.

source flow/common.tcl
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set constraints $::env(TBN_SDC)
set corner [setting TBN_CORNER slow]
set handoff [setting TBN_HANDOFF $tbn_build/handoff]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

# Load the netlist, the corner and its parasitics
foreach file {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
    fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef} {
    read_lef $tbn_platform/lef/$file
}
foreach file [tbn_libraries $kit_corner] { read_liberty $file }
read_verilog $handoff/tbn_top.v
link_design tbn_top
read_spef $handoff/tbn_top_$corner.spef

# Read the constraints between two marker lines, so that the log shows what the reading said
set ::clock_tree_built 1
puts "handoff_sdc_slack: reading $constraints"
read_sdc $constraints
puts "handoff_sdc_slack: read $constraints"
set_propagated_clock [all_clocks]

# Report the worst slack, of the whole block and of the paths through its data ports
proc worst {values} { expr {[llength $values] ? [format %.3f [tcl::mathfunc::min {*}$values]] : "none"} }
set inputs [lmap port [all_inputs] { if {[get_name $port] in {gpu_clk fab_clk}} continue; set port }]
foreach side {max min} {
    set slack(block,$side) [worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    set slack(inputs,$side) [worst [lmap path [find_timing_paths -from $inputs -path_delay $side] { get_property $path slack }]]
    set slack(outputs,$side) [worst [lmap port [all_outputs] { get_property $port slack_$side }]]
}
foreach label {block inputs outputs} {
    puts "handoff_sdc_slack: $kit_corner $label setup $slack($label,max) hold $slack($label,min)"
}
