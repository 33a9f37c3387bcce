{
  "top": "ludvika_rtag",
  "files": ["rtl/ludvika_pkg.sv", "rtl/ludvika_rtag.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_bx", "period_ns": 10.152, "target_ns": 10.152},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ludvika_rtag_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ludvika_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ludvika_rtag_func.sdc"]},
  "goal": {"figure": "bench_hits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
