{
  "top": "bow_slice",
  "files": [
    "build/eco4/src/rtl/common/*.sv",
    "build/eco4/src/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_slc",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_slc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bow_slice_tb",
    "files": [
      "build/eco4/src/tb/slice_far_end.sv",
      "build/eco4/src/tb/bow_slice_tb.sv"
    ],
    "inc": ["build/eco4/src/tb"],
    "data": [
      "tests/cases/slice"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +seed=1 +ppm=300",
      "+test=lags +seed=2 +ppm=-300",
      "+test=faults_early +seed=3 +ppm=120",
      "+test=faults_late +seed=4 +ppm=-250",
      "+test=faults_mixed +seed=5 +ppm=60 +phase_ps=400",
      "+test=errors +set=errors +seed=6 +ppm=300",
      "+test=remap +set=remap_dbi +then_set=remap_data +seed=7 +ppm=-120",
      "+test=sweeps +seed=8 +ppm=200 +phase_ps=5",
      "+test=config +seed=9 +ppm=-60",
      "+test=overflow +seed=10 +ppm=0",
      "+test=resets +seed=11 +ppm=280 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=core_sweep +seed=12 +ppm=-280 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco4/src/model/bow_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bow_slice_eco4.mk",
    "sdc": [
      "constraints/bow_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
