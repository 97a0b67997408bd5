{
  "top": "pda_top",
  "files": [
    "rtl/common/pda_pkg.sv",
    "rtl/common/pda_clock_gate.sv",
    "rtl/common/pda_sync2.sv",
    "rtl/common/pda_sram_256x128.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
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
    "top": "pda_top_tb",
    "files": [
      "tb/pda_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 29,
    "plusargs": [
      "+test=workload",
      "+test=seam",
      "+test=framing",
      "+test=dense +seed=4",
      "+test=empty",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=reset_sweep +seed=9 +then_test=table_reset",
      "+test=registers +seed=10",
      "+test=cut +seed=11",
      "+test=ties +then=top_ties_inv"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pda_model.py",
  "macros": [
    "fakeram_256x128",
    "pda_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pda_top/config.mk",
    "sdc": [
      "constraints/pda_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_new_well_frames_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
