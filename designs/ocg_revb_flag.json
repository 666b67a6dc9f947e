{
  "top": "ocg",
  "files": [
    "build/revb_flag/src/rtl/ocg_keys.sv",
    "build/revb_flag/src/rtl/ocg_sync.sv",
    "build/revb_flag/src/rtl/ocg_clock_mux.sv",
    "build/revb_flag/src/rtl/ocg_clock_gate.sv",
    "build/revb_flag/src/rtl/ocg_sram.sv",
    "build/revb_flag/src/rtl/ocg_west_if.sv",
    "build/revb_flag/src/rtl/ocg_config.sv",
    "build/revb_flag/src/rtl/ocg_loader.sv",
    "build/revb_flag/src/rtl/ocg_reader.sv",
    "build/revb_flag/src/rtl/ocg_merge_node.sv",
    "build/revb_flag/src/rtl/ocg_slot_assigner.sv",
    "build/revb_flag/src/rtl/ocg_east_if.sv",
    "build/revb_flag/src/rtl/ocg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ocg_tb",
    "files": ["build/revb_flag/src/tb/ocg_tb.sv"],
    "inc": ["build/revb_flag/src/tb"],
    "data": ["build/revb_flag/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/revb_flag/src/tests/cases",
      "+test=latency +cases=build/revb_flag/src/tests/cases",
      "+test=reset +cases=build/revb_flag/src/tests/cases",
      "+test=config +cases=build/revb_flag/src/tests/cases",
      "+test=limits +cases=build/revb_flag/src/tests/cases",
      "+test=backpressure +cases=build/revb_flag/src/tests/cases",
      "+test=random +seed=1 +cases=build/revb_flag/src/tests/cases",
      "+test=random +seed=2 +cases=build/revb_flag/src/tests/cases",
      "+test=random +seed=3 +cases=build/revb_flag/src/tests/cases",
      "+test=scan +cases=build/revb_flag/src/tests/cases",
      "+test=slots +cases=build/revb_flag/src/tests/cases",
      "+test=overlap +cases=build/revb_flag/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/revb_flag/src/model/ocg_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func/ocg.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
