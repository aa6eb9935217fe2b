{
  "top": "appledore_lsu",
  "files": ["rtl/lsu_pkg.sv", "rtl/common/*.sv", "rtl/partition/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.952, "target_ns": 0.952}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "appledore_lsu_tb",
    "files": ["model/lsu_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=conflicts", "+test=atomics", "+test=global_loads",
                 "+test=global_stores", "+test=credits", "+test=config", "+test=reset",
                 "+test=line_priority", "+test=response_rate", "+test=random +seed=1",
                 "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsu_model_pkg.sv",
  "macros": ["fakeram7_256x32", "fakeregfile_64x64", "bank_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/appledore_lsu/config.mk", "sdc": ["constraints/appledore_lsu.sdc"]},
  "goal": {"figure": "bench_warp_accesses_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
