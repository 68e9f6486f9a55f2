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
