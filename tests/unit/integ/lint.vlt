`verilator_config
// The divider's latency constant is read only by its unit bench, since the clipper waits for done.
lint_off -rule UNUSEDPARAM -file "*/tbn_fp_pkg.sv" -match "*FP_DIV_LATENCY*"
