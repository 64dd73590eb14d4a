{
  "top": "mir_part",
  "files": ["rtl/common/*.v", "rtl/part/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mir_part_tb",
    "files": ["model/mir_model_pkg.sv", "tb/mir_part_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=smoke",
      "+test=sampling",
      "+test=policer",
      "+test=idle",
      "+test=tables",
      "+test=ages",
      "+test=sessions",
      "+test=backpressure",
      "+test=reset",
      "+test=enable",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mir_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/mir_part_func.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
