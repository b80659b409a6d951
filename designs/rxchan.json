{
  "top": "rxchan",
  "files": ["rtl/pkg/*.sv", "rtl/common/*.sv", "rtl/rxchan/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.35, "target_ns": 7.35}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rxfe_tb",
    "files": ["rtl/pkg/*.sv", "rtl/common/*.sv", "rtl/rxfe/*.sv", "tb/rxfe_tb_pkg.sv", "tb/rxfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxfe_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rxchan/settings.mk", "sdc": ["constraints/rxchan/flow.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
