# Marjoram-TBN sign-off, level tbn

include = "signoff/tbn.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/1_synth.v"
odb = "build/flow/final/tbn_final.odb"
gds = "build/flow/final/tbn_final.gds"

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
