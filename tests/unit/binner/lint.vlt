`verilator_config
lint_off -rule DECLFILENAME -file "*/icg_model.sv"
lint_off -rule LATCH -file "*/icg_model.sv"
lint_off -rule UNUSEDPARAM -file "*/tbn_pkg.sv"
