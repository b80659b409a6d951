include = "signoff/rxfe.limits.toml"
design  = "designs/rxfe.json"

[vars]
build = "build"

[files]
synth = "$build/rxfe/synth/synth.v"
def   = "$build/rxfe/6_final.def"
gds   = "$build/rxfe/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The channel partition is hardened on its own. Its views come from its
# routed layout, one corner to a session (make rxchan.views).
[[macro]]
name = "rxchan"
lef  = "$build/rxchan/views/rxchan.lef"
lib  = { slow = "$build/rxchan/views/rxchan_slow.lib", typical = "$build/rxchan/views/rxchan_typ.lib", fast = "$build/rxchan/views/rxchan_fast.lib" }
gds  = "$build/rxchan/6_final.gds"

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

# In shift mode tck runs at the scan period of 40 ns, and the TAP's ports
# take the scan ports' share of it. The functional 20 ns belong to the 50 ns
# TAP clock. tdo changes on the falling edge, half a period before the
# tester samples it, so its budget is 40% of that half period.
[[timing.port]]
name       = ["tms", "tdi"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]

[[timing.port]]
name       = ["tdo"]
modes      = ["shift"]
output_pct = [0.0, 20.0]

# The tester's side of each chain gets 40% of its clock's period each way.
[[timing.port]]
name      = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_fifo.write_gray", "u_control.u_fifo.read_gray",
          "u_control.u_fifo.u_write_flush.request", "u_control.u_fifo.u_write_flush.acknowledge",
          "u_control.u_fifo.u_read_flush.request", "u_control.u_fifo.u_read_flush.acknowledge",
          "u_control.u_crossing.start_level", "u_control.u_crossing.start_acknowledge",
          "u_control.u_crossing.snapshot_toggle",
          "u_control.u_crossing.u_clk_flush.request", "u_control.u_crossing.u_clk_flush.acknowledge",
          "u_control.u_crossing.u_tck_flush.request", "u_control.u_crossing.u_tck_flush.acknowledge"]
reason = "Gray pointers of the downlink FIFO and one-bit levels and toggles of the flush and MBIST handshakes, each through a two-stage cdc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_fifo.g_entry[*].entry_value"]
to     = ["u_control.u_fifo.pop_address", "u_control.u_fifo.pop_bad", "u_control.u_fifo.pop_data"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "other"
from   = ["u_control.u_crossing.mbist_status_snapshot", "u_control.u_crossing.status_snapshot"]
to     = ["u_control.u_tap.dr_shift"]
reason = "the clk domain copies the status when Update-IR selects it, and the TAP captures the held copy at Capture-DR at least 4 tck cycles later, as the interface specification requires"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_crossing.start_invert"]
to     = ["u_control.u_mbist.bist_invert"]
reason = "INVERT is held with the MBIST request and taken when the synchronized start level rises"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_core.first_stage", "u_reset_core.second_stage"]
modes  = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through u_reset_core"

[[crossing]]
scheme = "reset"
from   = ["dl_rst_n"]
to     = ["u_reset_dl.first_stage", "u_reset_dl.second_stage"]
modes  = ["func", "mbist"]
reason = "downlink reset, asserted asynchronously and released through u_reset_dl"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_reset_tck.first_stage", "u_reset_tck.second_stage"]
modes  = ["func", "mbist"]
reason = "JTAG reset, asserted asynchronously and released through u_reset_tck"

[[crossing]]
scheme = "other"
from   = ["rst_n", "dl_rst_n", "trst_n"]
modes  = ["shift"]
reason = "test mode bypasses every reset synchronizer, so the tester drives the reset pins from the ports"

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

# ---------------------------------------------------------------- power

# The workload's steady frames, without the checks that follow them.
[power]
from_ns = "steady_start_ns"
to_ns   = "steady_end_ns"

# Six taps a rail on TopMetal2, one at a sixth, a half and five sixths of
# the die's width on each of the south and north edges, VSS 25 um west of
# these points and VDD 25 um east (flow/rxfe/pdn.tcl). Each tap is a stub
# 30 um wide from its rail's strap to the die edge, and the chip's supply
# meets it there, so each source stands on its stub at the die edge. The
# die is 3,106.56 x 1,562.40 um.
[power.sources]
VDD = [["TopMetal2", 542.76, 0.0], ["TopMetal2", 1578.28, 0.0], ["TopMetal2", 2613.80, 0.0],
       ["TopMetal2", 542.76, 1562.40], ["TopMetal2", 1578.28, 1562.40], ["TopMetal2", 2613.80, 1562.40]]
VSS = [["TopMetal2", 492.76, 0.0], ["TopMetal2", 1528.28, 0.0], ["TopMetal2", 2563.80, 0.0],
       ["TopMetal2", 492.76, 1562.40], ["TopMetal2", 1528.28, 1562.40], ["TopMetal2", 2563.80, 1562.40]]
