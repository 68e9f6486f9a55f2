{
  "top": "tbn_top",
  "files": [
    "rtl/tbn_pkg.sv",
    "rtl/tbn_fp_pkg.sv",
    "rtl/tbn_fp_mul.sv",
    "rtl/tbn_fp_fma.sv",
    "rtl/tbn_fp_rcp.sv",
    "rtl/tbn_fp_div.sv",
    "rtl/tbn_fp_to_fixed.sv",
    "rtl/tbn_clock_gate.sv",
    "rtl/tbn_sync.sv",
    "rtl/tbn_reset_sync.sv",
    "rtl/tbn_sram_256x128.sv",
    "rtl/tbn_sram_256x64.sv",
    "rtl/tbn_regfile_128x64.sv",
    "rtl/tbn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "gpu_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "gpu_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tbn_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/interface.rst",
  "model": "model/tbn_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tbn_func.sdc"]},
  "goal": {"figure": "bench_tri_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
