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
    "top": "dwh_tb",
    "files": [
      "rtl/dwh_sync.sv",
      "rtl/dwh_reset_sync.sv",
      "rtl/dwh_sram_256x128.sv",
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
      "rtl/dwh_top.sv",
      "tb/dwh_tb_pkg.sv",
      "tb/dwh_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=hazards"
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
