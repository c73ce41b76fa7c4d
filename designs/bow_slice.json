{
  "top": "bow_slice",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "clk_slc", "period_ns": 0.888, "target_ns": 0.888}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_slc_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bow_slice_tb",
    "files": ["tb/bow_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases/slice"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=basic"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bow_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/bow_slice.mk", "sdc": ["constraints/bow_slice.func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
