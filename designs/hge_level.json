{
  "top": "hge_level",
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
    "rtl/hge_level.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "hge_level_tb",
    "files": [
      "tb/hge_tb_pkg.sv",
      "tb/hge_level_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=stream",
      "+test=bist",
      "+test=reset",
      "+test=basic +seed=2",
      "+test=stream +seed=3",
      "+test=reset +seed=4",
      "+test=bist +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hge_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hge_level/config.mk",
    "sdc": [
      "constraints/hge_level_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
