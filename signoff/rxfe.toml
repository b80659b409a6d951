include = "signoff/rxfe.limits.toml"
design  = "designs/rxfe.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
