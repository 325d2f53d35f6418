{
  "top": "brp",
  "files": [
    "rtl/brp_pkg.sv",
    "rtl/brp_sync.sv",
    "rtl/brp_clock_gate.sv",
    "rtl/brp_ram_32x46.sv",
    "rtl/brp_ram_64x64.sv",
    "rtl/brp_ram_256x128.sv",
    "rtl/brp_ram_64x28.sv",
    "rtl/brp_ingest.sv",
    "rtl/brp_golay.sv",
    "rtl/brp_pair.sv",
    "rtl/brp_tapwr.sv",
    "rtl/brp_metric.sv",
    "rtl/brp_rank.sv",
    "rtl/brp_seq.sv",
    "rtl/brp_fb.sv",
    "rtl/brp_regs.sv",
    "rtl/brp_cdc.sv",
    "rtl/brp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brp_tb",
    "files": [
      "tb/brp_tb_pkg.sv",
      "tb/brp_tb_tests.sv",
      "tb/brp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=fields",
      "+test=commit",
      "+test=resets",
      "+test=extremes",
      "+test=gaps",
      "+test=restart",
      "+test=apb",
      "+test=stale",
      "+test=race"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/brp_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/constraints/brp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_valid_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
