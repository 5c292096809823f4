{
  "top": "dwh_top",
  "files": [
    "rtl/dwh_sync.sv",
    "rtl/dwh_reset_sync.sv",
    "rtl/dwh_clock_gate.sv",
    "rtl/dwh_sram_256x128.sv",
    "rtl/dwh_tile_project.sv",
    "rtl/dwh_tile_cmac.sv",
    "rtl/dwh_tile_result.sv",
    "rtl/dwh_tile.sv",
    "rtl/dwh_bank_arbiter.sv",
    "rtl/dwh_in_bank.sv",
    "rtl/dwh_acc_bank.sv",
    "rtl/dwh_gather_xbar.sv",
    "rtl/dwh_scatter_xbar.sv",
    "rtl/dwh_port_stage.sv",
    "rtl/dwh_fill.sv",
    "rtl/dwh_drain.sv",
    "rtl/dwh_ahb_regs.sv",
    "rtl/dwh_cdc.sv",
    "rtl/dwh_seq.sv",
    "rtl/dwh_link_bcast.sv",
    "rtl/dwh_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dwh_tb",
    "files": [
      "tb/dwh_tb_pkg.sv",
      "tb/dwh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=formats",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=hazards",
      "+test=saturation",
      "+test=snapshot"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dwh_model.py",
  "macros": [
    "fakeram_256x128",
    "dwh_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dwh_top.func.sdc"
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
