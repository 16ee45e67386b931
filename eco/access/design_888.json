{
  "top": "feq_top",
  "files": [
    "build/eco/access/src_888/rtl/feq_pkg.sv",
    "build/eco/access/src_888/rtl/feq_sync.sv",
    "build/eco/access/src_888/rtl/feq_reset_sync.sv",
    "build/eco/access/src_888/rtl/feq_clock_gate.sv",
    "build/eco/access/src_888/rtl/feq_tile.sv",
    "build/eco/access/src_888/rtl/feq_regbank.sv",
    "build/eco/access/src_888/rtl/feq_core_regs.sv",
    "build/eco/access/src_888/rtl/feq_sram_256x96.sv",
    "build/eco/access/src_888/rtl/feq_history.sv",
    "build/eco/access/src_888/rtl/feq_gradient.sv",
    "build/eco/access/src_888/rtl/feq_coef_store.sv",
    "build/eco/access/src_888/rtl/feq_adapt.sv",
    "build/eco/access/src_888/rtl/feq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "feq_top_tb",
    "files": [
      "build/eco/access/src_888/tb/feq_tb_pkg.sv",
      "build/eco/access/src_888/tb/feq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/access/src_888/tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+case=workload",
      "+case=gaps",
      "+case=loop_1024",
      "+case=loop_1025",
      "+case=core_reset",
      "+case=leak",
      "+case=leak_decay",
      "+case=saturation",
      "+case=errors",
      "+test=ahb",
      "+test=resets",
      "+test=control"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/access/src_888/model/feq_model.py",
  "macros": [
    "fakeram7_256x32",
    "feq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/feq_top/config.mk",
    "sdc": [
      "constraints/feq_top_1125.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
