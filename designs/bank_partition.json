{
  "top": "bank_partition",
  "files": ["rtl/lsu_pkg.sv", "rtl/common/clock_gate.sv", "rtl/common/bank_sram.sv", "rtl/partition/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.952, "target_ns": 0.952}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "appledore_lsu_tb",
    "files": ["rtl/common/pending_sram.sv", "rtl/top/*.sv", "model/lsu_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "instance": "dut.u_partition_0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=conflicts", "+test=atomics", "+test=global_loads",
                 "+test=global_stores", "+test=credits", "+test=config", "+test=reset",
                 "+test=line_priority", "+test=response_rate", "+test=random +seed=1",
                 "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsu_model_pkg.sv",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/bank_partition/config.mk", "sdc": ["constraints/bank_partition.sdc"]},
  "goal": {"figure": "bench_warp_accesses_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
