{
  "top": "azov_hge",
  "files": [
    "rtl/hge_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/lvl_bank.sv",
    "rtl/lvl_blend.sv",
    "rtl/lvl_cfg.sv",
    "rtl/lvl_gather.sv",
    "rtl/lvl_hash.sv",
    "rtl/lvl_infifo.sv",
    "rtl/lvl_scale.sv",
    "rtl/lvl_window.sv",
    "rtl/hge_level.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_clr.sv",
    "rtl/sram_256x128.sv",
    "rtl/rst_sync.sv",
    "rtl/regport.sv",
    "rtl/regfile.sv",
    "rtl/bist_ctrl.sv",
    "rtl/ray_in.sv",
    "rtl/marcher.sv",
    "rtl/grid_bank.sv",
    "rtl/occ_grid.sv",
    "rtl/spine_out.sv",
    "rtl/spine_ret.sv",
    "rtl/realign.sv",
    "rtl/feat_out.sv",
    "rtl/azov_hge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "azov_hge_tb",
    "files": [
      "tb/hge_tb_pkg.sv",
      "tb/azov_hge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=backpressure",
      "+test=registers",
      "+test=bist",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=stride"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hge_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "hge_level"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/azov_hge/config.mk",
    "sdc": [
      "constraints/azov_hge_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
