{
  "top": "rxfe",
  "files": ["rtl/pkg/*.sv", "rtl/common/*.sv", "rtl/rxchan/*.sv", "rtl/rxfe/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.35, "target_ns": 7.35},
    {"port": "dl_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dl_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rxfe_tb",
    "files": ["tb/rxfe_tb_pkg.sv", "tb/rxfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=maps", "+test=skew", "+test=resets", "+test=downlink",
                 "+test=mbist", "+test=stalls", "+test=overrun", "+test=retune"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxfe_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "rxchan"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rxfe/settings.mk", "sdc": ["constraints/rxfe/flow.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
