{
  "top": "ocg",
  "files": [
    "rtl/ocg_keys.sv",
    "rtl/ocg_sync.sv",
    "rtl/ocg_clock_mux.sv",
    "rtl/ocg_clock_gate.sv",
    "ram32/rtl/ocg_sram.sv",
    "rtl/ocg_west_if.sv",
    "rtl/ocg_config.sv",
    "rtl/ocg_loader.sv",
    "rtl/ocg_reader.sv",
    "rtl/ocg_merge_node.sv",
    "rtl/ocg_slot_assigner.sv",
    "rtl/ocg_east_if.sv",
    "rtl/ocg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ocg_tb",
    "files": [
      "tb/ocg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=config",
      "+test=limits",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=scan",
      "+test=slots",
      "+test=overlap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ocg_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "ram32/constraints/func/ocg.sdc"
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
