{
  "top": "dwh_tile",
  "files": [
    "rtl/dwh_clock_gate.sv",
    "rtl/dwh_tile_project.sv",
    "rtl/dwh_tile_cmac.sv",
    "rtl/dwh_tile_result.sv",
    "rtl/dwh_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dwh_tile_tb",
    "files": [
      "tb/tile/dwh_tile_tb_pkg.sv",
      "tb/tile/dwh_tile_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=uses",
      "+test=beats",
      "+test=grants",
      "+test=reset",
      "+test=config",
      "+test=formats",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dwh_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dwh_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
