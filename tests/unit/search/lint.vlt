`verilator_config
// The cell model is named after the library cell and is a latch by design.
lint_off -rule DECLFILENAME -file "*/icg_model.sv"
lint_off -rule LATCH -file "*/icg_model.sv"
// The package holds constants of units that are not linted here.
lint_off -rule UNUSEDPARAM -file "*/tbn_pkg.sv"
