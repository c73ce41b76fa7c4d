{
  "top": "pisgah_bow",
  "files": [
    "build/eco4/src/rtl/common/*.sv",
    "build/eco4/src/rtl/slice/*.sv",
    "build/eco4/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_slc0",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_slc1",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_slc2",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_slc3",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_ser",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_slc0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_slc1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_slc2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_slc3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ser_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pisgah_bow_tb",
    "files": [
      "build/eco4/src/tb/pisgah_bow_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=writes",
      "+test=ser_reset +seed=4 +verilator+rand+reset+2",
      "+test=slice_reset +offset=-10",
      "+test=slice_reset +offset=0 +seed=2",
      "+test=core_reset +offset=-1 +seed=3 +verilator+rand+reset+2",
      "+test=core_reset +offset=5 +seed=5 +verilator+rand+reset+2",
      "+test=deskew",
      "+test=test_mode",
      "+test=realign_phase",
      "+test=core_reset_phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco4/src/model/bow_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "bow_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pisgah_bow_eco4.mk",
    "sdc": [
      "constraints/pisgah_bow.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
