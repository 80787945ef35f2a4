{
  "top": "uoc",
  "files": [
    "rtl/uoc_pkg.sv",
    "rtl/uoc.sv",
    "rtl/uoc_aligner.sv",
    "rtl/uoc_array_ctrl.sv",
    "rtl/uoc_clock_gate.sv",
    "rtl/uoc_config_ring.sv",
    "rtl/uoc_line_builder.sv",
    "rtl/uoc_miss_queue.sv",
    "rtl/uoc_reset_sync.sv",
    "rtl/uoc_sram.sv",
    "rtl/uoc_sync.sv",
    "rtl/uoc_tag_compare.sv",
    "rtl/uoc_target_check.sv",
    "rtl/uoc_window_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_ring",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uoc_tb",
    "files": [
      "tb/uoc_tb_pkg.sv",
      "tb/fakeram7_64x256.sv",
      "tb/uoc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=flush",
      "+test=config",
      "+test=parity",
      "+test=lines",
      "+test=order",
      "+test=fills",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=crossing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/uoc_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc",
      "flow/sdc/uoc.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
