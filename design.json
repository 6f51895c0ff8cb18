{
  "top": "shg_top",
  "files": [
    "rtl/shg_sync2.sv",
    "rtl/shg_reset_sync.sv",
    "rtl/shg_reset_stage.sv",
    "rtl/shg_reset_tree.sv",
    "rtl/shg_ahb_regs.sv",
    "rtl/shg_cfg_fab.sv",
    "rtl/shg_cfg_core.sv",
    "rtl/shg_route_ctrl.sv",
    "rtl/shg_xbar_slice.sv",
    "rtl/shg_xbar.sv",
    "rtl/shg_dma.sv",
    "rtl/shg_lane_link.sv",
    "rtl/shg_sram_256x64.sv",
    "rtl/shg_linebuf.sv",
    "rtl/shg_scoreboard.sv",
    "rtl/shg_sheetgen.sv",
    "rtl/shg_loadnet.sv",
    "rtl/shg_writeback.sv",
    "rtl/shg_lane.sv",
    "rtl/shg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "shg_top_tb",
    "files": [
      "tb/shg_top_tb_pkg.sv",
      "tb/shg_top_tb_proc.sv",
      "tb/shg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_chain.hex",
      "tests/cases/top_short.hex",
      "tests/cases/top_pair.hex",
      "tests/cases/top_stress1.hex",
      "tests/cases/top_stress2.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=route",
      "+test=fabric_reset",
      "+test=core_reset",
      "+test=dma_reset",
      "+test=ahb_errors",
      "+test=disable_route",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=tall",
      "+test=link_rate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/shg_model.py",
  "macros": [
    "fakeram_256x64",
    "shg_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shg_top/config.mk",
    "sdc": [
      "constraints/shg_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
