# Marjoram-TBN sign-off, level tbn

include = "signoff/tbn.limits.toml"
design = "design.json"

# 134,000 placed cells: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/synth/1_synth.v"
odb = "build/flow/final/tbn_final.odb"
gds = "build/flow/final/tbn_final.gds"

# The seven-layer platform that scripts/reduce_platform.py derives from the kit at build time
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# macro views and simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/tbn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbn_shift.sdc"]

# Scan is stitched in the layout flow (flow/scan_swap.tcl and flow/scan_stitch.tcl): the RTL has
# the scan ports, with scan_out tied low and scan_in unread, and the netlist compares with the RTL
# in functional mode, where scan_en is low. The shift mode is tested by tests/scan.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; chains are flushed by the project's scan-shift simulation"

# Unused bus signals of the AHB-Lite slave
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every register is a 32-bit word: the byte address bits and the size are not decoded, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never answers ERROR: unmapped addresses read zero and ignore writes (register map in the specification)"

# Registers that synthesis removes
[[retimed]]
registers = ["u_project.u_reciprocal.g_stage[*].stage_divisor[23]"]
reason = "the first stage loads the divisor with its leading one ({1'b1, a[22:0]}) and every later stage copies it, so the bit is 1 whenever a stage holds valid data and synthesis removes the five registers as constant; what they feed rests on the random runs"

# Clock-domain crossings (architecture: clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_control.command_acknowledge", "u_control.publish_request", "u_regs.command_request", "u_regs.publish_acknowledge"]
reason = "four-phase request and acknowledge levels of the command and status channels, each through a two-flop tbn_sync"

[[crossing]]
scheme = "reset"
from = ["gpu_rst_n"]
to = ["u_gpu_reset_sync.stage1_n", "u_gpu_reset_sync.stage2_n"]
reason = "gpu_rst_n asserts asynchronously and releases through its two-stage reset synchronizer on gpu_clk"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.stage1_n", "u_fab_reset_sync.stage2_n"]
reason = "fab_rst_n asserts asynchronously and releases through its two-stage reset synchronizer on fab_clk"

[[crossing]]
scheme = "reset"
from = ["u_gpu_reset_sync.stage2_n"]
reason = "the register file reports the datapath's reset through a two-flop tbn_sync on fab_clk"

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_regs.pin_released"]
reason = "one plain flop samples the reset pin beside the reset synchronizer; it is read only while the synchronized reset is still asserted, to answer an address phase in the release cycles with wait states (architecture: clocks and resets). A single stage leaves one fab_clk cycle for a metastable sample to settle"

[[crossing]]
scheme = "qualified"
from = ["u_control.snapshot_status", "u_control.snapshot_heap_next", "u_control.snapshot_events", "u_control.snapshot_counters"]
reason = "status words are held on gpu_clk while publish_request is high and through a gpu reset, from the cycle after the reset is sampled to the cycle after its release, and copied on fab_clk after the synchronized request edge; a copy whose next cycle shows the gpu reset is dropped and sets no IRQ_STATUS bit (architecture: clocks and resets)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_heap_limit.value", "u_regs.u_clip_limit.value", "u_regs.u_block_entries.value", "u_regs.u_cull.value", "u_regs.g_float[*].u_shadow.value", "u_regs.u_clip_base.value", "u_regs.u_grid.value", "u_regs.u_list_base.value", "u_regs.command_code"]
reason = "shadow registers and the command code are held on fab_clk while command_request is high, and copied on gpu_clk after its synchronized edge; a shadow write waits with ahb_hreadyout low until the handshake ends"
