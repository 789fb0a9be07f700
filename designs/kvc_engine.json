{
  "top": "kvc_engine",
  "files": [
    "rtl/kvc_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kvc_tb",
    "files": ["model/kvc_model_pkg.sv", "tb/kvc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/kvc_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/kvc_engine/setup.tcl", "sdc": ["constraints/kvc_engine_func.sdc", "constraints/kvc_engine_shift.sdc"]},
  "goal": {"figure": "bench_one_word_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
