{
  "top": "ciip_eval",
  "files": [
    "rtl/ciip_pkg.sv",
    "rtl/ciip_*.sv",
    "rtl/macros/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ciip_eval_tb",
    "files": ["tb/ciip_eval_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=errors",
      "+test=slots",
      "+test=corner",
      "+test=apb",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ciip_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
