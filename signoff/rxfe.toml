include = "signoff/rxfe.limits.toml"
design  = "designs/rxfe.json"

[vars]
build = "build"

[files]
synth = "$build/rxfe/synth/synth.v"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The channel partition is hardened on its own. Its views join here once it
# is routed, and until then its RTL gives its ports.
[[macro]]
name = "rxchan"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/rxfe/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/rxfe/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxfe/shift.sdc"]

# ---------------------------------------------------------------- ports

# Scan shift keeps the functional budgets, so that the scan clock period is
# the only change between modes.
[[timing.port]]
name     = ["adc*"]
modes    = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = ["txp_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name      = ["dl_data*", "dl_valid", "dl_ready"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The tester's side of each chain gets 40% of its clock's period each way.
[[timing.port]]
name      = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- kit

# The flow takes the cell views of the kit in $PDK_ROOT, whose via rules and
# TopMetal1 pitch differ from the flow platform's copy.
[platform]
lef     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
