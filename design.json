{
  "top": "mgt",
  "files": [
    "rtl/mgt_sync.sv",
    "rtl/mgt_reset_sync.sv",
    "rtl/mgt_clock_gate.sv",
    "rtl/mgt_sram_256x64.sv",
    "rtl/mgt_sram_256x128.sv",
    "rtl/mgt_sram_256x256.sv",
    "rtl/mgt_apb.sv",
    "rtl/mgt_regs.sv",
    "rtl/mgt_maint.sv",
    "rtl/mgt_ingress.sv",
    "rtl/mgt_hash.sv",
    "rtl/mgt_way.sv",
    "rtl/mgt_select.sv",
    "rtl/mgt_source.sv",
    "rtl/mgt_walk.sv",
    "rtl/mgt_merge.sv",
    "rtl/mgt_result.sv",
    "rtl/mgt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0417,
      "target_ns": 1.0417
    },
    {
      "port": "apb_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mgt_tb",
    "files": [
      "tb/mgt_tb_pkg.sv",
      "tb/mgt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 9,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=lookups",
      "+test=backpressure",
      "+test=maintenance",
      "+test=aging",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=crossing_resets",
      "+test=vectors",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mgt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
