{
  "top": "feq_tile",
  "files": [
    "rtl/feq_pkg.sv",
    "rtl/feq_clock_gate.sv",
    "rtl/feq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "feq_tile_tb",
    "files": [
      "tb/feq_tb_pkg.sv",
      "tb/feq_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 1,
    "plusargs": [
      "+test=random",
      "+test=commit",
      "+test=extremes",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/feq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/feq_tile/config.mk",
    "sdc": [
      "constraints/feq_tile_1125.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
