{
  "top": "pisgah_bow",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "clk_slc0", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "clk_slc1", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "clk_slc2", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "clk_slc3", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "clk_ser", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_slc0_n", "active": "low", "sync": false},
    {"port": "rst_slc1_n", "active": "low", "sync": false},
    {"port": "rst_slc2_n", "active": "low", "sync": false},
    {"port": "rst_slc3_n", "active": "low", "sync": false},
    {"port": "rst_ser_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pisgah_bow_tb",
    "files": ["tb/pisgah_bow_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bow_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pisgah_bow.mk", "sdc": ["constraints/pisgah_bow.func.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
