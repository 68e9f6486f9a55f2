{
  "top": "tbn_top",
  "files": [
    "rtl/tbn_pkg.sv",
    "rtl/tbn_fp_pkg.sv",
    "rtl/tbn_assembly.sv",
    "rtl/tbn_binner.sv",
    "rtl/tbn_binner_bank.sv",
    "rtl/tbn_binner_edge.sv",
    "rtl/tbn_binner_search.sv",
    "rtl/tbn_binner_search_add.sv",
    "rtl/tbn_binner_search_choice.sv",
    "rtl/tbn_binner_search_sign.sv",
    "rtl/tbn_binner_setup.sv",
    "rtl/tbn_clipper.sv",
    "rtl/tbn_clipper_queue.sv",
    "rtl/tbn_clock_gate.sv",
    "rtl/tbn_control.sv",
    "rtl/tbn_fp_div.sv",
    "rtl/tbn_fp_fma.sv",
    "rtl/tbn_fp_mul.sv",
    "rtl/tbn_fp_rcp.sv",
    "rtl/tbn_fp_to_fixed.sv",
    "rtl/tbn_list_queue.sv",
    "rtl/tbn_list_writer.sv",
    "rtl/tbn_project.sv",
    "rtl/tbn_project_delay.sv",
    "rtl/tbn_regfile_128x64.sv",
    "rtl/tbn_regs.sv",
    "rtl/tbn_regs_shadow.sv",
    "rtl/tbn_reorder.sv",
    "rtl/tbn_reset_sync.sv",
    "rtl/tbn_setup.sv",
    "rtl/tbn_sram_256x128.sv",
    "rtl/tbn_sram_256x64.sv",
    "rtl/tbn_sync.sv",
    "rtl/tbn_top.sv",
    "rtl/tbn_vertex_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "gpu_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbn_tb",
    "files": [
      "tb/tbn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=walk",
      "+test=latency",
      "+test=clip",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits",
      "+test=registers",
      "+test=reset_gpu",
      "+test=reset_fab",
      "+test=reset_both +seed=3",
      "+test=random +seed=4 +cases=tests/cases/search_wait"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tbn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tbn_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tri_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
